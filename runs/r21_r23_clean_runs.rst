Runs r21 to r23: clean runs, a third ECO round, and an order that moved with memory addresses
=============================================================================================

Three runs of ``make signoff``, each in a fresh clone with an empty build folder and 4 threads,
started side by side.

- **r21**, commit 46d5810 (the commit that carried run r20's layout): the confirmation that a
  clean checkout rebuilds r20.
- **r22**, commit 1748c52: r21's flow with a third ECO round on the second round's extraction,
  which moves no SRAM tap (``flow/eco.tcl``, ``flow/sram_lead_eco.tcl``), and ``make signoff
  SIGNOFF_ARGS=--record``.
- **r23**, commit 04a5503: r22's flow with the clock-tree scripts' lists put in name order (see
  below). ``make gds`` from the clean clone; then the open-item list of commit c4ac98c, which
  differs from 04a5503 in ``signoff/pending`` alone and which no flow stage reads, was pulled into
  the same clone, and ``make signoff SIGNOFF_ARGS=--record`` ran on that build. Every stage up to
  the GDS was up to date, so the sign-off, project checks, final-netlist tests and hand-off views
  ran on the layout of the first step.

Run r21: a clean checkout rebuilds run r20
------------------------------------------

Every flow figure of r21 equals r17's up to the route stage and r20's after it: setup before the
ECO -2.291 ns, the first round's setup repair +0.146 ns with 65 cells changed and 293 nets
rerouted, the second round from -0.153 to +0.204 ns, hold +0.038 ns, the finishing report +0.293
ns and hold +0.021 ns. Sign-off:

.. code-block:: text

    SIGNOFF OPEN armyworm (not signed off): 28 passed; open: routing, slack, electrical; not applicable: frozen, levels, faults

``record`` passes (21 of 21 figures within 2% of ``runs/signoff.csv``, which holds r20's), and
``runs/signoff.csv`` came out of the run unchanged. Setup at slow -0.063 ns on the same endpoint
(``u_out_fifo.lost_pending`` to ``u_sched.advance_mask[0]``), typical +1.170, fast +1.026 ns;
hold slow +0.099, typical +0.054, fast +0.033 ns; power 115.0 mW; IR drop 0.90% on ``VDD``; DRC
and LVS pass. Project checks: fire window 0.730 ns at slow and 0.308 ns at fast (pass); SRAM clock
lead 3 of 12 outside (``u_delay[0]`` 0.696, ``u_delay[2]`` 0.621, ``u_delay[3]`` 0.688 ns), as
in r20; scan shift 16 of 16, boundary scan 11 of 11, BIST 12 of 12 in 5,124 core cycles on the
final netlist; reset, floorplan, hold buffers and TopMetal2 spacing pass.

Run r22: the third ECO round, and a route that differed
-------------------------------------------------------

r22's stages up to the clock tree gave r21's figures, but its global route did not: +0.093 ns
after the repair at global route where r21 had +0.035 ns, and -1.747 ns on the routed layout where
r21 had -2.291 ns. Its placed database was r21's byte for byte; its tree database was not. Written
out as DEF, the two tree databases differ in 8 lines of each file, all on the six leaf nets of
the ADC falling-edge branch: the same registers on each leaf, joined in another order. The tree script
built that branch from a list made unique with ``lsort -unique``, which orders the objects' handle
strings, and those hold memory addresses; the pin order on a net then steers the global router.
The same kind of list fed the port registers, the output link's falling-edge branch and the fire
paths' stale buffers. Runs r14, r16, r17 and r21 had agreed to the digit, so the order held on
most runs and moved on this one. Commit 04a5503 orders those lists by instance and pin name.

The third ECO round found what the second round's changes had left: on its extraction of the
second round's layout setup read -0.217 ns (the second round's timer had read +0.157 ns before
its own changes), and it repaired to +0.083 ns with 0 router violations. Its SRAM trim, with no
tap moved, left the ECO's estimate at 0 of 12 outside.

.. code-block:: text

    SIGNOFF FAIL armyworm (not signed off): 27 passed; failed: slack; open: routing, electrical; not applicable: frozen, levels, faults, record

``slack`` failed only because the row ``armyworm:slack`` had nothing under it: no setup, hold,
recovery, removal or output-hold miss in any mode or corner. Setup slow +0.081 ns, typical +1.146
ns, fast +1.002 ns; hold slow +0.131, typical +0.090, fast +0.047 ns. Electrical: 5 slew pins
(worst ``u_delay[4]`` ``B_ADDR[6]`` 0.721 ns against 0.595 ns) and 2 capacitance pins (``tdo``
pad 10.25 pF, law memory ``A_DOUT[39]`` 72.5 fF against 64 fF). Power 115.1 mW, IR drop 0.90%,
DRC, LVS, antenna pass. Project checks: fire window 0.709 ns at slow (pass); SRAM clock lead 1 of
12 outside (output FIFO 0.833 ns, above the window); scan shift, boundary scan and BIST pass.

Run r23: name order, three ECO rounds
-------------------------------------

With the lists in name order, r23's tree database differs from r22's on the same six ADC leaves
and in the supply-pin order of two fire-path buffers; its global route gave r22's +0.093 ns, and
its routed layout -1.727 ns (r22: -1.747 ns). The ECO rounds on the extraction of the layout before
each:

.. list-table::
   :header-rows: 1

   * - Round
     - Setup found
     - After the setup repair
     - Cells changed, nets rerouted
     - SRAM taps moved up
   * - 1
     - -1.727 ns
     - +0.200 ns
     - 63, 304
     - 3
   * - 2
     - +0.141 ns
     - +0.221 ns
     - 15, 73
     - 3
   * - 3 (last, no tap moves)
     - -0.238 ns
     - +0.207 ns, hold +0.019 ns
     - 15, 67
     - 0

Every round ended with 0 router violations; the finishing report read +0.442 ns and hold +0.044
ns on nominal wires. A probe of the slack item alone on the finished layout (``signoff run
--only slack``, in a folder of its own) found no miss (setup +0.144 ns, hold +0.049 ns); it failed
the item only on the ``armyworm:slack`` row, which is why that row was removed before the whole
sign-off run.

Sign-off of r23 (``make signoff SIGNOFF_ARGS=--record``, after commit c4ac98c):

.. code-block:: text

    SIGNOFF OPEN armyworm (not signed off): 28 passed; open: routing, electrical; not applicable: frozen, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - r21 (= r20)
     - r23
   * - setup, slow / typical / fast corner
     - **-0.063** / +1.170 / +1.026 ns
     - +0.144 / +1.187 / +1.019 ns
   * - hold, slow / typical / fast corner
     - +0.099 / +0.054 / +0.033 ns
     - +0.109 / +0.086 / +0.049 ns
   * - electrical, slow corner
     - 4 slew pins, 4 capacitance pins
     - 4 slew pins (``u_delay[4]`` and ``u_delay[5]`` ``B_ADDR[6]``, 0.712 and 0.617 ns against
       0.595 ns; ``_52138_/Y`` and ``_52140_/A1``, 2.620 ns against 2.507 ns), 3 capacitance pins
       (``tdo`` pad 10.25 pF; law memory ``A_DOUT[39]`` 71.4 fF and ``A_DOUT[26]`` 66.7 fF against
       64 fF)
   * - cell area (final), power, IR drop
     - 848,542 um2; 115.0 mW; 0.90% ``VDD``, 0.70% ``VSS``
     - 848,994 um2; 115.0 mW; 0.90% ``VDD``, 0.70% ``VSS``
   * - DRC, LVS, antenna, clocks, gate simulation, mutants, rebuilt chain file
     - pass
     - pass
   * - fire window (project check)
     - 0.730 ns slow, 0.308 ns fast
     - 0.725 ns slow, 0.306 ns fast
   * - SRAM clock lead (project check)
     - **3 of 12 outside**
     - all 12 inside, 0.721 to 0.783 ns
   * - hold buffers; scan shift, boundary scan, BIST on the final netlist
     - 2.36%; 16/16, 11/11, 12/12
     - 2.33%; 16/16, 11/11, 12/12 in 5,124 core cycles
   * - ``make signoff``
     - stops with an error on the SRAM clock lead check
     - ends without an error

``runs/signoff.csv`` holds r23's figures, and ``runs/layout.png`` is r23's layout.

r23's worst setup path at the slow corner (``timing/func/slow_1p08V_125C/setup.rpt``, the clock
trees' buffers left out): its last gate, a single-strength ``nand4_1``, drives 124 fF with 1.89 ns
of delay.

.. code-block:: text

    Startpoint: u_core.u_engine.u_sched.place[5]$_DFFE_PN0P_
    Endpoint: u_core.u_engine.u_sched.slot_sample[1]$_DFF_P_
    Fanout       Cap      Slew     Delay      Time   Description
                        0.0369    0.0011    2.7106 ^ u_core.u_engine.u_sched.place[5]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         1    4.1404    0.0529    0.3240    3.0346 v u_core.u_engine.u_sched.place[5]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         4  133.1362    0.6878    0.5926    3.6272 v fanout9519/X (sg13g2_buf_1)
         6   79.3134    0.4149    0.6266    4.2539 v fanout9509/X (sg13g2_buf_1)
         8   90.2022    0.4675    0.5746    4.8284 v fanout9508/X (sg13g2_buf_1)
         8   97.9364    0.2639    0.4764    5.3049 v fanout9507/X (sg13g2_buf_2)
         1    3.9170    0.0812    0.1249    5.4298 ^ _46045_/Y (sg13g2_inv_1)
         5  126.2740    0.4072    0.4048    5.8346 ^ fanout8508/X (sg13g2_buf_2)
         3  124.4334    0.1293    0.3445    6.1791 ^ wire11828/X (sg13g2_buf_8)
         8  172.2339    0.5500    0.5662    6.7454 ^ fanout8507/X (sg13g2_buf_2)
         8  134.4124    0.4324    0.6053    7.3507 ^ fanout8506/X (sg13g2_buf_2)
         1   12.2596    0.1830    0.2891    7.6398 v _47934_/Y (sg13g2_o21ai_1)
         1    9.3963    0.2958    0.2684    7.9083 ^ _47935_/Y (sg13g2_a221oi_1)
         1  123.7258    2.2076    1.8852    9.7935 v _47944_/Y (sg13g2_nand4_1)
                        2.2081    0.0286    9.8221 v u_core.u_engine.u_sched.slot_sample[1]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                  8.4740    8.4740   clock clk_core (rise edge)
                        0.0384    0.0017   10.7714 ^ u_core.u_engine.u_sched.slot_sample[1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.5214   clock uncertainty
                                  0.1855   10.7069   clock reconvergence pessimism
                                 -0.7405    9.9664   library setup time
                                            0.1443   slack (MET)

What they decided
-----------------

- **A clean checkout rebuilds its layout, once the order is fixed.** r21 rebuilt r20 to the
  digit and its ``record`` passed. r22 showed that the flow could also build another layout from
  the same commit; the cause was an order that followed memory addresses, and commit 04a5503 puts
  it in name order. Whether r23 now repeats has not been shown by a second run.
- **The third ECO round closes setup and the SRAM clock leads.** In both r22 and r23 the last
  round found the misses that the round before had made (-0.217 and -0.238 ns on its extraction)
  and repaired them, and with no tap moved its SRAM trim held on the routed wires: r22 1 of 12
  leads outside (output FIFO 0.833 ns), r23 none. Setup at slow went from -0.063 ns (r20, r21) to
  +0.081 ns (r22) and +0.144 ns (r23). The rows ``armyworm:slack`` and ``sram_clock_lead`` are
  removed.
- **Electrical stays open.** Its pins are of the same kinds in every layout: single-strength gates
  and SRAM address inputs at the end of long wires over the delay memories, SRAM data outputs on
  long wires, and the ``tdo`` pad. Which wires these are moves from layout to layout; the next
  step is to buffer at the driver or beside the SRAM pin on the extracted wires, not yet tried.
- **Candidate.** r23's layout is the best of all runs, and the present commit (04a5503's flow,
  c4ac98c's open items) builds it from a clean checkout.
