Run r34: the output FIFO mend, a full run
=========================================

Run r34 builds the present sources from synthesis to the GDS and signs off the result. The RTL
is revision 2 with the five mends of commit d4fe9d8 and the output FIFO mend of commit 542938a,
which keeps the shot word and the shot sample word together and counts in the overflow word the
samples that come while it waits for a readback's fourth data word. The run replaces run r33's
layout, which holds the RTL before that mend.

It ran in a clean clone of commit 542938a with an empty build folder, at 8 threads for every
stage (``make gds NUM_CORES=8 ROUTE_CORES=8``), from 15:19 to 17:37 UTC on 2026-12-29. Run r33
gave byte-identical databases through the route stage at 4 and 8 threads. No stage was run
twice, and no script changed during the run.

Flow
----

.. code-block:: text

    cts     WNS   0.039  TNS     0.000  hold WNS   0.050  cell area  826263 um2  hold buffers 666 (10876 um2, 1.32%)  12 min
    route   WNS   0.010  TNS     0.000  hold WNS   0.050  overflow   0  DRC    0  cell area  847341 um2  hold buffers 812 (13260 um2, 1.56%)  69 min

The ECO stage met every judged figure in three rounds (31 minutes), each judged on its own
extraction:

.. code-block:: text

    round   setup slow   hold slow   hold fast   slew/cap/fanout   SRAMs outside
    1       -0.993       0.117       0.001       6                 4
    2        0.109       0.120       0.045       0                 1
    3        0.222       0.120       0.046       0                 0

    eco: slow corner, clk_core port registers at most -0.267 ns ... against 0.500 ns
    eco: fast corner, clk_core port registers at most +0.126 ns ... against 0.500 ns
    out link slow setup: worst slack 0.255 ns at out_d[0] over 9 pins, 5_route_eco_slow.spef
    out link slow hold: worst slack 0.233 ns at out_valid over 9 pins, 5_route_eco_slow.spef

Each row is the extraction of that round's result. After round 1, three antenna diodes on one
net read 2.73 ns of slew against 2.507 ns, and a fanout buffer drove 0.414 pF against 0.300 pF.
Round 3 left every SRAM clock lead between 0.736 and 0.779 ns at slow.

.. code-block:: text

    finish  WNS   0.666  TNS     0.000  hold WNS  -0.028  cell area  850288 um2  hold buffers 894 (14599 um2, 1.72%)
            SRAM lead slow 0.724 to 0.779 ns, fast 0.264 to 0.343 ns; fire-pad spread up to 0.073 ns;
            out link setup 0.435/0.509 ns, hold 0.422/2.891 ns (slow/fast)
    seal_fill: TopMetal2 global  36.9% (limits 25 to 70%) ok (818 s)

The finish stage's hold figure comes from the stock final report, which loads both corners in
one session. The ECO's judge, one corner to a session, read +0.046 ns at fast on the same
cells, and sign-off's hold is below.

``make handoff-chains`` wrote 16 chains, 5,480 scan cells and 13 lockup latches, committed as
``views/armyworm_chains.txt`` (commit 3f6048d).

Sign-off
--------

``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record`` ran in the same clone, moved on
to commit 3f6048d (the bench's new parts, the FIFO wait check, the interface guide and this
layout's chain file), from 17:50 to 19:01 UTC. No input of a flow stage differs between 542938a
and 3f6048d, and every stage reported its inputs unchanged. The whole target ended without an
error:

.. code-block:: text

    SIGNOFF OPEN armyworm (not signed off): 27 passed; open: rtl, routing, electrical;
    not applicable: frozen, levels, faults, record

The three open items are the ``tool:`` rows of ``signoff/pending``, with the same figures as on
run r33's layout: ``tdo`` at 10.25 pF against 10 pF (15 capacitance items), the 74 pad nets on
TopMetal2, and 648 of 5,670 registers and 233 of 3,660 macro inputs that the ``rtl`` item calls
different. ``record`` wrote the run's figures to ``runs/signoff.csv`` instead of comparing them.

.. list-table::
   :header-rows: 1

   * - Every mode
     - Slow
     - Typical
     - Fast
   * - setup WNS
     - +0.222 ns
     - +0.436 ns
     - +0.575 ns
   * - hold WNS
     - +0.120 ns
     - +0.069 ns
     - +0.017 ns
   * - output link (func): setup, hold
     - +0.256, +0.233 ns
     - +0.436, +1.956 ns
     - +0.575, +2.217 ns
   * - ``clk_core`` port budget (0.5 ns)
     - 0.270 ns
     - 0.148 ns
     - 0.131 ns

The fast corner's worst hold, +0.017 ns, is in the shift and capture modes; in the functional
mode it is +0.048 ns. DRC passed with no marker (3,552 s), and LVS, antenna, crossings,
equivalence, the bench (18 of 18 items), gate simulation (24 of 24), coverage (100% of lines and
branches) and mutants (one control survivor, the known one) passed. Cell area 875,936 um2, 56.58%
of the core (51.91% placed), 32,992 logic cells, 41,531 after synthesis. Power 122.38 mW on the
workload, static IR drop 1.01% on VDD (12.1 mV) and 0.79% on VSS.

The project checks passed: scan shift 16 of 16 chains, reset on the RTL and the final netlist,
floorplan, hold buffers 1.67%, fire window 0.689 ns at slow and 0.296 ns at fast, every SRAM clock
lead 0.748 to 0.789 ns at slow, TopMetal2 spacing, ``tdo`` load 10.0 pF against 10.0 pF at every
corner. ``check-rtl`` proved 5,639 of 5,639 registers equal. On the final netlist the boundary
scan test passed 11 of 11 checks and the BIST test 12 of 12 macros in 5,124 core cycles. Every
hand-off view was built.

What was not run
----------------

The layout was built once, at 8 threads. That the ECO rounds repeat exactly at 8 threads, and
that the route stage repeats at 4, rests on run r33, not on a second run of this layout.
``signoff run --release`` was not run, since the verdict is not PASS.
