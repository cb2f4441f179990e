Run r10: south band trials at global route
==========================================

Two floorplan trials of the south band's upper macro row, run from commit 119398f through global
route only (``make cts`` and the ORFS step ``do-5_1_grt``, 4 threads). Each ran once. Run r08, the
reference, ran at 8 threads, and placement differs with the thread count, so a part of each
difference can be run-to-run variation.

Diagnosis
---------

In run r08's global route, 427 nets cross the upper row (output FIFO and law memory). 318 of them
have pins nearest the east gap (132 um, between the law memory and the keep-out), 63 the gap
between the FIFO and the law memory (20 um) and 46 the west gap (120 um, between the core's edge
and the FIFO). Counting the Metal2 and Metal4 guides across the middle of the row: the east gap
holds 212 on Metal2 and 182 on Metal4, about what it takes after the layer adjustments, the
FIFO-law gap 29 and 29, and the west gap 59 and 46, of which 28 are clock nets that went round the
FIFO. Global route needed 20 extra iterations to remove its overflow, placed at the east end and at
the FIFO-law joint, and it did so by sending 105 nets round the outside of the core.

Trials
------

Trial f1 moves the row to the core's west edge (plus the halo), so the east gap widens to 243 um.
Trial f2 does the same and opens the FIFO-law gap to 60 um (a soft placement blockage, as for every
side-by-side gap) for the crossings that used the west end; its east gap is 202 um. Macros stay R0
inside the core, and the keep-out is unchanged. The change is in ``flow/macro_place.tcl``::

    set middle_gap [um 60]
    put_macro $fifo [expr { $core_x0 + [um $::env(MACRO_HALO_UM)] }] $upper_y R0
    put_macro $law [expr { [[$fifo getBBox] xMax] + $middle_gap }] $upper_y R0

.. list-table::
   :header-rows: 1

   * - At global route, after repair
     - r08 (8 threads)
     - f1
     - f2
   * - nets with guides over 3 times their half-perimeter and 400 um beyond it
     - 105, longest 4,241 um
     - 11, longest 1,714 um
     - 6, longest 1,757 um
   * - overflow
     - 0, after 20 extra iterations
     - 0, after 10
     - 0, after 8
   * - wire length
     - 4,624,178 um
     - 4,260,319 um
     - 4,248,302 um
   * - setup WNS, TNS (flow timing, both corners)
     - -0.030, -0.032 ns
     - +0.002, 0.000 ns
     - +0.022, 0.000 ns
   * - hold WNS
     - -0.416 ns
     - -0.002 ns
     - +0.046 ns
   * - cell area
     - 850,046 um2
     - 822,237 um2
     - 822,152 um2
   * - repair buffers at global route
     - 1,693 in 846 nets
     - 1,305 in 777 nets
     - 1,284 in 772 nets
   * - hold buffers
     - 1,587
     - 1,199
     - 1,214
   * - SRAMs outside the 0.7 to 0.8 ns clock lead
     - 5
     - 4
     - 2

After the tree, f1 gave setup -0.012 and hold +0.021 ns, f2 +0.009 and +0.047 ns (r08 +0.006 and
+0.050 ns). The placement and floorplan checks of the place stage passed in both. The ADC inputs
now behind the FIFO (``adc_d[4]`` to ``adc_d[6]``) kept margins of 2.74 to 3.08 ns at slow and 0.84
to 1.00 ns at fast.

What is left and what was not run
---------------------------------

In f2, three clock leaves and one signal net go round the FIFO's west end, partly outside the core,
since the row now ends on the core's edge, and one net of about 1.7 mm still runs round the
keep-out's east side (r08 had one like it). Neither trial went through detailed route, the ECO,
extraction or sign-off. Trial f2 is the floorplan for the next full run.
