Run r27: the forwarded clock and the link branch on strong drivers, release 1.1
==============================================================================

Every run here used 4 threads.

- **r27 a**, a trial of commit 9b130fd (the new tree-stage steps without the fourth delay cell)
  from r26's placement, in r26's clone, through the route stage and into the first ECO round,
  which was stopped there.
- **r27**, ``make signoff`` whole from a clean clone with an empty build folder, the release run.
  It was started at commit d469ba9. While its route stage ran, its checkout was moved on to
  2a423b4 (``flow/eco.tcl``, ``flow/eco_rounds.sh`` and a document) and 4c3d351
  (``signoff/pending``). No makefile and no input of the stages up to the route stage differs
  between these commits, and the ECO stage and sign-off started after the move, so every file that
  a stage read was 4c3d351's.

The tool rows again, with sign-off 1.6d
----------------------------------------

``signoff run --only electrical,routing`` on r26's layout with the installed sign-off 1.6d (303 s)
gave the two ``tool:`` items as before:

.. code-block:: text

    OPEN  routing      5 of 6 items passed, 303 s
            fail top_layer: 74 nets above Metal5: adc_clk on TopMetal2 at 363.000 2799.000 um, adc_d[0] on TopMetal2 at 105.000 367.000 um, ...
    OPEN  electrical   31 of 46 items passed, 303 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_pad_tdo/pad 1.025e+04 fF (at most 1e+04)

Both rows stay in ``signoff/pending``.

The causes of r26's two timing misses
-------------------------------------

r24 and r26 have the same floorplan, and in both the placer put ``u_out_clk_delay_2`` beside the
root of ``out_clk``'s tree, some 920 um from ``u_out_clk_delay_1`` (751.2, 635.0 um against
1669.4, 635.0 um in r26). So one ``sg13g2_dlygate4sd3_1`` drove that wire, which routed to
77.9 fF in r24 and 201.4 fF in r26 (nominal extraction, route stage), and the forwarded clock
reached its pad 0.86 ns later.

The link's falling-edge branch taps the tree through a buffer beside the tap and drives some
840 um to the link registers (tap buffer at 1028.2, 1118.9 um, branch driver at 672.0, 635.0 um).
The trim ladder sizes that tap buffer. r24 settled on a ``sg13g2_buf_8`` on ``clknet_2_0_0``;
r26 on a ``sg13g2_buf_2`` on ``clknet_1_0_1``, levelled to -0.085 ns from the other port registers
on the placement estimate, which took 0.708 ns on the extracted 298 fF at slow. At sign-off's
measure (each register's active-edge latency midway between early and late, against the mean of
all 4,837 ``clk_core`` registers) the ``fall_bits`` registers then sat at 3.389 ns against a mean
of 2.753 ns, the 0.632 ns that sign-off read.

The changes
-----------

- 9b130fd: the tree stage keeps the three delay cells beside the ``out_clk`` OR gate and puts
  ``out_clk_drive`` (``sg13g2_buf_8``) on the long wire; the link branch gets a
  ``sg13g2_buf_16`` beside its tap buffer that moves with the tap; the ECO stage times the link
  per corner on the last round's scaled extraction and stops on a negative slack; the chain file
  lists lockup latches without positions.
- d469ba9: a fourth delay cell (``out_clk_trim``) ahead of ``out_clk_drive``. Trial r27 a's tree
  stage, without it, left the link +0.257 / +1.972 ns of setup and hold at slow and +0.304 /
  +3.618 ns at fast on the placement estimate.
