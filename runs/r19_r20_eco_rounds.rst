Runs r19 and r20: SRAM branches tapped higher, and a second ECO round
======================================================================

Run r17 left one setup endpoint (-0.154 ns) and three SRAM clock leads outside the window, and its
ECO had ended four branches on their strongest rungs. Runs r19 and r20 change only the ECO, so
they start from run r17's route-stage database: each clone took a copy of r17's build, its ECO,
finishing and GDS stages were run again (``make -o synth -o floorplan -o place -o cts -o route
signoff``), and sign-off ran whole with 4 jobs and ``--record``. Every stage up to the route stage
reads the same inputs at both commits as at r17's, and r16 and r17 showed that those stages repeat
exactly at 4 threads, so a clean ``make signoff`` of either commit builds the same route-stage
database.

- **r19**, commit 31171e7: r17's ECO, and a branch that the ladder leaves below the lead window
  (0.70 ns) is tapped one level higher up the tree, trimmed again from the middle rung, and put
  back if that leaves it further from the goal (``flow/sram_lead_eco.tcl``). An earlier form that
  also moved branches inside the window, below the trim's aim of 0.72 ns, took ``u_zone[1]``
  from 0.710 to 0.853 ns on the ECO's own estimate; it was stopped before routing.
- **r20**, commit be847bb: r19's ECO, run twice. The second round starts from the first round's
  database and its own extraction (``ECO_ROUND=2``, ``ECO_BASE=5_route_eco1``), so its repairs see
  the wires that the first round rerouted; the fire buffers are added in the first round only.

