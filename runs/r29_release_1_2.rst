Run r29: revision 2's ECO made again, release 1.2
================================================

Release 1.1's stages used 4 threads and the ECO 8 (``ECO1_THREADS``); every sign-off run used 7
or 8 jobs.

- **r29**, ``make signoff NUM_CORES=4 ECO1_SIGNOFF_ARGS=--record`` from a clean clone with an
  empty build folder, started at 18:54 (UTC, 2026-12-27) at commit f966219. At 20:48, while the
  base flow wrote its seal ring and fill, the clone's checkout was moved on to 8efc3ac, the ECO
  changes below; no file that a release 1.1 stage reads differs between the two commits.
- The revision's stream stopped once, by hand. Its route step, with every net that the
  incremental global route detoured over four times its half perimeter taking the whole-design
  guides, stood at 6,478 router violations after three iterations (2,461 s) and followed the
  trial ``t29`` below, which stayed at 3,762 after five. The router was ended at 21:44, the
  clone moved on to e147b94 (only nets over sixteen times take those guides), and ``make
  signoff-rev2 NUM_CORES=4 ECO1_SIGNOFF_ARGS=--record`` started again at 21:46. Its logic step
  was up to date and was not run again; every other step ran once from placement.
- Trials before and during the run, on run r27's layout (the same layout to the digit): ``t29``,
  the logic step and placement with the new placement and split buffers, then three forms of
  the route step from that placement (below).

Release 1.1 rebuilt
-------------------

The base layout repeated runs r27 and r28: its final DEF and netlist are identical to r27's, and
its sign-off gave r27's verdict and figures, ``record`` 21 of 21 against ``runs/signoff.csv``:

.. code-block:: text

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN armyworm (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults

Setup +0.212486 / +0.778290 / +0.780292 ns and hold +0.131211 / +0.084543 / +0.049566 ns at
slow, typical and fast (func mode), cell area 854,020 um2, power 115.08 mW, IR drop 0.90%. Scan
shift 16 of 16 chains, every project check, boundary scan 11 of 11 and BIST 12 of 12 in 5,124
core cycles passed on it, and every hand-off view was built. Sign-off 1.6d runs the two ``tool:``
items as 1.6 did: ``tdo`` at 10.25 pF against 10 pF and 74 pad nets on TopMetal2 (also seen in a
run of ``--only electrical,routing`` on r27's layout at the start of the session).

What changed in the ECO
-----------------------

Run r28's ECO missed setup at slow by 12.004 ns. Its worst path runs through the stages of one
tracker's compare chain, and those alternated between two places 270 um apart:

.. code-block:: text

    eco1_830 sg13g2_a221oi_1 at 1748.64,1107.54 net eco1_net_896 sinks eco1_829@1557.12,1379.7
    eco1_829 sg13g2_a221oi_1 at 1557.12,1379.7  net eco1_net_895 sinks eco1_828@1803.84,1107.54
    eco1_828 sg13g2_a221oi_1 at 1803.84,1107.54 net eco1_net_894 sinks eco1_827@1655.52,1387.26

Each stage sat at the centroid of its pins, and four of its five inputs come from start nets
whose drivers lie at one of the two places. Moving each cell halfway to its centroid, one at a
time, left the chain as it was; with a new cell's pin counted sixteen times, the cones' own nets
total 31 mm before legalization for 88 mm (the trial's probe, weights 1, 4 and 16: 88, 52 and
31 mm, 282, 179 and 36 nets over 100 um). After legalization the chain above lies in two
adjacent rows between x = 1634 and 1814 um. The split buffers now sit beside the start pin nearest the new loads, and
take start loads where a start driver would pass the fanout limit (60 loads in 64 nets).

The incremental global route counts each start wire as a blockage. A probe of the route step's
global route on the new placement (2,061 nets) used 3.1% of the resources and left 1,575 gcells
of overflow, with 928 mm of wire, and 175 nets ran over four times their half perimeter, one at
838 gcells for 41. A global route of the whole design with every wire taken out, in a session of
its own, took 15 s and gave the changed nets 65,694 gcells of guide for 41,346 of half perimeter.

Three forms of the route step were tried from the trial's placement (8 threads, niced beside
the run):

.. list-table::
   :header-rows: 1

   * - Guides
     - Router violations by iteration
   * - whole-design guides on all 2,068 changed nets
     - 21,545, 13,361, 12,280, 9,745 (stopped)
   * - incremental, and whole-design guides on the 179 nets detoured over four times their half
       perimeter and 40 gcells
     - 15,161, 6,800, 6,478, 4,313, 3,762 (stopped)
   * - incremental, and whole-design guides on the 18 nets over sixteen times and 80 gcells
       (run r29)
     - 15,875, 5,757, 5,447, 3,014, 2,483, 2,207, 1,955, 1,738, 1,381, 1,329 (stopped)

The third is the run's own route. Its later iterations took 12 to 17 minutes each on few
workers (the load fell to about 2 of 15 cores), and it had cut only 4% in its tenth, so it was
ended by hand at 23:14 with the tenth iteration under way, after 5,306 s. Its markers were
mostly on Metal2 (548 shorts and 214 spacing markers of 1,329), where the new cells' pins crowd
the start wiring. The revision's stream of run r29 therefore made no ECO layout, and no
sign-off of the revision was run.

The incremental route's detours are also seen in the wire. The release's route laid
3,476 mm; run r28's ECO, whose cones were spread, 3,840 mm; run r29's, 4,167 mm after its
third iteration. A fourth trial (``t30``, a weight of 4 and whole-design guides on every changed
net, 4 threads) laid 3,801 mm and went 18,121, 9,269, 9,011, 4,521 violations before it was
stopped with the run. A fifth (``t31``, run r29's placement with two free sites kept on each side
of every new cell, 8 threads) was started after the run stopped, and routed clean:

.. code-block:: text

    13,665  3,718  3,706  294  68  15  7  7  5  5  5  0

Its routed extraction at slow, in the repair step, read -20.378 ns: the 16-times bound had left
detoured nets on X1 gates (``eco1_37``, ``sg13g2_a21oi_1``, at 0.643 pF; ``eco1_0``,
``sg13g2_a22oi_1``, at 1.236 pF), and the repair added one buffer and resized 187 cells. So the
ECO now keeps the two free sites (commit 0833bcc), repairs and legalizes twice (the second pass
added 3 cells), and its repair step routes every changed net still detoured over twice its half
perimeter again on the whole-design guides (commit 54b73fa).

The revision's stream was started a second time at 23:38 with 0833bcc, stopped by hand in its
route at 23:41 when the trial's extraction came in, and started a third time at 23:42 with
54b73fa (``make signoff-rev2 NUM_CORES=4 ECO1_SIGNOFF_ARGS=--record``), from placement.

The third start
---------------

Placement kept every start cell in place and legalized 1,566 new cells (largest displacement
281.63 um); the second repair pass added 3 cells, and the placement estimate read -0.03 ns, on a
start path. The route converged:

.. code-block:: text

    14,215  3,722  3,569  263  16  10  10  2  2  0

but laid 4,316 mm of wire, 840 mm over the release's, and its routed extraction read -21.98 ns
at slow, on the incremental route's detours. The repair added one buffer, resized 191 new cells
and listed 718 nets to route again, 251 of them detoured over twice their half perimeter. Its
route then stopped on the database that the repair step had written:

.. code-block:: text

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(443.52, 748.57) end=(444.48, 735.84), layer Metal2 on net net1169

The extraction in the repair's own session had ordered the start nets' wires again. Commit
090141d extracts in a session of its own that writes no database. The physical half was then
resumed by hand from the repair step, in the same clone (``flow/eco1/place_route_finish.sh
... 8 repair``, at 00:03). Its route gave 477 of the 718 nets the whole-design guides and cut
the wire to 3,910 mm, but went 12,479, 4,451, 4,154 and 2,563 violations in four iterations, at
about ten minutes each (934 Metal2 shorts of 2,563), and was stopped by hand at 00:45, since the
stream could no longer reach sign-off within the session.

So run r29 made no revision 2 layout. Release 1.2 stays run r28's layout. What the third start
showed: the free sites let the router converge on the incremental route's guides, but those
guides cost 840 mm and -22 ns, and the whole-design guides that remove the detours lead through
the crowded start wiring, where the router converges slowly. A route that keeps both, such as
whole-design guides for the detoured nets with wider free sites round their cells, or a repair
that buffers long nets on the routed extraction, which the present repair step does not do
(one buffer in both runs), is the next step.

Timing at the global route
--------------------------

Each placement was timed at the placement estimate and on a global route of the whole design
with every wire taken out (``estimate_parasitics -global_routing``, the release's layer
adjustments, slow corner, func mode, ``constraints/func.sdc``), with one probe script:

.. list-table::
   :header-rows: 1

   * - Placement
     - Placement estimate
     - Global route
   * - release 1.1 (r27's ``6_final.odb``)
     - -0.026 ns
     - -0.067 ns
   * - run r28's ECO
     - -1.477 ns
     - -3.626 ns
   * - weight 4 (``t30``)
     - -0.026 ns
     - -3.094 ns
   * - weight 16 (``t29``, run r29)
     - -0.057 ns
     - -2.145 ns

The release's own figures show what the global route costs against sign-off (+0.212 ns). On run
r29's placement the worst path is the readback word's bit 26, a changed register in
``u_cfg_decode``, whose two cone gates drive 0.10 and 0.15 pF (``eco1_1``, ``sg13g2_a221oi_1``,
and ``eco1_0``, ``sg13g2_a22oi_1``); the next is a tracker's ``lead_borrow`` at -0.357 ns. The
compare chains no longer alternate between their anchors. The repair at the placement estimate does not see
those two nets, and the repair step on the routed extraction was not reached.

SRAM clock leads
----------------

A study of run r28's ECO layout, on sign-off's parasitics with the release's put back net by
net, found the cause of its two SRAM lead misses (``u_law`` 0.816 ns, ``u_out_fifo`` 0.805 ns).
The 65 new registers and their 17 leaf nets do not move the leads: with the release's
parasitics on the 2,074 clock nets whose pins did not change, both leads come back to release
1.1's 0.790 and 0.800 ns. The detailed router tore up and rerouted 51 of those clock nets near
its markers, trunk nets among them (``clknet_2_2_0`` went from 9 to 21 vias and 291 to 536 ohm),
and rerouted signal wires couple onto others (``clknet_1_1_0`` from 39.6 to 48.4 fF). A trial
route with every clock wire that the ECO does not change marked ``FIXED`` brought ``u_law`` to
0.798 ns, but left ``u_out_fifo`` at 0.801 ns, 1.3 ps out, and ended with 177 to 285 router
violations. Release 1.1 leaves ``u_out_fifo`` 0.3 ps inside the window, so any new wire along its
registers' trunk moves it out, and only a change of its tap, which the frozen tree bars, gives
it margin. The leaf nets that took the new registers break the fanout limit on 8 of 17 (up to
16 loads); choosing a sibling leaf with room keeps every leaf at 8 or under.

What was not done
-----------------

The ECO layout of revision 2 was not built by the run, so none of the ECO's figures, its
sign-off, its project checks, its TAP and BIST tests or its views exist for it; release 1.2 stays
the layout of run r28 (``runs/r28_release_1_2.rst``). The repair step on the routed extraction,
the routing of its changes and the later steps of the new ECO scripts have not run on a routed
ECO database; the repair's edit ran on run r28's routed database (22 buffers added, 25 new cells
resized), on trial t31's and on the run's third start (one buffer, 191 cells resized), whose
route was stopped. ``check-rtl-rev2`` passed on run r28's final netlist (5,636 registers
compared, 5,636 equal, none unpaired, 69 s) and caught the patched RTL with ``lead_high``'s
compare turned into an equality (the 16 ``lead_high`` registers differ).
