Armyworm-BF releases
====================

Release 1.3, the fourth section, is the present release. Release 1.2 and earlier stand as they
were described.

Release 1.0
-----------

Release 1.0 is the layout that one ``make signoff`` builds from a clean checkout of the release
commit, **16a1b6f**, with the sign-off verdict of that same run. That run is run r12
(``runs/r12_release_run.rst``).

Verdict
~~~~~~~

::

    SIGNOFF OPEN armyworm (not signed off): 27 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, levels, faults

**The design is not signed off.** Every check that failed is on the open list, so the verdict is
SIGNOFF OPEN, not PASS, and ``signoff run signoff/armyworm.toml --release`` was not run, since
its bars allow nothing open. Two of the project's own checks miss as well: the fire window and
three SRAM clock leads at the slow corner.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

- A clean clone of the repository at 16a1b6f, with an empty build folder (a link to a folder of
  its own under ``/var/cache``), on the machine's installed tools.
- One command, ``make signoff``, with the thread counts that the Makefile pins: 4 threads from
  synthesis to detailed routing and 8 from the ECO on. It ran synthesis, floorplan, placement with
  scan stitching, the clock trees, global and detailed route, the ECO, the finishing stage, the
  GDS with seal ring and fill, then ``signoff run signoff/armyworm.toml`` whole (DRC and LVS
  included), the scan shift test on the final netlist, the project checks, the boundary-scan and
  BIST tests through the TAP on the final netlist, and ``make handoff``.
- Started 04:52, ended 07:43 (UTC, 2026-12-26).

The release commit pins the stage thread counts to those of run r11, and run r12 repeated run
r11's layout: the database checksums through the tree, the logs of global route, every iteration
of the detailed router and the ECO's figures are the same. The committed sign-off figures
(``runs/signoff.csv``) and chain definitions (``views/armyworm_chains.txt``) were recorded on run
r11's layout, and the run's ``record`` and ``rebuilt`` items compare against them.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on the extracted layout, every mode:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Hold WNS
   * - slow (1.08 V, 125 C)
     - -1.654 ns, 51 of 12,424 endpoints (``u_lane[0]`` interpolator)
     - +0.145 ns
   * - typical (1.20 V, 25 C)
     - +1.142 ns
     - +0.080 ns
   * - fast (1.32 V, -40 C)
     - +0.980 ns
     - +0.047 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - DRC (kit deck, filled GDS), LVS, antenna
     - pass, pass, pass
   * - router violations
     - 0
   * - bench, gate simulation of every bench run, coverage, mutants
     - pass (14 of 14 items, 16 of 16, 3 of 3, 2 of 2)
   * - throughput, trigger latency, BIST
     - 5.334 cycles per sum, 4.99 cycles, 5,124 cycles
   * - power on the workload, IR drop
     - 115.1 mW, 0.91%
   * - cells after synthesis, placed cells, cell area, utilization
     - 40,553; 53,243; 848,321 um2; 56.00% of the 2177.28 um square core
   * - die
     - 2904 x 2904 um, 8,433,216 um2
   * - scan shift on the final netlist
     - 16 of 16 chains, 338 or 339 cells
   * - boundary scan and BIST through the TAP on the final netlist
     - 11 of 11; 12 of 12 macros in 5,124 core cycles
   * - hold buffers
     - 2.35% of cell area
   * - fire window (project check)
     - slow 1.017 ns (**miss**, limit 1.0), fast 0.421 ns
   * - SRAM clock lead (project check)
     - 9 of 12 inside 0.70 to 0.80 ns (**miss**: ``u_delay[0]`` 0.605, ``u_delay[6]`` 0.810,
       ``u_law`` 0.617 ns)

Open items
~~~~~~~~~~

