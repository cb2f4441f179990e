# Armyworm-BF

Armyworm-BF is a 16+16-element pitch-catch ultrasonic beamformer chip in IHP SG13G2. It fires the 16
transmit elements of a dual-array (TRL) probe and beamforms its 16 receive channels, one focal law
per shot, at a 118 MHz core clock: ADC capture on DDR pins, delay memories, three polyphase
interpolation lanes, summation with depth gain, and a DDR output link. The host loads the laws over
a 4-bit link. The chip has about 30,000 cells, 12 SRAM macros and 90 pads, with full scan, clock
gating, March C- memory BIST and an IEEE 1149.1 port.

**The design is not signed off.** The sources are revision 2 of the part (`STATUS.stale` and
IDCODE version 2, interface guide, section Stale reads), with six defects of release 1.2's RTL
mended. A readback's four data words follow its header with only output samples between them,
and the shot sample word follows the shot word. No output sample enters the output FIFO between
a dropped word and the overflow word that counts it. Every change of LAW_SEQ restarts the
sequence. MBIST starts a run only when it becomes the current instruction (not again after
`rst_n`). The law and zone memories' inputs move only at clock edges, and a host access waits at
most one cycle behind the engine.

Run r34 (`runs/r34_output_fifo_run.rst`) is a full run of the present sources in a clean clone:
`make gds` from an empty build folder, then `make signoff`, which found every flow stage's inputs
unchanged and ran the whole sign-off, the project checks, the TAP tests on the final netlist and
the hand-off views. It gave:

    SIGNOFF OPEN armyworm (not signed off): 27 passed; open: rtl, routing, electrical;
    not applicable: frozen, levels, faults, record

The three open items are the `tool:` rows of `signoff/pending`, where the command cannot serve
this chip, each with a project check that passes in its place (Open items). Setup and hold are
met in every mode and corner (setup +0.222 ns at slow, hold +0.017 ns at fast), DRC has no marker,
LVS, the bench and the gate simulations pass, and every project check passes, every SRAM clock
lead included. `record` wrote r34's figures to `runs/signoff.csv`, so it compares against them
from now on. Release 1.3 is this layout (`doc/release.rst`).

Run r33 (`runs/r33_revision2_mended_run.rst`) laid out the RTL before the output FIFO mend. Its
sign-off failed on one Metal2 DRC marker and two SRAM clock leads outside the window, and the
layout was not released.

Release 1.2 is the revision 2 ECO layout of run r28 and release 1.1 the layout of run r27; both
stand as released (`doc/release.rst`), and the present RTL's mends are not in either. The
revision 2 ECO's scripts, patches and sign-off configuration (`eco/`, `flow/eco1/`,
`flow/eco1.mk`, `signoff/armyworm_eco1.toml`, `views/armyworm_rev2.bsd`,
`views/armyworm_rev2_chains.txt`) stay in the tree, outside the build and CI, except the netlist
reader and compare of `flow/eco1/` that `check-rtl` uses; they run at commit 2d9bb0f (`make eco1`,
`make signoff-rev2`), where the sources are release 1.1's.

Release 1.1 is the layout of run r27, one `make signoff` from a clean clone with an empty build
folder, whose flow is that of commit 4c3d351 (`runs/r27_release_1_1.rst`, `doc/release.rst`). It
gave:

    SIGNOFF OPEN armyworm (not signed off): 29 passed; open: routing, electrical;
    not applicable: frozen, levels, faults

The two open items are the `tool:` rows of
`signoff/pending`, where the command cannot serve this chip, each with a project check that
passes in its place: the `tdo` pad's capacitance, where the timer counts the pad's own pin on its
output, and the routing limit, which counts the pad ring's TopMetal2 pins. Nothing else is open
or failed: setup and hold are met at every corner (setup +0.212 ns at slow), every port budget
passes, every slew and capacitance pin but `tdo` passes, `record` passed against r23's figures,
`rebuilt` matched the committed chain file, and DRC, LVS, antenna, IR drop and the bench and gate
simulations pass. Release 1.0 (commit 16a1b6f, run r12) stands as it was described.

