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
