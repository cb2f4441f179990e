Run r11: the new south band through the whole flow
==================================================

The floorplan of run r10's trial f2 (commit 9053a8b: the south band's upper row on the core's west
edge, 60 um between FIFO and law memory) taken from a clean clone with an empty build folder
through the whole flow: ``make route NUM_CORES=4`` at 9053a8b, then ``make gds NUM_CORES=8`` at
commit 8061710, whose ECO starts the incremental route ahead of its repairs and stops on an
unrouted net. Synthesis, placement and the tree ran at 4 threads, so this layout is not the one an
8-thread run would give.

.. list-table::
   :header-rows: 1

   * - Stage (flow timing, both corners)
     - r08
     - r11
   * - after the tree: setup, hold
     - +0.006, +0.050 ns
     - +0.009, +0.047 ns
   * - global route: setup, hold, overflow
     - -0.030, -0.416 ns, 0
     - +0.022, +0.046 ns, 0
   * - global route: wire, cell area
     - 4,624,178 um, 850,046 um2
     - 4,248,302 um, 822,152 um2
   * - detailed route
     - 11 violations held from iteration 25 (stopped)
     - 0 violations at iteration 17, 67 minutes at 4 threads
   * - routed, extracted, before the ECO: setup, TNS, hold
     - -2.415, -24.818, -0.145 ns
     - -0.800, -1.394, -0.009 ns
   * - ECO
     - 78 new nets left open
     - 13 repair and 9 hold buffers, 68 nets rerouted, 0 router violations after three antenna
       rounds, no unrouted net
   * - after the finishing stage: setup, TNS, hold
     - -2.345, -22.155, +0.030 ns
     - -0.913, -2.620, +0.037 ns
   * - cell area, hold buffers
     - 851,353 um2, 3.18%
     - 822,645 um2, 2.43%
   * - slow corner: ``clk_core`` skew, SRAM leads, fire-pad spread
     - 1.32 ns, 0.253 to 0.776 ns, 0.219 ns
     - 0.67 ns, 0.596 to 0.795 ns, 0.073 ns

The finishing stage warns that 4 SRAMs miss the lead window on the extracted layout (FLW-0231).

Sign-off and project checks
---------------------------

``signoff run`` on this database, all items but DRC (8 jobs), in the clone of the run:

.. list-table::
   :header-rows: 1

   * - Item
     - r08
     - r11
   * - setup, slow corner
     - -3.156 ns, 63 endpoints
     - -1.654 ns, 51 of 12,424 endpoints (``u_lane[0]`` interpolator, ``slot_read`` to
       ``tap_code``), 17.8 ns in all
   * - hold, recovery, output hold
     - no miss
     - no miss
   * - open nets, parasitics
     - 78 (ECO)
     - 0; every loaded net has parasitics
   * - slew, capacitance (slow)
     - 16, 13 pins
     - 10 pins (worst 2.93 ns against 2.507), 4 pins (``tdo`` pad 10.25 pF against 10 pF, a law
       memory output 69.4 fF against 64 fF)
   * - ``clk_adc`` port skew, slow
     - 0.711 ns, 3 of 66
     - 0.641 ns, 2 of 66 (limit 0.6)
   * - crossings, antenna, gate simulation, bench, coverage, mutants, power, IR drop
     - see r08
     - pass
   * - firing window, slow (project check)
     - 1.195 ns
     - 1.017 ns against 1.0 ns (late edges alone 0.059 ns); fast 0.421 ns
   * - SRAM clock lead (project check)
     - 2 of 12 outside
     - 3 of 12 outside (``u_delay[0]`` 0.605, ``u_delay[6]`` 0.810, law memory 0.617 ns)
   * - hold buffers (project check)
     - 3.08%
     - 2.35%

The scan shift test passed on all 16 chains, the boundary-scan test 11 of 11 and the BIST test
12 of 12 macros in 5,124 core cycles on the final netlist; the reset test, the floorplan check and
the TopMetal2 spacing check passed. ``rebuilt`` fails as it must: the committed chain file is run
r08's, and this layout's chains differ. The row ``armyworm:parasitics`` had nothing failing under
it here. LVS passed every item (its row, left from r08's open nets, had nothing failing under it). The run
gave::

    SIGNOFF FAIL armyworm (not signed off): 22 passed; failed: lvs, parasitics, rebuilt, record;
    open: routing, slack, clocks, electrical; not run: drc

``lvs`` and ``parasitics`` fail only on their stale rows, and ``record`` on figures that moved from
those recorded for r08 (setup -1.654 against -3.156 ns, power 115.1 against 122.5 mW, wire
3,501,700 against 4,010,100 um, cell area 848,320 against 876,880 um2). ``signoff/pending`` now
holds this run's misses. The DRC item, run on its own, failed one rule, Metal3 density in one 800 um window::

    fail rule/M3Fil.h: 1 of 'Min. Metal3 and Metal3:filler coverage ratio for any 800.0 x 800.0
    um2 chip area [%]: 25.00' at (2000.00, 1200.00)

Every other rule passed. The fill script's per-window table is the place to start.