r27 closes r26's two misses at their cause, two long clock wires on weak drivers (design plan,
section Forwarded clock and port budget). `out_clk`'s delay chain now sits beside its OR gate with
a buffer on the long wire and a fourth delay cell, and the output link's clock branch has a
`sg13g2_buf_16` beside its tap. Output hold at `out_d[6]` went from -0.067 ns (r26) to +0.935 ns
at slow, and the `clk_core` port budget from 0.632 ns to 0.267 ns against 0.5. The ECO stage now
times the link and the port budget on its last round's corner-scaled extraction, one corner to a
session, and stops with an error on a miss. The chain file lists lockup latches without their
positions, which are in the layout.

Since release 1.0 the `clk_adc` port skew, the fire window, setup, the SRAM clock leads and the
slew and capacitance pins of the layout have closed. The ADC's falling-edge capture registers hang
on a clock branch of their own. The ECO buffers the constant selects of the fire pads' output
gates and drives each fire pad from a buffer at the core's edge. Every SRAM pin whose net reaches
over 150 um has a buffer in front of the pin, and the repairs at placement and global route keep
30% of the slew and capacitance limits in hand (design plan, section Slew and capacitance). The
ECO buffers each slew or capacitance miss of the extraction at its cause, repairs setup and hold on
an extraction scaled to each corner, and runs round after round, each judged on its own
extraction, until no setup, hold, slew, capacitance, fanout or SRAM clock lead miss is left.

![Final layout with seal ring and fill, run r34 (flow/picture.py)](runs/layout.png)

## RTL freeze and outline

