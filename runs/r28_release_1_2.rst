Run r28: revision 2 as a functional ECO on release 1.1, release 1.2
===================================================================

Every stage of the run used 4 threads, and every sign-off run 7 or 8 jobs.

- **r28**, ``make signoff`` from a clean clone with an empty build folder, started at 11:58
  (UTC, 2026-12-27) at commit 982ea2e, whose makefiles are those of the release commit. The
  clone's checkout was moved on while the base flow ran: to 9d12928 before its finishing stage
  (the ECO scripts, the revision's patches, views and sign-off configuration), then to 957e8d9,
  20792de, 14d8b8a, 2e08025 and 2beec1f during the revision's route (changes of the ECO's routing
  scripts, below) and to 15ef01c for the second power and IR run. No file that the release 1.1
  stages read differs between these commits.
- The revision 2 stream stopped once, by hand: its first detailed route, with 348 nets guided
  by their pins' box, still had 4,589 router violations after seven iterations (the logic step
  and placement had run), so its router was ended and ``make signoff-rev2`` was started again in
  the same clone at 957e8d9, which guides only 10 nets so. Its logic step was up to date and was
  not run again. Every other step of the stream ran once.
- Trials before the run, on run r27's layout (the same layout to the digit, see below): the
  logic step alone, three ways (the RTL with the compare in the step cycle, with and without the
  reuse of start nets, and with the split compare); the whole physical half on the first
  (``dev1``); placement with the repair on the first and the third.

Release 1.1 rebuilt
-------------------

The base layout repeated run r27: its final DEF and netlist are identical to r27's, and its
sign-off gave r27's verdict and figures, ``record`` 21 of 21 against ``runs/signoff.csv``:

.. code-block:: text

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN armyworm (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults

Setup +0.212486 / +0.778290 / +0.780292 ns and hold +0.131184 / +0.084503 / +0.049566 ns at
slow, typical and fast, cell area 854,020 um2, power 115.08 mW, IR drop 0.90%. Scan shift 16 of
16 chains, every project check, boundary scan 11 of 11 and BIST 12 of 12 in 5,124 core cycles
passed on it, and every hand-off view was built.

The first ECO, and why the compare was split
--------------------------------------------

The first trial ECO (``dev1``, the RTL with the 16-bit lead compare in the step cycle) built
1,080 cells, moved no start cell and routed clean, but missed setup at slow by 13.956 ns:

.. code-block:: text

    timing: slow corner: setup WNS -13.956 ns, hold WNS 0.123 ns; through the 1080 new cells setup -13.956 ns, hold 0.318 ns

The path ran from ``arrival_count[2]`` through a start buffer beside an SRAM pin that the reuse
had matched, and 24 levels of cone gates at their pins' centroids, some X1 gates driving
0.24 pF (3.5 ns of slew), to ``u_track[7].u_tracker.stale_read``. With the new nets repaired at
the placement estimate the path still read -3.15 ns. The compare itself was too deep for the
cycle, so the RTL patch now splits it: the cycle before the step registers the low bytes' borrow
and the high bytes' compares with and without it, and the step cycle picks one (design review,
row R33). With that and a buffer for new loads far from their start driver, the placement
estimate read -0.037 ns before legalization.

The revision's route
--------------------

The edit of run r28 is that of the trials: 3 registers changed and 65 new, 1,014 cells added
and 9 removed by the logic step (828 gates copied, 57 inverters for reused nets of the other
polarity, 65 registers, 64 tie cells), 1,537 nets changed. Placement added 325 buffers for new
loads far from their start drivers and 59 cells of repair, and legalized the 1,398 new cells
(largest displacement 161.10 um) with every start cell locked.

The route took three attempts, each recorded in the run's logs:

1. With every net whose global route ran over twice its half perimeter guided by its pins' box
   (348 nets), the detailed router went 19,701, 8,178, 8,232, 5,128, 4,725, 4,658, 4,589
   violations in its first seven iterations. It was ended there, and the box bound changed to
   four times the half perimeter and 40 gcells (commit 957e8d9, 10 nets).
2. That route went 9,610, 3,825, 3,725, 481, 160, 103 and settled at 53 to 97 from the eleventh
   iteration to the last (25th), in 2,716 s. All 97 markers named one net, ``net14064``, a
   box-guided net that crossed delay memory 4 on Metal4:

   .. code-block:: text

       violation type: Short
           srcs: inst:u_core.u_engine.u_delay\[4\].u_line.u_ram.u_macro net:net14064
           bbox = (1784.2600, 1149.3950) - (1784.2850, 1153.4650) on Layer Metal4

   The antenna step then stopped on them (and a first form of the clear step inside it on
   DRT-0218).
