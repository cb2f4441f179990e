Runs
====

Each row is one run of the flow that decided something. Slacks are at the slow corner for setup
and at the fast corner for hold, in ns; area is standard-cell area in um2. A dash means the stage
did not produce that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cell area
     - Record
   * - r01
     - c8f5cec
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r01_trial_synthesis.rst``
   * - r02
     - 9c0614b
     - global placement, one setup repair
     - +0.008 (core), -6.902 (``out_d`` against an ideal ``out_clk``)
     - -50.4
     - -0.460 (ideal clocks)
     - -
     - -
     - 629,653 (before repair)
     - ``r02_placed_timing.rst``
   * - r03
     - 118493a
     - stock clock tree, global route (stopped, not converging)
     - -
     - -
     - -
     - 11,636 tiles at the fifth iteration, all in macro channels
     - -
     - -
     - ``r03_global_route.rst``
   * - r04
     - e6ade29
     - designed clock tree, global route (no overflow), detailed route
     - -0.025 after the tree; -6.06 at global route, on detoured wires
     - -0.025; -1,578
     - +0.050 after the tree; -1.04 at global route
     - 0 after 21 iterations
     - 0 router violations
     - 780,646
     - ``r04_clock_tree_global_route.rst``
   * - r05
     - 43dfcc7
     - GDS with seal ring and fill; whole sign-off run
     - -3.149 (sign-off, slow corner)
     - -144.1 (270 endpoints)
     - no miss (sign-off, every mode and corner)
     - 0
     - see the record
     - 826,414 (final, with fill cells left out)
     - ``r05_first_full_pass.rst``
   * - r06
     - 6d55799
     - GDS stage again (fill on the grid); whole sign-off run
     - -3.149 (sign-off, slow corner)
     - -144.1 (270 endpoints)
     - no register hold miss
     - 0
     - 42,414 fill-spacing and 2 density markers
     - 826,414
     - ``r06_signoff_rerun.rst``
   * - r07
     - f4ea33f
     - trials a to e on the r05 netlist: tree stage, global route; DRC of the r05 layout with a new
       fill
     - -0.015 after the tree (trial e); +0.006 after the timing repair at global route, -2.744
       after the reroute (trial e)
     - -0.015 (trial e, tree)
     - +0.050 after the tree (trial e)
     - 21 nets through the keep-out after a second repair round (trial a)
     - DRC: every rule of the kit's deck passes on the r05 layout with the new fill
     - 786,490 (trial e, tree)
     - ``r07_floorplan_and_repair_trials.rst``
   * - r08
     - fa8f207; ECO and later 1a7f3c2
     - pipelined RTL, new south band, whole flow to a filled GDS
     - +0.006 after the tree; -0.030 at global route; -2.345 after the ECO (flow timing); -3.156 (sign-off, slow corner)
     - -0.032 at global route; -22.155 after the ECO
     - +0.050 after the tree; -0.416 at global route; +0.030 after the ECO
     - 0 at global route
     - 11 router violations after the route stage, 0 after the ECO
     - 851,353 (final)
     - ``r08_second_full_pass.rst``

   * - r09
     - d19afda to 0e56e3d
     - release run from a clean clone: detailed route, then the ECO, stopped (see the record)
     - +0.006 after the tree; -0.030 at global route; -2.428 routed, before the ECO (flow timing)
     - -25.062 routed, before the ECO
     - -0.148 routed, before the ECO
     - 0 at global route
     - 7 router violations after the route stage; the ECO did not finish
     - 850,046 (global route)
     - ``r09_release_run.rst``
   * - r10
     - 119398f
     - south band trials f1 and f2 through global route (4 threads)
     - +0.022 at global route (f2)
     - 0.000 (f2)
     - +0.046 at global route (f2)
     - 0 (f2, after 8 extra iterations)
     - -
     - 822,152 (f2, global route)
     - ``r10_south_band_trials.rst``
   * - r11
     - 9053a8b (to route), 8061710 (ECO on)
     - new south band, whole flow to a filled GDS (4 threads to route, 8 after)
     - +0.022 at global route; -0.800 routed, before the ECO; -0.913 after the ECO (flow timing)
     - -2.620 after the ECO
     - +0.046 at global route; +0.037 after the ECO
     - 0 at global route
     - 0 router violations at iteration 17; 0 after the ECO
     - 822,645 (final)
     - ``r11_new_south_band.rst``
   * - r12
     - 16a1b6f
     - release run of release 1.0: one ``make signoff`` from a clean clone (4 threads to route, 8
       after); the same databases as r11, new fill; SIGNOFF OPEN
     - -1.654 (sign-off)
     - -17.8 (sign-off)
     - +0.047 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes every rule
     - 848,321 (sign-off, final)
     - ``r12_release_run.rst``
   * - r13
     - 16a1b6f and trial ECO scripts
     - ECO trials on r12's routed database: a setup repair, b with corner-scaled extraction, c
       with long-wire buffering (stopped); d a whole run with corner-scaled estimates
     - -0.880 (a), -0.190 (b), sign-off
     - -8.29 (a), -0.304 (b)
     - +0.048 (a), +0.049 (b)
     - -
     - 0 router violations (a, b); c stopped at 3,027
     - 848,531 (b)
     - ``r13_eco_trials.rst``
   * - r14
     - 18b5e1e with fbe9689's fire buffers (a); 6abb568's tree (b)
     - two whole runs of the release candidate (4 threads), lost in detailed routing with the
       build machine
     - +0.022 (a), +0.035 (b) at global route
     - -
     - +0.046 (a), +0.050 (b) at global route
     - 0 at global route
     - -
     - 790,547 (b, tree stage)
     - ``r14_candidate_runs_lost.rst``
   * - r15
     - 18b5e1e with trial d's corner-scaled estimates
     - trial d of r13 whole (4 threads); stopped in global route by the router's GRT-0183
     - -0.162 after the tree
     - -
     - -0.074 after the tree
     - -
     - -
     - -
     - ``r15_corner_estimates.rst``
   * - r16
     - fc41003
     - one ``make signoff`` from a clean clone (4 threads; ``--record``); SIGNOFF FAIL only on the
       open row ``armyworm:clocks``, under which nothing failed
     - -0.228 (sign-off)
     - -0.228 (sign-off)
     - +0.036 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,566 (sign-off, final)
     - ``r16_candidate_runs.rst``
   * - r17
     - 29db0bc
     - as r16, with the ECO's setup repair to a 0.2 ns margin; SIGNOFF FAIL only on the open row
       ``armyworm:clocks``
     - -0.154 (sign-off)
     - -0.154 (sign-off)
     - +0.039 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,606 (sign-off, final)
     - ``r16_candidate_runs.rst``
   * - r18
     - fc41003 with corner-scaled estimates and the tree's rules off at global route
     - trial d of r13 routed (4 threads); sign-off stopped by the machine's memory after gate
       simulation
     - -0.608 at global route; -0.936 (sign-off)
     - -1.357 (sign-off)
     - +0.024 at global route
     - 0 at global route
     - 0 router violations
     - 825,351 (flow, final)
     - ``r18_corner_estimates_routed.rst``
   * - r19
     - 31171e7 (r17's route-stage database)
     - ECO with SRAM branches tapped higher, finishing, GDS and sign-off (4 threads); SIGNOFF OPEN
     - -0.153 (sign-off)
     - -0.153 (sign-off)
     - -0.0007 (sign-off, fast; a miss)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,325 (sign-off, final)
     - ``r19_r20_eco_rounds.rst``
   * - r20
     - be847bb (r17's route-stage database)
     - as r19, with a second ECO round on the first round's extraction; SIGNOFF OPEN (routing,
       slack, electrical); the present commit's layout and ``runs/signoff.csv``
     - -0.063 (sign-off)
     - -0.063 (sign-off)
     - +0.033 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,542 (sign-off, final)
     - ``r19_r20_eco_rounds.rst``
   * - r21
     - 46d5810
     - clean ``make signoff`` (4 threads); SIGNOFF OPEN (routing, slack, electrical); every figure
       equal to r20's, ``record`` passes
     - -0.063 (sign-off)
     - -0.063 (sign-off)
     - +0.033 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,542 (sign-off, final)
     - ``r21_r23_clean_runs.rst``
   * - r22
     - 1748c52
     - clean ``make signoff`` with ``--record`` (4 threads), three ECO rounds; SIGNOFF FAIL only on
       the ``armyworm:slack`` row, which had nothing under it; routed differently from r21 (an
       order that followed memory addresses)
     - +0.081 (sign-off)
     - 0 (sign-off)
     - +0.047 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,978 (sign-off, final)
     - ``r21_r23_clean_runs.rst``
   * - r23
     - 04a5503 (``make gds``), then c4ac98c (open items only)
     - clean clone, ``make gds``; then ``make signoff`` with ``--record`` on the same build (4
       threads); SIGNOFF OPEN (routing, electrical); every project check passes; the present
       commit's layout and ``runs/signoff.csv``
     - +0.144 (sign-off)
     - 0 (sign-off)
     - +0.049 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,994 (sign-off, final)
     - ``r21_r23_clean_runs.rst``
   * - r24
     - 166e1f5
     - clean clone, ``make signoff`` (4 threads); SIGNOFF OPEN (routing, electrical); ``record``
       21 of 21, every figure equal to r23's
     - +0.144 (sign-off)
     - 0 (sign-off)
     - +0.049 (sign-off, fast)
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 848,994 (sign-off, final)
     - ``r24_r26_release_1_1.rst``
   * - r25
     - 22fa135 (trials)
     - (a) the ECO stage of 22fa135 on r24's routed database, one round; (b) the flow of 22fa135
       through the route stage, then its ECO stage, four rounds; no sign-off
     - (a) +0.061, (b) +0.218 (the ECO's last extraction)
     - 0
     - (a) +0.046, (b) +0.051 (the ECO's last extraction, fast)
     - (b) 0 at global route
     - 0 router violations
     - (b) 825,089 at global route
     - ``r24_r26_release_1_1.rst``
   * - r26
     - 8272b97
     - clean clone, ``make signoff`` (4 threads), 3 h 7 min; SIGNOFF FAIL (slack: output hold at
       ``out_d[6]``; clocks: ``clk_core`` port budget; rebuilt); open: routing, electrical
       (``tool:`` rows); no slew or capacitance pin over its limit but ``tdo``
     - +0.218 (sign-off)
     - 0 (sign-off)
     - -0.067 (sign-off, output hold at slow); +0.048 at fast
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 853,782 (sign-off, final)
     - ``r24_r26_release_1_1.rst``
   * - r27 a
     - 9b130fd (trial)
     - r26's placement in r26's clone, the tree stage with the ``out_clk`` chain gathered and the
       link branch's ``sg13g2_buf_16``, through the route stage; stopped in the first ECO round
     - -0.021 at global route
     - -
     - +0.047 at global route
     - 0 at global route
     - 0 router violations
     - 825,004 at global route
     - ``r27_release_1_1.rst``
   * - r27
     - d469ba9, moved on to 4c3d351 before the ECO (no stage input differs)
     - clean clone, ``make signoff`` (4 threads), 2 h 59 min; SIGNOFF OPEN, open: routing,
       electrical (``tool:`` rows only); release 1.1; the present layout
     - +0.212 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off, fast); +0.131 at slow
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 854,020 (sign-off, final)
     - ``r27_release_1_1.rst``
   * - r28
     - 982ea2e, moved on to 2beec1f (no release 1.1 stage input differs)
     - clean clone, ``make signoff`` (4 threads); release 1.1 rebuilt to the digit: SIGNOFF OPEN,
       open: routing, electrical (``tool:`` rows only), ``record`` 21 of 21
     - +0.212 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off, fast); +0.131 at slow
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 854,020 (sign-off, final)
     - ``r28_release_1_2.rst``
   * - r28 eco
     - the same, revision 2 stream resumed by hand (record)
     - functional ECO of revision 2 on r28's release 1.1 layout; SIGNOFF FAIL (rtl, power, ir, slack, electrical, record); release 1.2
     - -12.004 (sign-off)
     - -90.66 (sign-off)
     - +0.049 (sign-off, fast)
     - -
     - 0 router violations after the clear step; kit DRC passes
     - 872,648 (sign-off, final)
     - ``r28_release_1_2.rst``
   * - r29
     - f966219, moved on to 8efc3ac (no release 1.1 stage input differs)
     - clean clone, ``make signoff`` (4 threads); release 1.1 rebuilt to the digit: SIGNOFF OPEN,
       open: routing, electrical (``tool:`` rows only), ``record`` 21 of 21
     - +0.212 (sign-off)
     - 0 (sign-off)
     - +0.050 (sign-off, fast); +0.131 at slow
     - 0 at global route
     - 0 router violations; kit DRC passes
     - 854,020 (sign-off, final)
     - ``r29_release_1_2.rst``
   * - r29 eco
     - 8efc3ac, then e147b94, 0833bcc, 54b73fa and 090141d (stream restarted and resumed by hand)
     - revision 2 ECO with cones drawn together; first route stopped at 1,329 router violations
       after ten iterations; third start routed clean with free sites beside new cells, then
       the repair's route stopped at 2,563; no ECO layout, no sign-off
     - -2.145 (global route estimate); -21.98 (routed extraction, third start)
     - -
     - -
     - 1,575 gcells in the incremental global route
     - 2,563 router violations (stopped)
     - -
     - ``r29_release_1_2.rst``
   * - r30
     - 4dadc5a (in run r29's clone; release 1.1 stages unchanged, not run)
     - revision 2 ECO on guides past the start wires' tracks, new cells out of crowded squares;
       detailed route stopped at 1,216 router violations after eight iterations; no ECO layout
     - -0.03 (placement estimate)
     - -
     - -
     - 0 (guide step's global route)
     - 1,216 router violations (stopped)
     - -
     - ``r30_r31_release_1_2.rst``
   * - r31
     - 20a5f58 (in run r29's clone)
     - revision 2 ECO with placement's layer adjustments for the guides and a repair on the
       guides' parasitics; detailed route stopped at 4,798 router violations after four
       iterations; no ECO layout
     - -0.01 (guide estimate after the repair; -8.37 before it)
     - -
     - -
     - 0 (guide step's global route)
     - 4,798 router violations (stopped)
     - -
     - ``r30_r31_release_1_2.rst``
   * - r32
     - fe73787, 3cd927c
     - revision 2 from its own sources before the RTL mends, two passes; the first stopped in the
       ECO on a clock net with nine loads, the second reached the GDS; SIGNOFF FAIL on rtl,
       rebuilt and record
     - 0.159 (sign-off; flow's finish 0.425)
     - 0.000
     - 0.053
     - 0
     - 0
     - 865,440
     - ``r32_revision2_full_run.rst``
   * - r33
     - 9364f20 to 760bebd
     - the mended revision 2 RTL, full run; three ECO starts (reset branch of the output link's
       falling-edge registers, clock-typed capture net, SRAM lead ladder), the last resumed at
       round 5 with one SRAM lead outside; sign-off FAIL on one Metal2 DRC marker (M2.b), the
       rest passing or ``tool:`` rows; two SRAM leads outside on sign-off's extraction
     - 0.196
     - 0.000
     - 0.051
     - 0
     - 1
     - 869,419
     - ``r33_revision2_mended_run.rst``
   * - r34
     - 542938a, sign-off at 3f6048d
     - the output FIFO mend, full run; three ECO rounds; sign-off OPEN with only the three
       ``tool:`` rows open, every project check passing
     - 0.222
     - 0.000
     - 0.017
     - 0
     - 0
     - 875,936
     - ``r34_output_fifo_run.rst``