- 2a423b4: the ECO stage judges the ``clk_core`` port budget at each corner in a session of its
  own, with sign-off's measure, and stops on a miss. The two-corner figure that the ECO first
  used (late latency against the port registers' own mean) read 0.484 ns on r26's last round.
- 4c3d351: the two rows of r26's misses leave ``signoff/pending``.

The new checks on a bad input
-----------------------------

Both new ECO checks were run on r26's last ECO round (``5_route_eco4``), whose layout missed both:

.. code-block:: text

    out link slow hold: worst slack -0.067 ns at out_d[6] over 9 pins, 5_route_eco4_slow.spef
    out link: FAIL: out link slow hold: worst slack -0.067 ns at out_d[6] over 9 pins, 5_route_eco4_slow.spef
    eco: slow corner, clk_core port registers at most +0.635 ns (u_core.u_out_link.fall_bits[0]$_DFFE_NN0P_/CLK) from the mean latency 2.754 ns of 4837 registers, against 0.500 ns

The link check exited with status 1 and the port budget step with status 4, which stops the ECO
stage. At fast the same round read +0.154 ns (sign-off 0.171 ns) and passed.

Trial r27 a
-----------

Its route-stage layout, on the ECO's corner-scaled extraction: ``clk_core`` port registers at most
0.265 ns from the mean at slow and 0.163 ns at fast; the link +0.225 / +1.614 ns of setup and hold
at slow, +0.591 / +3.561 ns at fast. The port budget had closed; the link's setup was thin, as the
tree stage had shown, which the fourth delay cell of d469ba9 addresses.

Run r27: the release run
------------------------

``make signoff`` took 2 h 59 min and ended without an error. Stage figures (``build/backend``
summaries):

.. code-block:: text

    cts     WNS   0.019  TNS     0.000  hold WNS   0.049  cell area  802632 um2  hold buffers 746 (1.52%)  10 min
            out link setup 0.817/0.538 ns, hold 1.387/3.365 ns (slow/fast, placement estimate)
    route   WNS  -0.021  TNS    -0.025  hold WNS   0.047  overflow 0  DRC 0  cell area  825020 um2  49 min
    finish  WNS   0.427  TNS     0.000  hold WNS   0.044  cell area  828301 um2  hold buffers 1005 (1.98%)

The ECO stage (47 min) needed four rounds, judged on their own extractions:

.. code-block:: text

    eco: before round 1, slow corner: setup -1.155 ns, hold -0.171 ns; fast: hold -0.027 ns; 6 slew, capacitance and fanout misses; 12 SRAMs outside the clock lead window
    round 1: slow setup  0.081 ns, hold 0.106 ns; fast hold 0.006 ns; 1 SRAM outside
    round 2: slow setup -0.679 ns, hold 0.125 ns; fast hold 0.052 ns; 1 SRAM outside
    round 3: slow setup -0.036 ns, hold 0.131 ns; fast hold 0.051 ns; 0 SRAMs outside
    round 4: slow setup  0.212 ns, hold 0.131 ns; fast hold 0.051 ns; 0 misses
    eco: slow corner, clk_core port registers at most +0.270 ns (u_core.u_out_link.rise_bits[8]$_DFFE_PN0P_/CLK) from the mean latency 2.747 ns of 4837 registers, against 0.500 ns
    eco: fast corner, clk_core port registers at most +0.169 ns (...rise_bits[8]...) from the mean latency 1.196 ns of 4837 registers, against 0.500 ns
    out link slow setup: worst slack 0.825 ns at out_d[0] over 9 pins, 5_route_eco_slow.spef
    out link slow hold: worst slack 0.935 ns at out_d[6] over 9 pins, 5_route_eco_slow.spef
    out link fast setup: worst slack 0.822 ns at out_d[0] over 9 pins, 5_route_eco_fast.spef
    out link fast hold: worst slack 3.274 ns at out_d[6] over 9 pins, 5_route_eco_fast.spef

In the final layout the chain sits in one row beside its OR gate (733.0 to 752.6 um at 635.0 um),
and ``out_clk_drive`` drives the long wire to the tree (205 fF on the final nominal extraction).
The link branch's trim ladder settled on a ``sg13g2_buf_2`` tap buffer again, now driving only the
``sg13g2_buf_16`` beside it, which takes the 253 fF wire.

Sign-off of r27:

.. code-block:: text

    SIGNOFF OPEN armyworm (not signed off): 29 passed; open: routing, electrical; not applicable: frozen, levels, faults

The two open items are the ``tool:`` rows, and nothing else is open or failed. ``slack``,
``clocks`` and ``rebuilt`` pass: the chain file built from r27's layout equals the committed one,
which was generated from r26's layout without lockup positions. ``record`` passed 21 of 21 figures
within 2% of ``runs/signoff.csv`` (r23's figures) and ``lock`` passed.

Sign-off WNS on the extracted layout, every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
   * - slow
     - +0.212 ns
     - +0.131 ns
   * - typical
     - +0.778 ns (output link, ``out_d[0]``)
     - +0.085 ns
   * - fast
     - +0.780 ns (output link, ``out_d[0]``)
     - +0.050 ns

The output link (mode func): setup +0.825 / +0.778 / +0.780 ns and hold +0.935 / +2.373 ns /
(fast: +3.233 ns at ``out_d``) at slow, typical and fast; in r26 hold at ``out_d[6]`` was -0.067 ns
at slow. With the fourth delay cell the link is the worst setup path at typical and fast, where
r26 had +1.339 and +1.056 ns. The ``clk_core`` port budget reads 0.267, 0.213 and 0.178 ns at slow,
typical and fast (r26: 0.632 ns at slow).

Other sign-off figures: cell area 854,020 um2, utilization 56.12%, power 115.08 mW, IR drop 0.90%
(10.8 mV), wire length 3,485,529 um, 0 DRC markers, LVS pass (25 of 25), antenna pass.

The five pins that missed in r23 and r24, at the slow corner on r27's sign-off extraction
(``scripts/pin_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Pin (limit)
     - r24
     - r27
   * - delay memory 4, ``B_ADDR[6]`` (0.595 ns)
     - 0.723 ns
     - 0.131 ns, driven by the SRAM pin buffer ``wire6275`` over 25.6 fF
   * - delay memory 5, ``B_ADDR[6]`` (0.595 ns)
     - 0.627 ns
     - 0.124 ns, driven by ``wire12499`` over 23.9 fF
   * - ``_52138_/Y``, the ``sg13g2_o21ai_1`` (2.507 ns)
     - 2.621 ns
     - 0.235 ns over 10.4 fF: it drives only the ECO's buffer beside it
   * - ``_52140_/A1``, its load across the delay memories (2.507 ns)
     - 2.623 ns
     - 0.192 ns, from that buffer over 178.9 fF
   * - law memory ``A_DOUT[39]`` (64 fF)
     - 72.3 fF
     - 20.6 fF
   * - law memory ``A_DOUT[26]`` (64 fF)
     - 67.6 fF
     - 17.3 fF

Sign-off's electrical item agrees: no slew pin over its limit in any mode or corner, and no
capacitance pin but ``tdo`` (10.25 pF at slow, 10.24 pF at typical and fast).

Project checks and final-netlist tests of r27, all in ``make signoff``:

.. list-table::
   :header-rows: 1

   * - Check
     - r27
   * - scan shift on the final netlist
     - 16 of 16 chains, 338 or 339 cells
   * - reset, floorplan, chain lengths, TopMetal2 spacing
     - pass (2 of 2), pass, pass (0.30%), pass (0 markers)
   * - hold buffers
     - 1.92% of cell area (1,005 cells)
   * - fire window
     - 0.727 ns at slow (late edges alone 0.098 ns), 0.302 ns at fast
   * - SRAM clock leads
     - all 12 inside at slow, 0.734 to 0.800 ns (the window is 0.70 to 0.80 ns)
   * - clock-path slew
     - not applicable, the constraints set no clock-path limit
   * - ``tdo`` load
     - pass: no wire, 10.0 pF of board load against 10.0 pF at slow, typical and fast
   * - boundary scan and BIST through the TAP on the final netlist
     - 11 of 11; 12 of 12 macros in 5,124 core cycles
   * - hand-off views
     - every one built

Since the verdict is SIGNOFF OPEN and not PASS, ``signoff run --release`` was not run: its bars
fail any open item. Release 1.1 is this layout with this verdict (``doc/release.rst``).

The recorded figures
--------------------

``signoff run signoff/armyworm.toml --record`` was then run once more on r27's layout, in a clone
of 4c3d351 whose build folder was r27's. It gave the same verdict (``record`` not applicable, since
it writes and does not compare) and the same figures, and wrote them to ``runs/signoff.csv``, so
the next run's ``record`` compares with release 1.1 in place of r23: setup +0.212486 ns, hold
+0.049566 ns, cell area 854,020 um2, power 115.08 mW, wire length 3,485,529 um.