Flow figures (slow setup, fast hold, flow timing)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Step
     - r19
     - r20
   * - routed, before the ECO
     - -2.291 ns (r17's database)
     - the same
   * - SRAM branches tapped higher
     - four: ``u_delay[0]`` (0.625 ns on its best rung), ``u_delay[5]`` (0.698), law memory
       (0.677), output FIFO (0.690), each onto ``clknet_1_0_1_clk_p2c``; none put back
     - the same in round 1; in round 2 ``u_delay[2]`` (0.695 ns on the new extraction)
   * - after the setup repair
     - +0.146 ns; 65 cells changed, 293 nets rerouted, 0 router violations after four antenna
       rounds
     - round 1 the same; round 2 from -0.153 ns on its extraction (sign-off's figure of r19 to
       the picosecond) to +0.204 ns, hold +0.038 ns; 14 cells changed, 66 nets rerouted, 0 router
       violations after one antenna round
   * - finishing report (nominal wires)
     - +0.394 ns, hold **-0.025 ns**
     - +0.293 ns, hold +0.021 ns

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - r19
     - r20
   * - verdict
     - ``SIGNOFF OPEN armyworm (not signed off): 27 passed; open: routing, slack, electrical; not
       applicable: frozen, levels, faults, record``
     - ``SIGNOFF OPEN armyworm (not signed off): 27 passed; open: routing, slack, electrical; not
       applicable: frozen, levels, faults, record``
   * - setup, slow corner
     - -0.153 ns, 1 of 12,424 endpoints (``u_sched.place[9]`` to ``u_sched.slot_weight[2]``, as
       in r17)
     - **-0.063 ns**, 1 of 12,424 endpoints (``u_out_fifo.lost_pending`` to
       ``u_sched.advance_mask[0]``: 13 gates and 14 buffers, 7.37 ns from the clock pin); typical
       +1.170 ns, fast +1.026 ns
   * - hold
     - **miss at fast: -0.0007 ns** at the output FIFO's ``B_ADDR[4]``; slow +0.046, typical
       +0.004 ns
     - no miss: slow +0.099, typical +0.054, fast +0.033 ns
   * - electrical, slow corner
     - 4 slew pins, 4 capacitance pins
     - 4 slew pins (delay memories 4 and 5 ``B_ADDR[6]``, 0.699 and 0.649 ns against 0.595 ns;
       ``_65921_/Y`` and ``_65926_/A``, 2.598 ns against 2.507 ns), 4 capacitance pins (``tdo``
       pad 10.25 pF; law memory ``A_DOUT[26]`` 72.9 fF and ``A_DOUT[28]`` 65.5 fF, delay memory
       2 ``B_DOUT[9]`` 67.2 fF, against 64 fF)
   * - ``clocks``, DRC, LVS, antenna, gate simulation, mutants
     - pass
     - pass
   * - power, IR drop
     - 115.0 mW, 0.90%
     - 115.0 mW; 0.90% on ``VDD``, 0.70% on ``VSS``
   * - fire window (project check)
     - 0.730 ns at slow, 0.308 ns at fast: pass
     - 0.730 ns at slow, 0.308 ns at fast: pass
   * - SRAM clock lead (project check)
     - **5 of 12 outside**: ``u_delay[0]`` 0.646, ``u_delay[5]`` 0.642, law memory 0.618,
       output FIFO 0.617, ``u_zone[1]`` 0.616 ns
     - 3 of 12 outside: ``u_delay[0]`` 0.696, ``u_delay[2]`` 0.621, ``u_delay[3]`` 0.688 ns
   * - scan shift, boundary scan, BIST through the TAP (final netlist)
     - 16 of 16, 11 of 11, 12 of 12
     - 16 of 16, 11 of 11, 12 of 12 in 5,124 core cycles

``record`` is not applicable in a run with ``--record``, which writes its figures rather than
comparing them. ``runs/signoff.csv`` holds run r20's figures.

What they decided
-----------------

- **Second ECO round.** Its extraction of the first round's layout read the setup of r19's
  sign-off to the picosecond (-0.153 ns), so the gap between the ECO's figures and sign-off's is
  the first round's rerouting, not the extraction. The second round repaired that endpoint and the
  hold of the higher taps; sign-off setup went from -0.154 ns (r17) to -0.063 ns, on a path that
  the rounds had not touched, and hold stays met.
- **SRAM taps higher up the tree.** The ECO's timer cannot see the wire from the higher tap net to
  the tap buffer until it is routed. The four branches that r19 moved came out 0.62 to 0.65 ns
  where the ECO had them at 0.75 to 0.79 ns, and the net that they joined (``clknet_1_0_1``, now
  eight loads, 261 fF) made the registers under it later, which moved ``u_zone[1]`` out as well.
  The second round trimmed the four on their real wires, and then moved ``u_delay[2]`` up on the
  same blind estimate (0.695 to 0.621 ns). Three leads stay outside in r20, as in r17, with other
  memories. A tap that moves needs its new wire routed and extracted before the trim; that is not
  done.
- **Candidate.** Run r20's layout is the best of these runs and the one that the present commit
  builds: every figure that r17 met is met, setup is 0.091 ns closer, and the electrical pins go
  from 7 and 4 to 4 and 4.

Run r20's worst setup path
--------------------------

From sign-off's ``timing/func/slow_1p08V_125C/setup.rpt``, the clock tree's buffers left out of
both clock paths (launch clock at the register 3.144 ns, capture 10.905 ns less uncertainty,
pessimism credit and setup time):

.. code-block:: text

    Startpoint: u_core.u_out_fifo.lost_pending$_DFFE_PN0P_
                (rising edge-triggered flip-flop clocked by clk_core)
    Endpoint: u_core.u_engine.u_sched.advance_mask[0]$_DFFE_PN0P_
              (rising edge-triggered flip-flop clocked by clk_core)
    Path Group: clk_core
    Path Type: max
    Fanout       Cap      Slew     Delay      Time   Description
    -------------------------------------------------------------------------------------
                                  0.0000    0.0000   clock clk_core (rise edge)
                                  0.0000    0.0000   clock source latency
                        0.0403    0.0051    3.1442 ^ u_core.u_out_fifo.lost_pending$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
         2   15.9802    0.1087    0.3854    3.5295 v u_core.u_out_fifo.lost_pending$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
         3   15.1637    0.0698    0.0936    3.6232 ^ _34250_/Y (sg13g2_inv_2)
         1   17.2676    0.1207    0.0895    3.7127 v _34251_/Y (sg13g2_nor2_2)
         5  180.5792    0.0679    0.1817    3.8944 v fanout8135/X (sg13g2_buf_16)
         2   12.7194    0.1995    0.3008    4.1951 ^ _44917_/Y (sg13g2_nor2_1)
         8   35.3532    0.2320    0.3218    4.5169 ^ fanout6726/X (sg13g2_buf_1)
         1    6.9736    0.0833    0.1355    4.6524 v _52791_/Y (sg13g2_nor2_1)
         5   33.3628    0.1798    0.2490    4.9014 v fanout6327/X (sg13g2_buf_1)
         8   55.1865    0.2897    0.3779    5.2793 v fanout6326/X (sg13g2_buf_1)
         5  139.3170    0.2665    0.3290    5.6083 ^ _52793_/Y (sg13g2_inv_4)
         1  149.0365    0.1351    0.2800    5.8882 ^ wire11753/X (sg13g2_buf_8)
         2   12.1094    0.1147    0.4619    6.3501 ^ _52801_/X (sg13g2_and4_1)
         1   19.0086    0.1223    0.1516    6.5017 v _52803_/Y (sg13g2_nand2_2)
         2   58.9741    0.0438    0.1696    6.6713 v rebuffer10882/X (sg13g2_buf_16)
         2   95.1591    0.2540    0.3016    6.9729 v rebuffer10880/X (sg13g2_buf_2)
         4  148.7502    0.1277    0.2720    7.2449 v wire11691/X (sg13g2_buf_8)
         8   86.0255    0.4469    0.5584    7.8033 v fanout13374/X (sg13g2_buf_1)
         4   28.7719    0.1605    0.3648    8.1680 v fanout6188/X (sg13g2_buf_1)
         4   42.5836    0.2265    0.3206    8.4887 v fanout6187/X (sg13g2_buf_1)
         8   59.9868    0.1659    0.3247    8.8134 v fanout6185/X (sg13g2_buf_2)
         2    8.5700    0.3173    0.3207    9.1341 ^ _58371_/Y (sg13g2_nor4_1)
         1    8.9121    0.1535    0.2318    9.3659 v _58372_/Y (sg13g2_a22oi_1)
         2   88.7652    0.0826    0.2121    9.5780 v rebuffer10879/X (sg13g2_buf_8)
         8   98.7304    0.2641    0.3423    9.9203 v fanout6132/X (sg13g2_buf_2)
         2   10.1311    0.1328    0.2746   10.1949 v _58434_/Y (sg13g2_nand2b_1)
         1    3.4812    0.0711    0.0874   10.2823 ^ _58462_/Y (sg13g2_nand2_1)
         1    5.0507    0.1374    0.1364   10.4187 v _58465_/Y (sg13g2_nand3_1)
         1    3.7837    0.1398    0.0998   10.5185 ^ _58466_/Y (sg13g2_o21ai_1)
                        0.1398    0.0001   10.5187 ^ u_core.u_engine.u_sched.advance_mask[0]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
                                           10.5187   data arrival time
                                  8.4740    8.4740   clock clk_core (rise edge)
                                  0.0000    8.4740   clock source latency
                        0.0361    0.0015   10.9052 ^ u_core.u_engine.u_sched.advance_mask[0]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
                                 -0.2500   10.6552   clock uncertainty
                                  0.1564   10.8116   clock reconvergence pessimism
                                 -0.3562   10.4555   library setup time
                                           10.4555   data required time
    -------------------------------------------------------------------------------------
                                           10.4555   data required time
                                          -10.5187   data arrival time
    -------------------------------------------------------------------------------------
                                           -0.0632   slack (VIOLATED)