Every row of ``signoff/pending`` at the release commit, each still failing in run r12:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Row
     - Figure in run r12
   * - ``armyworm:slack``
     - slow corner setup -1.654 ns, 51 of 12,424 endpoints, 17.8 ns in all; no hold, recovery
       or output-hold miss in any mode or corner
   * - ``armyworm:electrical``
     - slow corner 10 pins over slew (worst 2.931 ns against 2.507), 4 over capacitance
       (``tdo`` pad 10.25 pF against 10 pF at every corner; law memory ``A_DOUT[28]`` 69.4 fF
       against 64 fF)
   * - ``armyworm:clocks``
     - ``clk_adc`` port registers 0.641 ns from the mean arrival at slow (limit 0.6, 2 of 66)
   * - ``armyworm:routing``
     - the locked ``top_layer`` limit counts 74 pad nets on TopMetal2; the limit misstates the
       requirement for a chip with its own pad ring, and the project's floorplan check finds no
       routed signal above Metal5
   * - ``firing_window``
     - project check: slow 1.017 ns against 1.0 ns
   * - ``sram_clock_lead``
     - project check: 3 of 12 SRAMs outside 0.70 to 0.80 ns at slow

Deliverables
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Deliverable
     - Where
   * - RTL, constraints of the five modes, flow, checks
     - this repository at 16a1b6f
   * - GDS with seal ring and fill, LEF abstract, Verilog netlists with and without supply pins,
       Liberty of the functional mode at three corners, SPEF at three corners, SDC of each mode
     - built by ``make signoff`` (``make handoff``) into ``build/handoff/``; not committed
   * - boundary-scan description
     - ``views/armyworm.bsd``, generated by ``scripts/gen_bsdl.py``, checked on the final
       netlist by ``tests/bscan/run.py``
   * - scan chain definitions
     - ``views/armyworm_chains.txt``, generated by ``scripts/chain_defs.tcl``; sign-off's
       ``rebuilt`` found it equal to the one built in this run
   * - integration notes, design plan, interface, design review
     - ``doc/``
   * - run records
     - ``runs/``, this run in ``runs/r12_release_run.rst``

What is not in this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off: the verdict is OPEN, not PASS.
- The ECO of run r13 (trial b), which takes slow setup to -0.190 ns on the same routed database,
  is not in this release; it was tried after the release commit.
- Nor are the changes that came after it and are carried by later commits (runs r14 to r23): the
  ADC's falling-edge capture branch, the fire pads' select and pad buffers, the ECO's setup
  margin, higher SRAM taps, second and third rounds, and the clock-tree lists in name order. The README gives their figures; no release run has
  been made of them.
- The Liberty models are of the functional mode only.

Release 1.1
-----------

Release 1.1 is the layout of run r27 (``runs/r27_release_1_1.rst``), one ``make signoff`` from a
clean clone with an empty build folder, with that run's sign-off verdict. The release commit is
the commit that carries this section; its flow, constraints and checks are those of commit
4c3d351, and the commits after 4c3d351 change only records and documents.

Verdict
~~~~~~~

::

    SIGNOFF OPEN armyworm (not signed off): 29 passed; open: routing, electrical;
    not applicable: frozen, levels, faults

**The design is not signed off.** The two open items are the ``tool:`` rows below, each with a
project check that passes in its place; nothing else is open or failed. ``signoff run
signoff/armyworm.toml --release`` was not run, since its bars fail any open item.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

- A clean clone of the repository at d469ba9, with an empty build folder (a link to a folder of
  its own under ``/var/cache``), on the machine's installed tools, 4 threads at every stage.
- One command, ``make signoff``: synthesis, floorplan, placement with scan stitching, the clock
  trees, global and detailed route, four ECO rounds with the port-budget and link checks, the
  finishing stage, the GDS with seal ring and fill, ``signoff run signoff/armyworm.toml`` whole
  (DRC and LVS included), the scan shift test on the final netlist, the project checks, the
  boundary-scan and BIST tests through the TAP on the final netlist, and ``make handoff``.