3. A clear step of its own (commits 14d8b8a to 2beec1f) makes each marker net again under its
   own name, so that the incremental route gives it new guides, and routes it. Its first resume
   left the net without a wire (only its wire and guides had been destroyed), which the fill
   step's open-net check stopped on; the second read the antenna step's later report, with no
   marker. For the third, the route step's first marker above was written back to
   ``eco1_route_drc.rpt`` by hand, since the route step did not yet keep its report; the step
   routed the net again (65, 2, 1, 0 violations) and the run went on to the end.


The ECO's figures
-----------------

From the ECO's own reports (``flow/eco1``) and its sign-off run (``signoff run
signoff/armyworm_eco1.toml``, whole; power and IR drop again with ``--only power,ir``, below):

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2 ECO
     - Bound or release 1.1
   * - registers changed, new
     - 3, 65
     -
   * - cells added, removed, resized, moved (sign-off's frozen figures)
     - 1,398, 9, 0, 0
     - at most 1,691, 147, -, 0
   * - nets rerouted (sign-off); start nets rerouted and new nets (the ECO's count)
     - 2,786; 1,379 and 1,398
     -
   * - frozen items (placement, ports, pins, pin order, outline, clock tree)
     - pass, each of the six and the list of exceptions (7 of 7 items)
     -
   * - setup WNS slow, typical, fast
     - -12.004 ns, -2.994 ns, +0.779 ns
     - +0.212, +0.778, +0.780 ns
   * - hold WNS slow, typical, fast
     - +0.130 ns, +0.083 ns, +0.049 ns
     - +0.131, +0.085, +0.050 ns
   * - cell area, utilization
     - 872,648 um2, 56.51%
     - 854,020 um2, 56.12%
   * - power, IR drop
     - 115.89 mW, 0.91% (``--only power,ir``)
     - 115.08 mW, 0.90%
   * - chains
     - 16, 338 to 344 cells (1.26% from the mean at most)
     - 16, 338 or 339

Every sign-off item of the revision:

.. code-block:: text

    PASS  lock         1 of 1 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  size         2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          4 of 6 items passed
    PASS  structure    7 of 7 items passed
    PASS  crossings    22 of 22 items passed
    PASS  frozen       7 of 7 items passed
    PASS  placement    3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  grid         11 of 11 items passed
    OPEN  routing      5 of 6 items passed
    PASS  antenna      1 of 1 items passed
    ERROR power        0 of 1 items passed
    ERROR ir           0 of 1 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  corners      21 of 21 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        99 of 105 items passed
    PASS  clocks       67 of 67 items passed
    FAIL  electrical   6 of 46 items passed
    PASS  sdc          50 of 50 items passed
    PASS  constrained  40 of 40 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  rebuilt      2 of 2 items passed
    N/A   levels       0 of 0 items passed
    PASS  goals        10 of 10 items passed
    N/A   faults       0 of 0 items passed
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL armyworm_eco1 (not signed off): 25 passed; failed: rtl, power, ir, slack, electrical, record; open: routing; not applicable: levels, faults

The main run stopped ``power`` and ``ir`` on the workload's name: sign-off names the bench runs
of the patched copy with their case folder (``test=workload,cases=cases``), and the configuration
named ``test=workload``. With the name corrected (commit 15ef01c) a second run of those two items
on the same layout passed (115.89 mW, 0.91%).

The setup miss is the ECO's routing. The incremental global route counts the release's wires
against the capacity and sent new nets far round; at slow the worst path runs from
``arrival_count[0]`` through three ``sg13g2_a221oi_1`` cone gates, each driving 0.24 to 0.29 pF,
into ``u_track[9].u_tracker.lead_borrow`` (-12.004 ns), and 63 pins break the slew limit. The
placement estimate, on which the new nets were repaired, had read -0.037 ns. The fanout misses
(71 pins, ``arrival_count[13]`` at 26 against 8) are new loads within 100 um of a start driver,
which join its net unbuffered while the repair holds every start net. The ``rtl`` item found no
partner for 196 registers of the patched RTL and 32 of the netlist, and called 608 registers
different; ``equiv`` against the revision's synthesis passes, and the cause is not traced.

Project checks and tests on the ECO layout:

- scan shift 16 of 16 chains; boundary scan 11 of 11 against ``views/armyworm_rev2.bsd``
  (IDCODE ``0x2A3B1001``); BIST 12 of 12 in 5,124 core cycles;
- floorplan, hold buffers (1.88%), fire window (0.727 ns slow, 0.303 ns fast), TopMetal2 spacing,
  reset (netlist part), ``tdo`` load: pass;
- clock tree at slow: **fail**, ``u_core.u_law.u_macro`` leads its registers by 0.816 ns and
  ``u_core.u_out_fifo.u_ram.u_macro`` by 0.805 ns, outside 0.70 to 0.80 (release 1.1: all inside);
  at fast: pass.

What was not done: a repair of the new nets on the routed extraction, which the setup, slew and
fanout misses need; an unattended run of the revision's stream; the reset check's RTL part and
the chip bench at ``TAPS`` 4 to 6 on revision 2. ``signoff run --release`` was not run on either
configuration, since neither verdict is PASS.

