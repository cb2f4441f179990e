Run r32: revision 2 from its own sources, a full run
====================================================

Revision 2's RTL, bench and BSDL patches were applied to the sources (commit fe73787), so that
``make`` builds revision 2 from synthesis on instead of as an ECO on the release 1.1 database.
Run r32 is two passes of ``make gds NUM_CORES=4 ROUTE_CORES=4`` in a clean clone with an empty
build folder, followed by sign-off and the project checks on the second pass's layout. It is a
trial of that path: its RTL is revision 2 before the mends of commit d4fe9d8, so its layout is
not the present design.

First pass, commit fe73787 (started 20:10 UTC, 2026-12-28)
-----------------------------------------------------------

Every stage ran as in release 1.1 up to the ECO, with figures close to run r27's:

.. code-block:: text

    cts     WNS  -0.015  TNS    -0.015  hold WNS   0.051  cell area  815634 um2  hold buffers 675 (1.35%)  12 min
    route   WNS  -0.009  TNS    -0.009  hold WNS   0.046  overflow 0  DRC 0  cell area  836894 um2  49 min

The ECO stage stopped with an error after its fifth round. Setup and hold were met from the
fourth round on (slow setup +0.155 ns, fast hold +0.051 ns), but one miss stayed in every round:

.. code-block:: text

    [WARNING FLW-0225] clknet_3_0_0_clk_p2c keeps 9 loads after the split
    eco: before round 5, fanout miss at clkbuf_3_0_0_clk_p2c/X: 9 against 8

The level-3 tree buffer held eight clock-gate taps and the buffer of its other sinks. The split
of the tree stage keeps branch taps on their net and only warned, and the ECO rounds do not
repair fanout. Commit 3cd927c moves the load nearest to a sibling tree buffer with room onto it,
or else hangs a twin of the driver on its own input, so every load keeps its depth in the tree.
On the first pass's tree database it moved ``clkbuf_gate_17_tap`` to ``clknet_3_1_0_clk_p2c``
(8 and 7 loads).

Second pass, commit 3cd927c (started 22:26)
-------------------------------------------

Synthesis, floorplan and placement reported their inputs unchanged, and the run restarted at the
tree stage:

.. code-block:: text

    clocks: clock nets  0 drivers above fanout 8 (largest 8)
    cts     WNS  -0.010  TNS    -0.010  hold WNS   0.050  cell area  815640 um2  hold buffers 674 (1.35%)  11 min
    route   WNS   0.003  TNS     0.000  hold WNS   0.046  overflow 0  DRC 0  cell area  837233 um2  45 min
    eco: before round 1, slow corner: setup -1.118 ns, hold -0.103 ns
    eco: before round 2, slow corner: setup 0.194 ns, hold 0.110 ns
    [eco] round 2 leaves no setup, hold, slew, capacitance, fanout or SRAM clock lead miss on its extraction
    eco: slow corner, clk_core port registers at most +0.292 ns ... against 0.500 ns
    out link slow setup: worst slack 1.014 ns at out_d[0] over 9 pins, 6_final.spef
    out link slow hold: worst slack 0.538 ns at out_d[7] over 9 pins, 6_final.spef
    finish  WNS   0.425  TNS     0.000  hold WNS   0.049  cell area  840207 um2  hold buffers 880 (1.71%)
            SRAM lead slow 0.703 to 0.767 ns, fast 0.265 to 0.331 ns

The GDS step ended at 00:19 (11 min). The second pass took 1 h 53 min.

Sign-off of the second pass
---------------------------

``signoff run signoff/armyworm.toml`` on the second pass's layout (started 00:31, 46 min, the
clone at commit 3cd927c):

.. code-block:: text

    SIGNOFF FAIL armyworm (not signed off): 26 passed; failed: rtl, rebuilt, record; open: routing, electrical;
    not applicable: frozen, levels, faults
    figures: ... synth_cells=41415 cell_area_um2=8.6544e+05 power_mw=116.29 setup_slack_ns=0.15874 hold_slack_ns=0.053365

Setup and hold are met in every mode and corner (+0.159 ns setup, +0.053 ns hold, the worst
over all), and DRC, LVS, antenna, IR drop, crossings, equivalence, the bench (18 of 18) and the
gate simulation (22 of 22) pass. The open items are the two ``tool:`` rows of release 1.1, the
same figures (``tdo`` at 10.25 pF, 74 pad nets on TopMetal2). The failures:

- ``rtl``: 613 of 5,667 registers and 233 of 3,660 macro inputs called different, 196 RTL and 32
  netlist registers unpaired, as on the revision 2 ECO's netlists. ``make check-rtl`` passed on
  the same final netlist (5,636 registers compared and equal, its bad input caught on all 16
  trackers). The item is now a ``tool:`` row.
- ``rebuilt``: the chain file had not been built when the item ran, and the committed one is
  release 1.1's; the built one has chains of 342 and 343 cells.
- ``record``: ``runs/signoff.csv`` holds release 1.1's figures, 41,415 synthesized cells against
  40,553 and three bench figures with no row; a run of the present RTL is to record its own.

The project checks on the same layout passed: scan shift on all 16 chains (342 or 343 cells),
the floorplan, hold-buffer, clock-tree (SRAM leads inside the window), TopMetal2 spacing, reset
and ``tdo`` load checks, and ``check-rtl``. The fire window passed at 0.751 ns at slow on
sign-off's extraction and 0.311 ns at fast. A first run of it, started beside the sign-off
before that extraction existed, read 1.043 ns on its own nominal extraction; ``make signoff``
runs the checks after the sign-off, so it reads sign-off's.

What was not run
----------------

The second pass's layout is not a release: its RTL misses the mends of commit d4fe9d8, and its
scan chains differ from the committed chain file. The final-netlist TAP tests, the hand-off views
and ``make checks-fail-demo`` were not run on it. No layout of the present RTL was made.