- Started 02:25, ended 05:24 (UTC, 2026-12-27), without an error.
- While the route stage ran, the clone's checkout was moved on to 2a423b4 (the ECO's port-budget
  step) and 4c3d351 (``signoff/pending``). No makefile and no input of the stages up to the route
  stage differs between d469ba9 and 4c3d351, and the ECO stage and sign-off started after the move,
  so every file that a stage read was 4c3d351's.

The run compared its figures with ``runs/signoff.csv`` as committed then (run r23's): ``record``
passed, 21 of 21 within 2%. A second sign-off run of r27's layout with ``--record`` then wrote
r27's figures to ``runs/signoff.csv``, which the release commit carries. The chain definitions (``views/armyworm_chains.txt``) were generated
from r26's layout without lockup positions, and ``rebuilt`` found them equal to r27's.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on the extracted layout, every mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow
     - Typical
     - Fast
   * - setup WNS
     - +0.212 ns
     - +0.778 ns
     - +0.780 ns
   * - hold WNS
     - +0.131 ns
     - +0.085 ns
     - +0.050 ns
   * - output link (func): setup, hold
     - +0.825, +0.935 ns
     - +0.778, +2.373 ns
     - +0.780, +3.233 ns
   * - ``clk_core`` port budget (0.5 ns)
     - 0.267 ns
     - 0.213 ns
     - 0.178 ns

Cell area 854,020 um2 (56.12% of the core), 32,228 logic cells, power 115.1 mW on the workload, IR
drop 0.90% on VDD and 0.72% on VSS, 0 DRC markers, LVS and antenna pass. No slew pin is over its
limit, and no capacitance pin but ``tdo``. The five pins that missed in runs r23 and r24 pass
(run record). The project checks pass: scan shift 16 of 16 chains, reset, floorplan, chain lengths
(0.30%), TopMetal2 spacing, hold buffers 1.92%, fire window 0.727 / 0.302 ns, SRAM clock leads
12 of 12 inside (0.734 to 0.800 ns), ``tdo`` load; boundary scan 11 of 11 and BIST 12 of 12 macros
in 5,124 core cycles on the final netlist. Every hand-off view was built.

Open items
~~~~~~~~~~

Every row of ``signoff/pending`` at the release commit:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Row
     - Figure in run r27 and cause
   * - ``armyworm:electrical:capacitance/*``
     - ``tool:`` row. ``tdo`` reads 10.25 pF at slow (10.24 pF at typical and fast) against the
       pad's 10 pF tables, because the timer adds the three-state pad's own 0.2505 pF pin
       capacitance to the specification's 10 pF board load. ``make check-tdo-load`` stands in
       and passes. No other capacitance pin is over its limit.
   * - ``armyworm:routing``
     - ``tool:`` row. The ``top_layer`` item counts the pad ring's 74 pad nets, whose TopMetal2
       shapes are the I/O cells' and bond pads' pins. The floorplan check stands in and finds no
       routed wire above Metal5.

Both were tried again with sign-off 1.6d on r26's layout and read as before.

Deliverables
~~~~~~~~~~~~

As for release 1.0, from the release commit: the RTL, constraints, flow and checks; the views that
``make signoff`` builds into ``build/handoff/`` (not committed); ``views/armyworm.bsd``;
``views/armyworm_chains.txt``; ``doc/``; and ``runs/``, this run in ``runs/r27_release_1_1.rst``.

What is not in this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off: the verdict is OPEN, not PASS.
- The Liberty models are of the functional mode only.

Run r26, a clean run of commit 8272b97 and the first candidate for release 1.1, gave SIGNOFF FAIL
(output hold at ``out_d[6]``, the ``clk_core`` port budget and the chain file's lockup positions);
``runs/r24_r26_release_1_1.rst`` has its record.

Release 1.2
-----------

Release 1.2 is revision 2 of the part: ``STATUS.stale`` flags a read beyond the delay memories'
history, and IDCODE reads ``0x2A3B1001`` (version 2). Its layout is the functional ECO of run r28
(``runs/r28_release_1_2.rst``) on the release 1.1 layout, which the same run rebuilt. The release
commit is the commit that carries this section; its flow, checks and patches are those of commit
2beec1f. Commit 15ef01c then corrected the power workload's run name in the revision's sign-off
configuration, for the second run of the power and IR items, and the commits after it change only
records and documents. Release 1.1 stands as it
was described above.

Verdict
~~~~~~~

::

    SIGNOFF FAIL armyworm_eco1 (not signed off): 25 passed; failed: rtl, power, ir, slack, electrical,
    record; open: routing; not applicable: levels, faults

**The design is not signed off, and revision 2 fails sign-off.** Its open and failed items are
the rows below. ``signoff run --release`` was not run, since the verdict is not PASS.

The release 1.1 layout, rebuilt in the same run from the committed sources, gave r27's verdict
and figures to the digit (``record`` 21 of 21 against ``runs/signoff.csv``).

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

- A clean clone at commit 982ea2e with an empty build folder, 4 threads at every stage; one
  ``make signoff``, started 11:58 (UTC, 2026-12-27). The base flow, release 1.1's sign-off,
  project checks, TAP tests and views ran once and passed.
- The clone's checkout was moved on to the commits that completed the ECO's scripts while the
  base flow ran (9d12928 before its finishing stage), and to five changes of the ECO's routing scripts
  during the revision's stream (957e8d9, 20792de, 14d8b8a, 2e08025, 2beec1f). No file that a
  release 1.1 stage read differs between them.
- The revision's stream did not run once whole. Its first detailed route, with 348 nets guided
  by their pins' box, was ended by hand after seven iterations, and ``make signoff-rev2`` was
  started again (its logic step was up to date). That route ended with 97 router violations,
  all on one box-guided net over an SRAM, and the antenna step stopped on them. The physical
  half was then resumed by hand at a new step (clear) after the route, with
  ``flow/eco1/place_route_finish.sh ... clear``: twice it stopped (the incremental route gave the
  marker net no guide, then the clear step read a router report that the antenna step had
  overwritten), and the route step's first marker, read from its report before it was
  overwritten, was written back to ``eco1_route_drc.rpt`` by hand. The third resume cleared the
  net in one round and ran to the end; the revision's sign-off, checks, TAP tests and views then
  ran by ``make`` (targets of ``make signoff-rev2``). Each of these is in the run record.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off of the ECO layout, every mode, and the ECO's own figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision 2
     - Release 1.1 (r27, and r28's rebuild)
   * - setup WNS slow, typical, fast
     - -12.004 ns, -2.994 ns, +0.779 ns
     - +0.212, +0.778, +0.780 ns
   * - hold WNS slow, typical, fast
     - +0.130 ns, +0.083 ns, +0.049 ns
     - +0.131, +0.085, +0.050 ns
   * - frozen: placement, ports, pins, pin order, outline, clock tree
     - pass (7 of 7 items)
     -
   * - cells added, removed, resized, moved
     - 1,398, 9, 0, 0
     - bounds 1,691, 147, -, 0
   * - nets rerouted
     - 2,786
     -
   * - cell area, utilization
     - 872,648 um2, 56.51%
     - 854,020 um2, 56.12%
   * - power, IR drop
     - 115.89 mW, 0.91% (second run, ``--only power,ir``)
     - 115.08 mW, 0.90%
   * - IDCODE on the final netlist
     - ``0x2A3B1001``, boundary scan 11 of 11
     - ``0x1A3B1001``, 11 of 11

DRC, LVS, antenna, the bench (11 runs) on the RTL and in gate simulation, coverage, mutants
(no survivor in the new logic), equiv, crossings, clocks and every goal pass. The scan shift
passed on all 16 chains (338 to 344 cells), and BIST on all 12 macros in 5,124 cycles. Of the
project checks, all pass but the SRAM clock leads (two outside the window, below).

Open items
~~~~~~~~~~

Every row of ``signoff/pending`` at the release commit:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Row
     - Figure in run r28 and cause
   * - ``armyworm_eco1:electrical:capacitance/*`` and ``armyworm_eco1:routing``
     - ``tool:`` rows, as for release 1.1 (``tdo`` at 10.25 pF; the pad ring's TopMetal2 pins), with
       the same project checks standing in; both pass on the ECO layout.
   * - ``armyworm_eco1:slack``
     - setup -12.004 ns at slow (33 endpoints), -2.994 ns at typical: new nets detoured by the
       ECO's incremental global route, which the placement-estimate repair did not see.
   * - ``armyworm_eco1:electrical:slew/*``, ``armyworm_eco1:electrical:fanout/*``
     - 63 slew pins at slow (worst 6.032 ns) on the same nets; 71 fanout pins (worst 26 against
       8), new loads joined unbuffered to start nets near their drivers.
   * - ``armyworm_eco1:rtl``
     - 608 registers and 233 macro inputs called different, with 196 registers of the RTL and 32
       of the netlist unpaired; ``equiv`` passes; cause not traced.
   * - ``armyworm_eco1:power``, ``armyworm_eco1:ir``
     - stopped on the workload's run name; passed on a second run with the name corrected.
   * - ``armyworm_eco1:record``
     - no row for the revision in ``runs/signoff.csv`` yet.
   * - ``rev2_sram_clock_lead`` (project check)
     - ``u_law`` 0.816 ns and ``u_out_fifo`` 0.805 ns against 0.7 to 0.8 ns at slow.

The two rows of release 1.1 stand as they were.

Since the release, the ``armyworm_eco1:rtl`` row is a ``tool:`` row. The item fails on the
patched RTL against its own plain synthesis, with no ECO involved, and ``make check-rtl-rev2``
stands in for it. That check passes on run r28's final netlist: 5,636 registers compared and
equal. Runs r29, r30 and r31 made the ECO again with changed scripts and were stopped in their
detailed routes, so no later layout of revision 2 exists (``runs/r29_release_1_2.rst``,
``runs/r30_r31_release_1_2.rst``).

Release 1.2's RTL has five defects that the present sources mend (a tagged word inside a
readback, a LAW_SEQ change undone during a shot, a BIST run started again by ``rst_n``, memory
inputs that the reset moves between clock edges, and a host write that waits out a law load).
The mends are not in this release's layout.

Deliverables
~~~~~~~~~~~~

From the release commit: ``eco/`` (the patches and the copy script), ``flow/eco1/`` (the ECO),
``signoff/armyworm_eco1.toml``, ``views/armyworm_rev2.bsd`` and ``views/armyworm_rev2_chains.txt``,
the documents, and the views that ``make handoff`` builds into ``build/handoff/`` named
``armyworm_rev2*`` (not committed), beside release 1.1's.

What is not in this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off: the verdict is not PASS.
- The revision's stream of ``make signoff`` did not run once whole (above).
- The reset check's RTL part, and the chip bench at ``TAPS`` 4 to 6, were not run on revision 2.

Release 1.3
-----------

Release 1.3 is revision 2 of the part with six defects of release 1.2's RTL mended (commits
d4fe9d8 and 542938a): a readback stays whole in the output stream, the shot sample word follows
the shot word, no output sample passes a pending overflow word, every change of LAW_SEQ restarts
the sequence, MBIST starts only on an update of the instruction, and the law and zone memories'
inputs move only at clock edges, with a host access waiting at most one cycle behind the engine.
Its layout is run r34 (``runs/r34_output_fifo_run.rst``), a full run of these sources from
synthesis, and not an ECO. The release commit is the commit that carries this section. Its flow is
that of commit 542938a, and the commits after it change the bench, checks, records and
documents only. The die, pads and macro placement are release 1.1's.

Verdict
~~~~~~~

::

    SIGNOFF OPEN armyworm (not signed off): 27 passed; open: rtl, routing, electrical;
    not applicable: frozen, levels, faults, record

**The design is not signed off.** The three open items are the ``tool:`` rows below, each with a
project check that passes in its place. Nothing else is open or failed. ``signoff run
signoff/armyworm.toml --release`` was not run, since its bars fail any open item.

How the release was made
~~~~~~~~~~~~~~~~~~~~~~~~

- A clean clone of the repository at 542938a, with an empty build folder, on the machine's
  installed tools, 8 threads at every stage: ``make gds NUM_CORES=8 ROUTE_CORES=8``, from 15:19 to
  17:37 UTC on 2026-12-29, without an error.
- ``make handoff-chains`` on that layout, whose chain file was committed (3f6048d). The clone was
  then moved on to 3f6048d, and ``make signoff NUM_CORES=8 ROUTE_CORES=8 SIGNOFF_ARGS=--record``
  ran from 17:50 to 19:01 UTC without an error. Every flow stage found its inputs unchanged, and
  the target ran the whole sign-off run, the scan shift test, the project checks, ``check-rtl``,
  the boundary-scan and BIST tests through the TAP on the final netlist and ``make handoff``.
- ``--record`` wrote the run's figures to ``runs/signoff.csv``, which the release commit carries.

Figures of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off on the extracted layout, every mode:

.. list-table::
   :header-rows: 1

   * - Figure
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

Cell area 875,936 um2 (56.58% of the core), 32,992 logic cells, power 122.4 mW on the workload,
IR drop 1.01% on VDD and 0.79% on VSS, 0 DRC markers, LVS and antenna pass. No slew pin is over its limit, and no
capacitance pin but ``tdo``. The project checks pass: scan shift 16 of 16 chains, reset,
floorplan, chain lengths (0.29%), TopMetal2 spacing, hold buffers 1.67%, fire window 0.689 / 0.296
ns, SRAM clock leads 12 of 12 inside (0.748 to 0.789 ns), ``tdo`` load, and ``check-rtl`` (5,639
of 5,639 registers equal). Boundary scan passes 11 of 11 checks and BIST 12 of 12 macros in 5,124
core cycles on the final netlist. Every hand-off view was built.

Open items
~~~~~~~~~~

Every row of ``signoff/pending`` at the release commit:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Row
     - Figure in run r34 and cause
   * - ``armyworm:electrical:capacitance/*``
     - ``tool:`` row. ``tdo`` reads 10.25 pF at slow (10.24 pF at typical and fast) against the
       pad's 10 pF tables, because the timer adds the three-state pad's own 0.2505 pF pin
       capacitance to the specification's 10 pF board load. ``make check-tdo-load`` stands in
       and passes.
   * - ``armyworm:routing``
     - ``tool:`` row. The ``top_layer`` item counts the pad ring's 74 pad nets, whose TopMetal2
       shapes are the I/O cells' and bond pads' pins. The floorplan check stands in and finds no
       routed wire above Metal5.
   * - ``armyworm:rtl``
     - ``tool:`` row. The item calls 648 of 5,670 registers and 233 of 3,660 macro inputs
       different on the revision 2 RTL against the flow's own synthesis of it. ``make check-rtl``
       stands in and proves 5,639 of 5,639 registers equal.

Deliverables
~~~~~~~~~~~~

From the release commit: the RTL, constraints, flow and checks; the views that ``make signoff``
builds into ``build/handoff/`` (not committed), named ``armyworm*`` as in release 1.1;
``views/armyworm.bsd``; ``views/armyworm_chains.txt`` (run r34's chains); ``doc/``; and
``runs/``.

What is not in this release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Sign-off: the verdict is OPEN, not PASS.
- The Liberty models are of the functional mode only.
- The layout was built once. Its repetition at the pinned thread counts rests on run r33, whose
  route stage gave the same database at 4 and 8 threads.
