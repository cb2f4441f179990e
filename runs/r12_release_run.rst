Run r12: release run of release 1.0
===================================

One ``make signoff`` from a clean clone of commit 16a1b6f, with an empty build folder (a link to
a folder of its own under ``/var/cache``), on the thread counts that the Makefile pins: 4 from
synthesis to detailed routing, 8 from the ECO on. It started at 04:52 and ended at 07:43 UTC on
2026-12-26, in one invocation; ``make`` ran every step and returned 2, for the two project checks
that fail (below).

The release commit differs from run r11's flow only in the metal fill of the GDS stage (Metal3
and Metal4 at 1 um spacing, for r11's one Metal3 density window under 25%) and in pinning the
thread counts to r11's. It carries r11's sign-off figures (``runs/signoff.csv``, recorded with
``signoff run --record`` on r11's layout) and r11's chain definitions.

Repeat of run r11
-----------------

Every database of the flow is byte for byte run r11's: ``3_place.odb``, ``4_cts.odb``,
``5_route_base.odb``, ``5_route.odb``, ``6_final.odb``, ``6_final.def`` and ``6_final.v`` have the
same SHA-1 in both builds. The detailed router's violation counts ran 28,474, 13,927, 12,641,
583, 206, 60, 52, 52, 5, 5, 5, 3, 3, 3, 3, 3, 6 and 0 in both. Only the GDS differs, by its fill.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result (flow timing)
   * - synthesis, floorplan, placement
     - 3 min
     - 40,553 cells after synthesis
   * - clock trees and repair
     - 8 min
     - setup +0.009 ns, hold +0.047 ns
   * - global and detailed route
     - 73 min
     - global route setup +0.022 ns, hold +0.046 ns, 0 overflow; 0 router violations at
       iteration 17
   * - ECO
     - 18 min
     - routed, before the ECO: setup -0.800 ns; 15 cells changed, 68 nets rerouted, three antenna
       rounds, 0 router violations, no unrouted net
   * - finishing stage
     - 3 min
     - setup -0.913 ns, hold +0.037 ns, cell area 822,645 um2
   * - GDS with seal ring and fill
     - 12 min
     - Metal3 800 um windows 26.7 to 67.6%, Metal4 35.4 to 67.9%; every layer inside its
       density limits in the fill script's table
   * - ``signoff run signoff/armyworm.toml`` (8 jobs, DRC included)
     - 47 min
     - see below
   * - scan shift, project checks, TAP tests, hand-off views
     - 5 min
     - see below

Sign-off
--------

::

    SIGNOFF OPEN armyworm (not signed off): 27 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, levels, faults

DRC passed all three items (2,848 s), with 1,001 markers inside the kit's bond pad and I/O cells
not counted (Pad.fR_M2 to Pad.fR_TM2, where a bond pad meets its I/O cell). LVS, antenna,
parasitics, crossings, gate simulation (16 of 16), bench (14 of 14), coverage, mutants, power, IR
drop, grid, macros, placement, size, structure, equivalence, sdc, constraints, exceptions,
corners, rebuilt (the chain definitions equal the built ones) and record (every figure within 2%
of the recorded r11 figures) passed.

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS, all modes
     - Hold WNS, all modes
   * - slow (1.08 V, 125 C)
     - -1.654 ns (``func``, ``bist``, ``bscan``): 51 of 12,424 endpoints, 17.8 ns in all,
       ``u_lane[0]`` interpolator ``slot_read[27]`` to ``tap_code[17]``
     - +0.145 ns
   * - typical (1.20 V, 25 C)
     - +1.142 ns
     - +0.080 ns
   * - fast (1.32 V, -40 C)
     - +0.980 ns
     - +0.047 ns

The open items, each a row of ``signoff/pending``:

- ``slack``: the setup miss above. Cause and the ECO that takes it to -0.190 ns: run r13.
- ``electrical``: 10 pins over slew at slow (worst ``_52140_/A1`` 2.931 ns against 2.507), 4 over
  capacitance (``u_pad_tdo/pad`` 10.25 pF against 10 pF at every corner; ``u_law`` ``A_DOUT[28]``
  69.4 fF against 64 fF).
- ``clocks``: ``clk_adc`` port registers 0.641 ns from the mean arrival at slow (limit 0.6, 2 of
  66, ``u_adc[3]`` falling-edge capture).
- ``routing``: ``top_layer`` counts 74 nets above Metal5, every one a pad's net on TopMetal2; the
  project's floorplan check finds no routed signal wire above Metal5.

Other figures: power 115.1 mW on the workload (clock 35.6, macros 27.1, pads 18.6 mW), IR drop
10.9 mV (0.91%), cell area 848,321 um2 in 53,243 placed cells, utilization 56.00%, wire 3,501,708
um, 336,701 vias, 0 router violations.

Final-netlist tests and project checks
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift through every chain (``tests/scan_shift/run.py``)
     - pass, 16 of 16: chains 3, 7, 11 and 15 of 339 cells, the others 338
   * - boundary scan through the TAP (``tests/bscan/run.py``)
     - pass, 11 of 11 (IDCODE, BYPASS, SAMPLE/PRELOAD, EXTEST on every pad)
   * - BIST through the TAP (``tests/bist_tap/run.py``)
     - pass, 12 of 12 macros, 5,124 core cycles
   * - final floorplan
     - pass
   * - hold buffers
     - pass, 1,223 cells, 2.35% of cell area
   * - fire window
     - **miss** at slow: 1.017 ns (limit 1.0), latest ``fire[10]``, earliest ``fire[3]``, late
       edges alone 0.059 ns; fast 0.421 ns passes
   * - clock tree and SRAM leads
     - **miss** at slow: ``u_delay[0]`` 0.605 ns, ``u_delay[6]`` 0.810 ns, ``u_law`` 0.617 ns
       outside 0.70 to 0.80 ns; the other nine inside; ``clk_core`` skew 0.708 ns over 4,806
       registers
   * - TopMetal2 spacing
     - pass, 0 markers
   * - clock-path slew
     - not applicable: the constraints set no clock-path limit
   * - reset to known outputs (RTL and final netlist)
     - pass, 2 of 2

``make handoff`` built every view (GDS, LEF, both netlists, Liberty at three corners, SPEF at
three corners, the SDC of five modes, the chain definitions).

Release
-------

The verdict is SIGNOFF OPEN: the design is not signed off, and ``signoff run --release`` was not
run, since its bars allow nothing open. Release 1.0 is this layout, with the open items above
and the two project-check misses; ``doc/release.rst`` states it.
