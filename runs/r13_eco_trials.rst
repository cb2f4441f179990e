Run r13: ECO trials on run r11's routed database
================================================

Run r11's sign-off misses setup at the slow corner by 1.654 ns, while the flow's own timing after
its ECO reads -0.913 ns. The worst path (``u_lane[0]`` interpolator, ``slot_read[27]`` to
``tap_code[17]``) ends in two single-strength gates that each drive a long wire: ``_52506_``
(``sg13g2_a22oi_1`` at 1393.9, 2060.1 um) drives 178.9 fF to ``_52507_`` 540 um south, which
drives 186.2 fF to the ``tap_code[17]`` flip-flop 610 um east, 1.80 and 2.61 ns of delay at slews
of 2.30 and 2.05 ns. Two causes stand behind the miss:

- The ECO repairs slew and hold but not setup (a run that repaired setup in run r05 left router
  violations, the reason written in the ECO script).
- The ECO times on its own extraction, read for both corners. The kit's extraction rules are
  nominal, and sign-off takes the slow corner's capacitance 12% higher and the fast corner's 12%
  lower (its note on the ``corners`` item), so the ECO sees these wires faster than sign-off does.

The trials start from run r11's route-stage database (``5_route_base.odb``, the same as the
release run r12's), each in a clone of its own with a copy of r11's build. Each ran the ECO, the
finishing stage and the GDS at 4 threads, then ``signoff run`` without DRC and the other
source-only items (4 jobs), and the fire-window check. These are trials, not committed flow
changes; the ECO of the release commit is that of run r11.

.. list-table::
   :header-rows: 1

   * - Trial
     - ECO change against r11's
     - ECO (flow timing)
     - Sign-off, slow corner
   * - r11 (reference)
     - -
     - before -0.800 ns; 15 cells changed, 68 nets rerouted, 0 router violations; final -0.913 ns
     - setup -1.654 ns, 51 endpoints, 17.8 ns in all; 10 slew and 4 capacitance pins
   * - a
     - ``repair_timing -setup`` after the slew repair, before the hold repair
     - before -0.800 ns, after the setup repair +0.006 ns; 22 cells changed, 86 nets rerouted, 0
       router violations; one antenna violation left after five rounds; final -0.210 ns
     - setup -0.880 ns, 33 endpoints, 8.29 ns in all; **antenna fails**: net ``_17683_`` on Metal2
       at ratio 402 against 200; 16 slew pins (worst 2.945 ns), 4 capacitance pins
   * - b
     - as a, and the extraction written once per corner, its capacitance scaled by 1.12 (slow)
       and 0.88 (fast) with OpenRCX's ``adjust_rc``, each read for its corner
     - before -1.532 ns (sign-off -1.654), after the setup repair +0.011 ns; 48 cells changed,
       193 nets rerouted, 0 router violations after two antenna rounds; final +0.413 ns (the
       finishing report's nominal wires)
     - setup **-0.190 ns, 4 endpoints, 0.304 ns in all** (same interpolator, ``slot_read[25]`` to
       ``tap_code[15]``); antenna passes; 8 slew pins (worst 2.853 ns), 4 capacitance pins
   * - c
     - as b, and ``repair_design -max_wire_length 400``
     - 2,018 long wires, 2,495 buffers in 2,029 nets, 4,640 nets rerouted: the router went from
       31,682 violations at iteration 0 to 3,027 at iteration 12 and was stopped, not converging
     - not reached

In trials a and b hold stays met (+0.048 and +0.049 ns at the fast corner), LVS passes, and power
(115.1 mW), wire length and cell area move by under 0.1%. The ``clk_adc`` port skew (0.629 and
0.631 ns against 0.6) and the fire window at slow (1.017 and 1.019 ns against 1.0) are as in r11;
the ECO does not touch them.

Why the slew pins stay
----------------------

The worst slew pins of trial b are ``_52138_/Y`` and ``_52140_/A1``: an ``sg13g2_o21ai_1`` at
1427.0, 1515.8 um drives a 525 um wire north to its one load. The ECO's ``repair_design`` finds
the violation from the extracted wires (35 slew and 7 capacitance violations in trial b) but
sizes its fixes with wire-load models (EST-0027: no estimated parasitics in a session that read
SPEF), in which such a net has almost no wire, so it leaves it. Trial c buffered every wire over
400 um instead, and the reroute of that many nets did not converge. Wires this long belong
buffered before detailed routing: the repairs at placement and global route time them with the
platform's nominal wire capacitance, at both corners.

What the trials decide
----------------------

- Trial b's ECO takes slow setup from -1.654 to -0.190 ns with a clean route and antenna check.
  It is the ECO for the next release.
- Trial a alone is not enough, and it shows an antenna left after the ECO's five rounds that the
  ECO does not stop on.
- The last 0.19 ns and the slew pins call for the repairs before routing to see the slow corner's
  wire capacitance: trial d (below) runs the whole flow with the capacitance of each corner scaled
  in the placement, tree and global-route repairs, and trial b's ECO.

Trial d
-------

Trial d runs the whole flow from an empty build at 4 threads with trial b's ECO and with the
capacitance of the slow and fast corners scaled by 1.12 and 0.88 (``set_layer_rc`` and
``set_wire_rc -corner``, from the platform's nominal values) in the hooks before the placement
repair, the tree and global route. After the tree and its repair the flow's timing read setup
-0.162 ns and hold -0.074 ns at 833 hold buffers (r11: +0.009 and +0.047 ns at 908), since the
slow corner's wires are now 12% heavier. Its later stages were lost with the build machine before
they ended; trial d was run again, whole, as run r15.
