Run r33: the mended revision 2 RTL, a full run
==============================================

Run r33 builds the present sources, revision 2 with the five RTL mends of commit d4fe9d8, from
synthesis to the GDS, and signs off the result. It ran in two clean clones with empty build
folders, one at the pinned 4 threads (``make gds NUM_CORES=4 ROUTE_CORES=4``) and one at 8
threads, from 02:12 UTC on 2026-12-29. Both gave the same databases, byte for byte, through the
route stage (``4_cts.odb``, ``5_route_base.odb``).

Up to the route
---------------

Synthesis, floorplan, placement, the tree stage and the route ran once, at commit 9364f20:

.. code-block:: text

    cts     WNS   0.003  TNS     0.000  hold WNS   0.050  cell area  818316 um2  hold buffers 716 (11692 um2, 1.43%)  9 min
    route   WNS   0.015  TNS     0.000  hold WNS  -0.049  overflow   0  DRC    0  cell area  841775 um2  hold buffers 971 (15856 um2, 1.88%)  35 min

The ECO stage, three starts
---------------------------

The route stage's database was the same for each start, and each start ran the ECO rounds from
the first.

First start (commit 9364f20). The extraction before the first round read -1.218 ns of setup at
slow, all 12 SRAM clock leads outside 0.70 to 0.80 ns, and four slew misses. Two causes stayed
through three rounds:

- A recovery check. The output link's ten falling-edge registers release their reset half a
  cycle after the core reset synchronizer, and their reset pins hung at the end of the buffer
  tree that repair builds for that branch of the core reset (968 reset pins), through two
  ``sg13g2_buf_1`` stages:

  .. code-block:: text

      u_core.u_core_reset_sync.q$_DFF_PN0_/Q ... fanout14074/X (sg13g2_buf_1) 0.570 ns,
      fanout6600/X (sg13g2_buf_1) 0.478 ns ... u_core.u_out_link.fall_bits[5]$_DFFE_NN0P_/RESET_B
      recovery check against rising-edge clock clk_core'      slack -0.357 (VIOLATED)

- A slew miss. The boundary-scan cell of ``adc_clk`` (bit 32) takes the pad's clock through an
  ``sg13g2_o21ai_1`` to its data input, over 980 um, at 3.23 ns against 2.507 ns. The net is
  typed CLOCK, so the ECO, like every repair before it, left it alone.

The third round's setup repair then crashed (``Signal 11`` in ``UnbufferMove``'s slew estimate).
Commit f575cc4 gives the ten reset pins a ``sg13g2_buf_8`` of their own beside the tree's root,
buffers a clock-typed net that reaches no register or macro clock pin within four gates, and
removes no buffer in the ECO's setup repair.

Second start (commit f575cc4). The recovery path and the slew misses closed in the first round,
and setup went from -0.564 ns to +0.046 ns and +0.170 ns in rounds two and three. Three SRAM
leads stayed just outside the window in rounds three and four:

.. code-block:: text

    delay memory 3   0.699 ns on rung 9 (sg13g2_buf_2 tap); rung 8 gives 0.812 ns
    zone memory 0    0.803 ns on rung 5 (sg13g2_buf_8 tap); rung 6 gives 0.660 ns
    delay memory 5   0.698 ns on rung 0, the fastest; rounds after the second move no tap

The fifth round could not have moved them, so the start was stopped. Commit 513337e adds rungs
with a ``sg13g2_buf_2`` driver between the tap sizes, and lets a branch that lags on its
fastest rung move its tap up in any round.

Third start (commit 513337e), at 8 threads. The reset branch and the slew buffers worked as in
the second start, and setup closed from the second round on; the leads did not settle:

.. code-block:: text

    round   setup slow   hold slow   hold fast   slew/cap/fanout   SRAMs outside
    1       -0.576       0.087       0.051       0                 7
    2        0.049       0.062       0.021       0                 7
    3        0.029       0.087       0.052       0                 2
    4        0.197       0.087       0.052       0                 2
    5        0.196       0.087       0.052       0                 2

