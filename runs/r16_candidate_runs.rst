Runs r16 and r17: the release candidate, whole, and its setup margin
=====================================================================

Both ran ``make signoff`` from empty builds of their own clones at 4 threads, side by side:

- **r16**, commit fc41003: the ECO on corner-scaled extraction (run r13, trial b), the fire pads'
  select and pad buffers, and the ADC's falling-edge capture registers on a branch of their own.
- **r17**, commit 29db0bc: as r16, and the ECO's setup repair to a margin of 0.2 ns, the gap that
  trial b of run r13 left between the flow's figure after the repair (+0.011 ns) and sign-off's
  (-0.190 ns) on the rerouted paths.

In each clone the sign-off step's command had ``--record`` added, so that the run renews
``runs/signoff.csv`` from its own figures, and 4 jobs in place of 8, to keep the two runs and
their neighbours within the machine's cores. Neither touches a stage's inputs. Up to the ECO the two
runs are one: every stage's figures agree to the last digit, as they do with the tree and
global-route stages of run r14 on another machine.

Flow figures (slow setup, fast hold, flow timing)
-------------------------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - r16
     - r17
   * - clock trees and repair
     - +0.009 ns, +0.047 ns, 783 hold buffers, 790,547 um2
     - the same
   * - global route
     - +0.035 ns, +0.050 ns, no overflow; two zone memories' leads off the window at global
       route (1.020 and 1.104 ns), trimmed in the ECO
     - the same
   * - detailed route
     - 0 violations (iteration 25 at most)
     - the same
   * - ECO, routed before it (corner-scaled extraction)
     - -2.430 ns, 32.6 ns in all
     - the same
   * - ECO, after its setup repair
     - 0.000 ns; 56 cells changed, 270 nets rerouted, 0 router violations
     - +0.173 ns; 66 cells changed, 304 nets rerouted, 0 router violations
   * - finishing report (nominal wires)
     - +0.325 ns, hold +0.031 ns
     - +0.393 ns, hold +0.040 ns

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Item
     - r16
     - r17
   * - verdict
     - ``SIGNOFF FAIL armyworm (not signed off): 26 passed; failed: clocks; open: routing, slack,
       electrical; not applicable: frozen, levels, faults, record``
     - ``SIGNOFF FAIL armyworm (not signed off): 26 passed; failed: clocks; open: routing, slack,
       electrical; not applicable: frozen, levels, faults, record``
   * - ``clocks``
     - every measured item passes; it fails only because the open row ``armyworm:clocks`` has
       nothing left under it (``fail pending/*: nothing fails under the pending row
       armyworm:clocks: remove the row``)
     - the same
   * - setup, slow corner
     - -0.228 ns, 1 of 12,424 endpoints (``u_sched.place[9]`` to ``u_sched.slot_weight[2]``)
     - **-0.154 ns**, the same single endpoint; typical +1.171 ns, fast +1.025 ns
   * - hold
     - no miss; fast +0.036 ns
     - no miss; slow +0.151, typical +0.095, fast +0.039 ns (capture mode)
   * - electrical, slow corner
     - 9 slew pins (worst 2.913 ns at ``_52115_/A1`` against 2.507 ns), 3 capacitance pins
     - 7 slew pins (worst 2.805 ns at ``_52115_/A1``), 4 capacitance pins (``tdo`` pad
       10.25 pF, law memory ``A_DOUT[26]`` 69.2 fF, delay memory 2 ``B_DOUT[9]`` 67.2 fF, law
       memory ``A_DOUT[28]`` 65.3 fF, each against 64 fF)
   * - DRC, LVS, antenna, gate simulation, mutants
     - pass
     - pass
   * - power, IR drop
     - 115.1 mW; 0.90% drop
     - 115.1 mW; 0.90% drop

Project checks of r16: fire window 0.735 ns at slow and 0.309 ns at fast, both pass; SRAM clock
lead 3 of 12 outside at slow (``u_delay[0]`` 0.640 ns, law memory 0.661 ns, ``u_zone[1]``
0.686 ns).

Project checks of r17: fire window **0.733 ns at slow and 0.309 ns at fast, both pass** (late
edges alone 0.101 and 0.035 ns); SRAM clock lead 3 of 12 outside at slow (``u_delay[0]``
0.636 ns, law memory 0.640 ns, ``u_zone[1]`` 0.650 ns); floorplan, hold buffers (2.29%), scan
shift on all 16 chains, TopMetal2 spacing, reset and the final-netlist TAP and BIST tests pass.

What they decided
-----------------

- **Port budgets.** The ADC branch of commit 6abb568 closes the ``clk_adc`` port skew on the
  extracted layout: the ``clocks`` item has no measured miss left, and its open row goes.
- **Fire window.** The select and pad buffers take the window at slow from 1.017 ns (release 1.0)
  to 0.733 ns: the pads' input slews, not the pads, had set most of it (design plan, section
  Firing window). Its open row goes.
- **Setup.** One endpoint is left. Its last gate, an ``sg13g2_nand4_1``, drives 121 fF with a
  slew of 2.17 ns into the scheduler's ``slot_weight[2]``; the ECO rerouted it after its repair,
  which had judged it on the wire before. The margin of 0.2 ns gained 0.074 ns. The next step,
  a second ECO round on the extraction of the first round's layout, is run r20.
- **SRAM clock lead.** The ECO's trim ends on the strongest rung of four branches
  (``u_delay[0]``, ``u_delay[5]``, law memory, output FIFO), 0.62 to 0.70 ns on the extracted
  wires: they need a tap higher up the tree, which the ECO did not yet try. Run r19.