RTL freeze is declared at commit 43dfcc7, the RTL of run r05. The first change after freeze,
commit bcc099a, pipelines the lane scheduler's issue decision and the trackers' position adders
(reason: run r05's setup misses) and holds the fire pads low in test mode except while shifting. It
was reviewed once against the interface and the plan (design review, rows R16 to R20).

Outline at freeze, from the placed area with scan (run r05, `scripts/checks/final_floorplan.tcl`):
a square core of 2177.28 x 2177.28 um at 51.39% utilization placed (52% targeted; 55.53% with the
tree, repair and hold buffers), and the die that the pad ring gives, 2904 x 2904 um, 8,433,216 um2.

## Targets and results

Each figure names its run. r34 is the layout of the present RTL and release 1.3, with sign-off's
figures (`runs/r34_output_fifo_run.rst`). r27 is release 1.1 (`runs/r27_release_1_1.rst`), and
r12 is release 1.0 (commit 16a1b6f).

| Target | Specification | r34, present RTL, release 1.3 | r27, release 1.1 | r12, release 1.0 |
|---|---|---|---|---|
| Core clock, slow corner | 8.474 ns | met: setup +0.222 ns, sign-off timing on the extracted layout | met: setup +0.212 ns | **miss**: -1.654 ns, 51 of 12,424 endpoints |
| Setup, typical and fast corners | no miss | +0.436 ns, +0.575 ns (both at the output link) | +0.778 ns, +0.780 ns (both at the output link) | +1.142 ns, +0.980 ns |
| Hold, every mode and corner | no miss | no miss; hold WNS +0.120 ns slow, +0.069 ns typical, +0.017 ns fast (shift and capture; +0.048 ns in func); output hold +0.233 ns at slow | no miss; hold WNS +0.131 ns slow, +0.085 ns typical, +0.050 ns fast; output hold at `out_d` +0.935 ns at slow | no miss; +0.145, +0.080, +0.047 ns |
| Throughput | at most 5.34 core cycles per sum | 5.334 (bench `capacity`) | 5.334 (bench `capacity`) | 5.334 |
| Trigger to first fire edge | at most 7 core cycles beyond the programmed delay | 4.99 (bench `trigger`) | 4.99 (bench `trigger`) | 4.99 |
| Memory BIST of all 12 macros | under 15,000 core cycles | 5,124 (RTL bench and final netlist) | 5,124 (RTL bench and final netlist) | 5,124 |
| Bench, coverage, mutants | every run passes; 90% lines and branches | pass on the RTL (18 of 18) and on the final netlist (gate simulation, 24 of 24); coverage (100% lines and branches) and mutants pass, one control survivor (see Known weaknesses) | pass on the RTL and on the final netlist (gate simulation, 16 of 16); coverage (100% lines, 99.8% branches) and mutants pass, one control survivor | pass; one control survivor |
| Cells | about 30,000 (ceiling 60,000) | 32,992 logic cells, 41,531 after synthesis, at `TAPS` = 3 | 32,228 logic cells, 40,553 after synthesis, at `TAPS` = 3 (the RTL of release 1.0) | the same |
| Utilization of the square core | 52% | 56.58% final (51.91% placed) | 56.12% final (51.64% placed) | 56.00% final (51.64% placed) |
| Scan chains | 16, lengths within 2% | 16 chains of 342 or 343 flops (0.29%), 13 lockup latches; all 16 shift on the final netlist | 16 chains of 338 or 339 flops (0.30%); all 16 shift on the final netlist | 16 chains of 338 or 339 flops; all shift |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router violations after the route stage and after each of the three ECO rounds | global route 0 overflow; 0 router violations after the route stage and after each of the four ECO rounds | the same |
| Kit DRC on the filled GDS | no marker | pass, every rule | pass, every rule | pass |
| LVS | every pin and port on its net | pass | pass | pass |
| Power on the workload; static IR drop per rail | drop at most 1.6% | 122.4 mW; 1.01% on VDD, 0.79% on VSS | 115.1 mW; 0.90% on VDD, 0.72% on VSS | 115.1 mW; 0.91% and 0.70% |
| Electrical limits | no pin over its slew or capacitance limit | no slew pin over its limit; one capacitance pin, the `tdo` pad at 10.25 pF against 10 pF (a `tool:` row; `make check-tdo-load`: pass) | no slew pin over its limit; one capacitance pin, the `tdo` pad at 10.25 pF against 10 pF, which is the timer counting the pad's own pin capacitance (`make check-tdo-load`: pass, 10.0 pF of board load and no wire at every corner) | **miss**: 10 slew, 4 capacitance pins |
| Port budgets | registers of a port within its budget of the mean clock arrival | every port passes; `clk_core` 0.270 ns against 0.5 at slow | every port passes; `clk_core` 0.267 ns against 0.5 at slow (r26: 0.632 ns) | **miss**: `clk_adc` 0.641 ns against 0.6 |
| Hold buffers | under 10% of cell area | 1.67% | 1.92% | 2.35% |
| Firing-pad window | 1.0 ns at each corner | slow 0.689 ns, fast 0.296 ns | slow 0.727 ns (late edges alone 0.098 ns), fast 0.302 ns | **miss**: slow 1.017 ns; fast 0.421 ns |
| SRAM clock lead (review R6) | 0.7 to 0.8 ns at the slow corner | all 12 inside, 0.748 to 0.789 ns | all 12 inside, 0.734 to 0.800 ns | **miss**: 9 of 12 inside |

## Using the repository

The tools come from the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, Verilator, Icarus Verilog, SymbiYosys and KLayout. The project's sign-off is the
installed `signoff` command, which the project needs and does not contain; only its verdict
SIGNOFF PASS signs the design off.

The test command, which CI runs:

    make ci

It runs the unit benches, the memory input check, the host write wait check, the output FIFO wait
check, the formal proofs
behind timing exceptions, `signoff run
signoff/armyworm.toml --only lock,design,bench,coverage,mutants`, the flow through global
placement with its floorplan, placement and scan checks, and `signoff run --early` on the placed
database.

The whole build and sign-off, from a clean checkout (2 h 59 min in run r27, release 1.1):

    make signoff

It runs synthesis, floorplan, placement with scan stitching, the clock trees, global and detailed
route, the ECO rounds, the final report, the GDS with seal ring and fill. Then it runs, one step
at a time, `signoff run signoff/armyworm.toml` whole, the scan shift test on the final netlist,
the project checks below, `check-rtl` in place of sign-off's `rtl` item (see Open items), the
final-netlist TAP tests and the hand-off views. Each flow stage saves its database and
runs again only when the content of its inputs changes. A stage repeats exactly only at a fixed
thread count and with its inputs in a fixed order (run r22 found one order that followed memory
addresses, fixed since), so the counts are pinned by stage (`flow/flow.mk`): `ROUTE_CORES` from synthesis to
detailed routing and `NUM_CORES` for the ECO and after it. The present commit pins 4 and 8. Run
r33's route stage gave byte-identical databases at 4 and 8 threads, and run r34 ran every stage at
8. Runs r16
to r27 pinned 4 and 4.

Each ECO round starts from the database and extraction of the round before it. It buffers every
slew or capacitance miss of the extraction beside the SRAM pin or the net's driver, buffers the
SRAM pins whose nets reach over 150 um, trims the SRAM clock branches, repairs setup and hold and
routes the changed nets. The stage then extracts the round's result and times it at slow and fast
(`flow/eco_rounds.sh`, `flow/eco.tcl`, lines `eco: extracted result` in the log). It runs another
round while a setup, hold, slew, capacitance, fanout or SRAM clock lead miss is left, and stops
with an error when `ECO_ROUND_LIMIT` (5) rounds leave a timing or design rule miss, or when an
antenna violation survives the repair. SRAM clock lead misses alone after the last round do not
stop it: the layout goes on, and the clock tree check reports them. `ECO_RESUME_ROUND=N` judges
round N's saved database again, for a stage stopped after that round on the same route database. Once a round leaves no such miss, the stage judges what the rounds do not repair, on
that round's slow and fast extraction and one corner to a session: the `clk_core` port budget
(`ECO_STEP=ports`, against `PORT_BUDGET_NS`, 0.5 ns) and the output link's setup and hold
(`flow/out_link_check.tcl` with `LINK_STRICT`). A miss of either stops the stage with an error.
Both were seen to fail on run r26's last ECO round, which missed both at sign-off (`runs/r27_release_1_1.rst`).

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`,
`check-rtl`, `memory-inputs` (the law and zone memory input check) and
`memory-inputs-fail-demo`, `host-wait` (a host write waits at most one cycle behind the engine's
reads of the law and zone memories, on the RTL with probes inside the chip) and `host-wait-fail-demo`,
`fifo-wait` (a trigger's shot or refused word and a read's readback enter the output FIFO within
the interface guide's figures, on the RTL with probes inside the chip) and `fifo-wait-fail-demo`, `picture`, `checks` (the project checks on the existing databases), `checks-fail-demo` (each
project check on a doctored input), `handoff`, `bscan-netlist`, `bist-netlist`, `bench`,
`bench-icarus`, `cases`, `taps6`, `unit`, `proofs`.

### Simulations of the final netlist

| Simulation | Carried by | Netlist and SRAM model |
|---|---|---|
| shift through every chain | `tests/scan_shift/run.py` (`make signoff-scan`) | final netlist written from `6_final.odb`, the kit's cell models with 0.1 ns on every flop output, the kit's SRAM models (`FUNCTIONAL`) |
| full March C- BIST through the TAP (MBIST, MBIST_STATUS), with the cycle count, and once with a stuck SRAM cell | the bench's run `bist` under sign-off's gate simulation; `tests/bist_tap/run.py` (`make bist-netlist`, `final-netlist-fail-demo`) | sign-off: Verilator, cells from Liberty; project: Icarus, as above |
| IDCODE after Test-Logic-Reset, BYPASS, SAMPLE/PRELOAD, EXTEST on every pad in the BSDL file's cell order | the bench's run `tap` under sign-off's gate simulation; `tests/bscan/run.py` (`make bscan-netlist`), which fails on a BSDL with two cells swapped | as above |

In run r34 the scan shift passed on all 16 chains, the project's two TAP tests passed on the final
netlist (boundary scan 11 of 11 checks; BIST 12 of 12 macros in 5,124 core cycles), and sign-off's
gate simulation passed 24 of 24 items. In run r27 the scan shift passed on all 16 chains, and the project's two TAP tests passed on the final
netlist (boundary scan 11 of 11 checks; BIST 12 of 12 macros in 5,124 core cycles); sign-off's
gate simulation passed every bench run (16 of 16). In the release run r12 the scan shift passed on all 16 chains and the
project's two TAP tests passed on the final netlist (boundary scan 11 of 11 checks; BIST 12 of 12
macros in 5,124 core cycles), as they had on the r05, r08 and r11 databases; on r05's each was
also seen to fail on its doctored input. Sign-off's gate simulation passed every bench run (16 of
16) on r12's final netlist.

### Hand-off views

`make handoff` builds them from the final database into `build/handoff/`; none is committed. The release runs r12, r27 and r34 built every one.

| View | File | Target |
|---|---|---|
| GDS with seal ring and fill | `armyworm.gds` | `handoff-gds` |
| LEF abstract | `armyworm.lef` | `handoff-netlist` |
| Verilog netlist, without and with supply pins | `armyworm.v`, `armyworm_pg.v` | `handoff-netlist` |
| Liberty, functional mode, slow, typical and fast corners | `lib/armyworm_func_<corner>.lib` | `handoff-models` |
| SPEF per corner (sign-off's extraction) | `spef/armyworm_<corner>.spef` | `handoff-spef` |
| SDC of each mode, sourced files inlined | `sdc/armyworm_<mode>.sdc` | `handoff-sdc` |
| scan chain definitions | `armyworm_chains.txt`, committed as `views/armyworm_chains.txt` and compared by sign-off | `handoff-chains` |
| boundary-scan description | `views/armyworm.bsd` (committed, from `scripts/gen_bsdl.py`) | |

## Project checks

What `signoff` does not measure is checked by the project's own scripts, each run by `make
signoff`, each seen to fail on a doctored input (`make checks-fail-demo`; run on r24's layout, see
its record):

| Check | Script | Run r34 |
|---|---|---|
| scan shift through every chain on the final netlist | `tests/scan_shift/run.py` | pass, 16 of 16 |
| no control output unknown after reset (four-state, RTL and final netlist) | `tests/reset_x/run.py` | pass |
| core utilization, keep-out free of cells and signal wires, signals and pad-net wires on Metal1 to Metal5, pins on their sides, macro orientation | `scripts/checks/final_floorplan.tcl` | pass |
| chain lengths within 2% | `scripts/scan_chains_check.tcl` | pass, 0.29% |
| hold-buffer area under 10% | `scripts/checks/hold_buffers.tcl` | pass, 1.67% |
| fire pads' switching window, 1.0 ns at each corner | `scripts/checks/fire_window.tcl` | pass: 0.689 ns at slow, 0.296 ns at fast |
| clock skew and insertion per domain, SRAM clock leads | `scripts/checks/clock_tree.tcl` | pass at slow (every SRAM lead 0.748 to 0.789 ns) and at fast |
| TopMetal2 spacing beside wide lines | `scripts/checks/tm2_spacing.py` | pass, 0 markers |
| clock-path slew | `scripts/checks/clock_slew.tcl` | not applicable: the SDC sets no clock-path limit |
| `tdo` wire and board load against the three-state pad's tables, every corner | `scripts/checks/tdo_load.tcl` | pass: 10.0 pF against 10.0 pF at slow, typical and fast (no wire on the net) |

Three items stand open because the command cannot serve this chip, and each has a row in
`signoff/pending` whose reason starts with `tool:`, with a project check standing in (for release
1.1, the first two):

- `routing`: sign-off's `top_layer` item counts ports against the top signal layer (Metal5), and
  every port of a chip with its own pad ring is a bond pad on TopMetal2 (74 pad nets, whose
  TopMetal2 shapes are the I/O cells' and bond pads' own pins). The floorplan check reads every
  routed and special wire of every signal and pad net and finds none above Metal5. It fails on a
  doctored database with a TopMetal1 segment on a core net (`scan_en`) and on one with a TopMetal1
  segment on a pad net (`tdo`).
- `electrical`, capacitance items: the timer adds the three-state `tdo` pad's own Liberty pin
  capacitance (0.2505 pF at slow) to the load on its output, so the specification's 10 pF board
  load reads 10.25 pF against the pad's tables, which end at 10 pF for every three-state pad of
  the kit. `scripts/checks/tdo_pad_session.sh` shows the same 10.2505 pF on a lone pad in a plain
  OpenSTA session. The TAP needs a three-state `tdo`, so no pad or layout can pass this pin. The
  `tdo` load check adds the net's extracted wire capacitance to the board load, without the pad's
  own pin, and holds the sum to the tables at every corner. It fails on a doctored board load of
  12 pF. The command's items cover a mode and corner at a time, so the row covers every
  capacitance pin; in runs r26, r27 and r34 no other pin was over its limit. Both rows were tried
  again with sign-off 1.6d on the layouts of r26, r32, r33 and r34 and read as before.
- `rtl`: the item fails on the revision 2 RTL against the flow's own synthesis of it, with no ECO
  involved (r34: 648 of 5,670 registers and 233 of 3,660 macro inputs called different). Any
  tracker register whose next state compares `position_high[9:6]` as a group sets it off, while
  release 1.1's RTL passed. `make check-rtl` stands in: an independent Yosys synthesis of the RTL,
  proved equal register by register to the final netlist (r34: 5,639 of 5,639 registers), which
  fails on a doctored RTL whose `lead_high` compare is inverted.

## Open items, their causes and the attempts on them

Each row of `signoff/pending` with its best figure, the cause found and the attempts on it, each
attempt a run with its record in `runs/`. Figures are at the slow corner.

| Open item | Best figure | Cause | Attempts (run: change, result) |
|---|---|---|---|
| `tdo` capacitance (`armyworm:electrical:capacitance/*`, a `tool:` row) | 10.25 pF against 10 pF at slow, 10.24 pF at typical and fast, every mode (r26, r27, r34) | the timer counts the three-state pad's own pin capacitance on its output (see Project checks); the board load is within the tables | none can pass it; `make check-tdo-load` stands in and passes; tried again with sign-off 1.6d (the layouts of r26, r32, r33 and r34): the same |
| routing limit (`armyworm:routing`, a `tool:` row) | 74 pad nets on TopMetal2 | the `top_layer` item counts the pad ring's TopMetal2 pins (see Project checks) | none can meet it; the floorplan check stands in and passes; tried again with sign-off 1.6d (the layouts of r26, r32, r33 and r34): the same |
| RTL equivalence (`armyworm:rtl`, a `tool:` row) | 648 of 5,670 registers and 233 of 3,660 macro inputs called different (r34; 613 of 5,667 in r32) | the item fails on the revision 2 RTL against the flow's own synthesis of it, with no ECO involved; a tracker register whose next state compares `position_high[9:6]` as a group sets it off, and release 1.1's RTL passed | none can pass it; `make check-rtl` (an independent synthesis proved equal, register by register, to the final netlist) stands in and passes on r34's layout; seen again on the layouts of r32, r33 and r34 |

Closed since release 1.0, each at its cause:

| Item | Release 1.0 (r12) | Now | Change |
|---|---|---|---|
| `clk_adc` port skew (`armyworm:clocks`) | 0.641 ns against 0.6 | no miss (r16, r17, r19 to r27) | the ADC pad passes a falling edge 0.66 ns after a rising one, so the falling-edge capture registers hang on a branch of their own, tapped high on the ADC tree (commit 6abb568) |
| fire window (`firing_window`) | 1.017 ns at slow | 0.727 ns (r27) | buffers on the constant selects of the fire pads' output gates and a buffer in front of each fire pad (commit fbe9689; design plan, section Firing window) |
| setup at the slow corner | -1.654 ns, 51 endpoints | +0.222 ns (r34); +0.212 ns (r27); +0.218 ns (r26); +0.144 ns (r23, r24) | ECO rounds on the extraction of the layout that the round before left (r20 to r23), and since commit 22fa135 as many rounds as the stage's own extraction asks for (r26, r27: four) |
| SRAM clock lead (`sram_clock_lead`, project check) | 3 of 12 outside | all 12 inside, 0.748 to 0.789 ns (r34); 0.734 to 0.800 ns (r27) | each ECO round trims the branches on the routed wires, and the stage's judge runs another round while a lead is outside (commit 22fa135); r33 left two outside after five rounds, and a sg13g2_buf_2 driver rung between tap sizes and a tap move for a branch lagging on its fastest rung (commit 513337e) served r34, whose third round left none |
| slew and capacitance pins of the layout (`armyworm:electrical`) | 10 slew, 4 capacitance pins | none but `tdo` (r26, r27); 4 slew and 2 capacitance pins in r23 and r24 | buffers in front of SRAM pins with long nets, 30% margins at placement and global route derived from measured ratios, and ECO buffers at each extracted miss (commit 22fa135; design plan, section Slew and capacitance). Earlier attempts: repair with a wire-length bound (r05 to r08), on the extracted wires (r11), on corner-scaled extraction (r13 b, r17), second and third rounds (r20 to r23) |
| output-link hold at slow (`armyworm:slack:output_hold`) | no miss | +0.935 ns at `out_d[6]` (r27); -0.067 ns in r26 | `out_clk`'s delay chain kept beside its OR gate, a `sg13g2_buf_8` on its long wire and a fourth delay cell, so no delay cell drives the 920 um wire whose load changed between r24 and r26; the ECO stage times the link on its corner-scaled extraction and stops on a miss (commits 9b130fd, d469ba9; design plan, section Forwarded clock and port budget) |
| `clk_core` port budget at slow (`armyworm:clocks`) | no miss | 0.267 ns against 0.5 (r27); 0.632 ns in r26 | a `sg13g2_buf_16` beside the output link branch's tap buffer takes the 840 um wire that a `sg13g2_buf_2` drove in r26; the ECO stage judges the budget with sign-off's measure and stops on a miss (commits 9b130fd, 2a423b4) |

## Known weaknesses

These were found by probes or by reasoning and are not covered by a failing check:

- The ECO judges each round with the flow's own timer: the flow's constraints (both scan inputs
  free, the output link set aside for its own check), the kit's nominal extraction scaled by 12%
  for the slow and fast corners, and the project's SRAM lead measure. Sign-off times five modes at
  three corners on its own extraction, so a small miss can still appear there after a clean
  judge. In trial r25 b the second round's repair read +0.202 ns and its extraction -0.351 ns,
  which the third round repaired. The output link and the `clk_core` port budget are judged after
  the rounds, each corner in a session of its own, and stop the stage on a miss, but the rounds do
  not repair them. The other ports' budgets (`clk_adc`, `clk_host`, `clk_tck`) are not judged by
  the flow at all; in r27 they read 0.292, 0.435 and 0.493 ns against 0.6, 1.2 and 3 ns at slow.
- The ECO stage stops with an error when five rounds leave a timing or design rule miss
  (`ECO_ROUND_LIMIT`), and the layout is then not built further. Runs r26 and r27 needed four
  rounds. The SRAM lead trim does not converge on every layout: in r33 a tap moved in one round
  made the routed leads up to 60 ps lower than trimmed, and five rounds left one or two leads a
  few picoseconds outside the window, which the stage now lets through to the clock tree check.
- With the fourth delay cell the output link is the worst setup path at typical and fast (+0.778
  and +0.780 ns in r27), and the cell was chosen on the tree stage's placement estimate of one
  run. The link's window at slow is +0.825 ns of setup against +0.935 ns of hold.
- The scan-shift test's chain check (`scripts/scan_chains_check.tcl`) walks each chain from pin A
  of its scan-out gate, as the chain-definitions writer did before commit 940098f. A timing repair
  that swaps that gate's inputs would stop the walk, and the test would fail rather than pass.
  No committed run has swapped one (r18, a trial, did), and the file is left as it is because the
  placement stage reads it.
- `make check-tdo-load` counts 0 pF of wire on `tdo` when the extraction has no net for it and
  the database has no wire on it. The pad, its bond pad and the port meet by abutment, so no
  extraction writes that net.

- One control mutant survives the mutation check (no. 98 in run r08's sign-off, no. 99 in r05's): lane 0's channel compare in the read-port
  selection of delay memory 6 stuck at 1. Lanes 1 and 2 override lane 0 whenever they address that
  memory, and the three lanes never share one, so the mutant only adds port-B reads of memory 6 in
  issue cycles whose data no valid lane takes (a lane takes the word read at the end of its own
  slot cycle, and an invalid lane's output is forced to zero). With `TAPS` = 3 the far port is
  tied off, so no output changes: instrumented simulations of all eight bench runs gave outputs
  identical in every timestamp with and without it. With `TAPS` = 6 the far port follows and the
  capacity run fails, but the mutation check covers `TAPS` = 3 only. Sign-off's proof of
  equivalence stopped at its frame limit, so the mutant is counted as a survivor (19 of 20 control
  mutants caught, bar 14).
- Global route sends over 100 nets round the outside of the core (run r08: 105 nets with guides
  over three times their pins' half-perimeter, up to 4.2 mm), because the south band's upper macro
  row can be crossed only through its end gaps (design plan, section Floorplan). Repair buffers
  them, but they cost delay and wire.
- The detailed router's late iterations can take 13 to 20 minutes each on a single worker (runs
  r08 and r09), so the route stage and the ECO stop the router at iteration 25. The ECO moves the
  cells under the violations left and routes their nets again, which cleared run r08's; on run
  r09's database the router had not converged when its ECO was stopped. A violation that no move
  clears stays in the database and in sign-off's DRC.

Revision 2 and the present RTL:

- The mends add a synchronous clear to the registers that drive the law and zone memories, which
  puts the core reset on data paths into those registers; r34's sign-off timing met them.
- `make fifo-wait` holds the readback to the interface guide's four `host_clk` cycles and 20 core
  cycles, and measured at most 2 cycles and 15.0 core cycles (1 ns sweep). Its sweep meets a
  readback with one tagged word at a time and never with the shot word, the shot sample word and
  output samples together, nor a zone row read with the engine's own row read, and it has no case
  with a full FIFO. Each such meeting could add about a cycle, which the guide's figure still
  covers. The trigger figure (11 core cycles, measured 10.6) agrees with a count of the cycles in
  the RTL.
- The bench's shot pair race (`requests`, part 10) finds the defect it tests only in a window of
  about 2 ns of read-to-trigger time, and its 1 ns sweep crosses that window at the bench's fixed
  clock phases. The race fails if no readback ever lands right after a shot sample word, but not
  if the sweep stays near the window without entering it.
- The detailed router's checker does not see every Metal2 spacing rule of the kit's deck. In run
  r33 one same-net notch of 0.205 um at a pin access (M2.b) passed the route and ECO stages and
  failed sign-off's DRC; no flow step looks for it before sign-off.
- The finish stage's stock report times hold with both corners in one session and read -0.028 ns
  in r34, where the ECO's judge, one corner to a session, read +0.046 ns and sign-off +0.017 ns.
  The flow's summary line for that stage is therefore not a hold figure to rely on.
- The zone write race of the `requests` run passes on the RTL before the mends as well: the
  write lands about 115 ns after its last nibble, so the one extra cycle behind the two row reads
  at a shot's start never carries it past `rst_n` at 161 ns, and no reset timing that the
  interface guide allows shows it at the pins. The zone memory's part of the one-cycle wait is
  tested only inside the chip, by `make host-wait`, which probes `cfg_decode` and the macro pins
  of the RTL and is not run on a netlist.
- A reset that falls within a register's setup window of the clock edge that starts a host
  memory access can still leave that access with partly shifted data. Closing the window would
  need the reset's assertion synchronized across the core. The `host_tb` unit bench skips its
  `law_written` check while the reset is asserted, since the strobe's synchronous clear leaves it
  unknown until the first clock edge.
- The memory input check (`make memory-inputs`) still reports the delay memories and the output
  FIFO, whose inputs asynchronously reset registers reach; their contents are not promised across
  `rst_n`, and the check fails only for the law and zone memories.
- The MBIST run request's synchronizer has no reset, so it relies on the clocks running during
  `rst_n`, as the interface guide's Resets table requires.
- The stale flag counts a sample from its arrival in the core cycle before the read. At the
  specified ADC rate the read can come one or two samples after the group's newest sample, so a
  channel 255 samples behind may set the flag (interface guide, section Stale reads); the exact
  boundary holds, and is tested, with samples at least ten core cycles apart.
- The chip bench runs at `TAPS` = 3 only; `TAPS` 2 and 4 to 6 were covered for revision 2 by the
  design review's scratch bench, which is not in the repository.
- `idcode_checks` counts the four explicit IDCODE reads of the `tap` run, not the IDCODE bits that
  its random TAP walk checks.
- The revision 2 ECO (commit 2d9bb0f) never made a layout past release 1.2's (runs r29 to r31),
  and its release 1.2 layout misses setup at slow by 12.004 ns (`runs/r28_release_1_2.rst`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | Verilog, one module per file; top `armyworm`, core `armyworm_core` |
| `tb/`, `tests/` | top-level bench, unit benches, scan shift test, reset test, generated bench cases |
| `model/` | Python reference model and the generator of the bench cases |
| `constraints/` | SDC for the modes `func`, `shift`, `capture`, `bist`, `bscan` and the flow; proofs behind exceptions |
| `flow/` | ORFS configuration and hook scripts (pads, macros, keep-out, grid, scan, clock trees, ECO, seal ring and fill) |
| `scripts/` | the project checks, the chain check, the chain-definition and BSDL generators, the fire-window breakdown |
| `signoff/` | sign-off configuration, the locked limits and the open items |
| `doc/` | plan, interface, design review, integration notes, release notes (`doc/release.rst`) |
| `runs/` | records of the runs that decided something, the sign-off figures and the layout picture |
| `views/` | BSDL file and scan chain definitions |