The leads that a round's trim set inside 0.72 to 0.78 ns on the old wires came out up to 60 ps
lower once the moved taps were routed, and the stage stopped with an error after the fifth
round, with no layout. The 4-thread clone, a round behind, was stopped. Commit 760bebd lets the
stage go on when the last round leaves SRAM lead misses alone (the clock tree check then reports
them), adds ``ECO_RESUME_ROUND`` to judge a saved round again, and pins 8 threads for the ECO and
after. The stage was then resumed at round 5's saved database (``ECO_RESUME_ROUND=5``), whose
judge, port budgets and output link passed:

.. code-block:: text

    [eco] MISS: round 5, the last that ECO_ROUND_LIMIT allows, leaves SRAM clock lead misses; ...
    eco: slow corner, clk_core port registers at most +0.173 ns ... of 4905 registers, against 0.500 ns
    eco: fast corner, clk_core port registers at most +0.102 ns ... against 0.500 ns
    out link slow setup: worst slack 0.340 ns at out_d[0] over 9 pins, 5_route_eco_slow.spef
    out link slow hold: worst slack 0.669 ns at out_valid over 9 pins, 5_route_eco_slow.spef

A clean ``make gds`` at the committed thread counts runs rounds 1 to 5 and then goes on in the
same way. That the ECO's rounds repeat exactly at 8 threads was not checked by a second run.

Finish and GDS
--------------

.. code-block:: text

    finish  WNS   0.656  TNS     0.000  hold WNS   0.035  cell area  843912 um2  hold buffers 1018 (16624 um2, 1.97%)
            SRAM lead slow 0.719 to 0.810 ns, fast 0.281 to 0.346 ns; fire-pad spread up to 0.069 ns;
            out link setup 0.529/0.563 ns, hold 0.818/3.125 ns (slow/fast)
    seal_fill: TopMetal2 global  36.9% (limits 25 to 70%) ok (681 s)
    [flow] gds: done in 724 s

One SRAM clock lead is outside the window on the final extraction: zone memory 0 at 0.810 ns
against 0.80 ns at slow (``signoff/pending``, ``sram_clock_lead``). Every other lead lies between
0.719 and 0.798 ns.

``make handoff-chains`` wrote 16 chains, 5,480 scan cells and 14 lockup latches, committed as
``views/armyworm_chains.txt`` (commit 19ac252).

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record`` ran on this layout at commit 19ac252 from 07:39 to 08:38
UTC, after the commit that first recorded the run. Its verdict:

.. code-block:: text

    SIGNOFF FAIL armyworm (not signed off): 26 passed; failed: drc; open: rtl, routing, electrical;
    not applicable: frozen, levels, faults, record
    fail rule/M2.b: 1 of '5.17. M2.b: Min. Metal2 space or notch: 0.21 um.' at (2120.64, 1754.59)

The one DRC marker is a corner-to-corner distance of 0.205 um between two Metal2 shapes of one
net (``_06378_``, an ``sg13g2_nand2_1`` output into the A2 pin of the ``sg13g2_a21o_1`` beside
it), where the detailed router's pin access put a via enclosure 5 nm off the wire it joins. The
route stage left the cells and the wire as they are in the final database, and the router's own
check reported no violation. Runs r27 and r32 had no DRC marker.

Setup and hold were met in every mode and corner (setup +0.196 ns at slow, +0.511 ns at typical,
+0.633 ns at fast; hold +0.087, +0.059 and +0.051 ns). The open items were the three ``tool:``
rows. The bench passed 18 of 18, gate simulation 24 of 24, and LVS, antenna, IR drop (0.82%),
power (116.19 mW), crossings, equivalence and the clocks' port budgets passed. ``record`` wrote
the figures instead of comparing them, but the run's ``runs/signoff.csv`` was not committed,
since the next layout replaces this one.

The project checks passed except the clock tree check, which read two SRAM leads outside the
window on sign-off's extraction: delay memory 5 at 0.809 ns and zone memory 0 at 0.826 ns. The
scan shift passed on 16 of 16 chains, ``check-rtl`` passed (5,639 registers equal), and both TAP
tests and the hand-off views passed on the final netlist.

What was not run
----------------

The 4-thread clone's ECO was stopped before its first round ended, so the two thread counts
were compared only through the route stage.
