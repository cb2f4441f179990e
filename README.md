# Armyworm-BF

Armyworm-BF is a 16+16-element pitch-catch ultrasonic beamformer chip in IHP SG13G2. It fires the 16
transmit elements of a dual-array (TRL) probe and beamforms its 16 receive channels, one focal law
per shot, at a 118 MHz core clock: ADC capture on DDR pins, delay memories, three polyphase
interpolation lanes, summation with depth gain, and a DDR output link. The host loads the laws over
a 4-bit link. The chip has about 30,000 cells, 12 SRAM macros and 90 pads, with full scan, clock
gating, March C- memory BIST and an IEEE 1149.1 port.

**Release 1.0 is made, and the design is not signed off.** The release commit is **16a1b6f**.
One `make signoff` from a clean checkout of it (run r12, `runs/r12_release_run.rst`) gave:

    SIGNOFF OPEN armyworm (not signed off): 27 passed; open: routing, slack, clocks, electrical;
    not applicable: frozen, levels, faults

Release 1.0 and its figures: `doc/release.rst`.

**The present commit is a candidate for the next release, not a release, and it is not signed
off either.** Its layout is run r23's (`runs/r21_r23_clean_runs.rst`): `make gds` in a clean
clone of commit 04a5503, then `make signoff` on that build once the open-item list of commit
c4ac98c, which differs in `signoff/pending` alone and which no flow stage reads, was pulled in.
Later commits change records, documents and the wording of the open items only (and drop the
project's own row for the SRAM clock lead, which passes). Its sign-off run gave:

    SIGNOFF OPEN armyworm (not signed off): 28 passed; open: routing, electrical;
    not applicable: frozen, levels, faults, record

Everything that failed is on the open list (`signoff/pending`), so the verdict is OPEN, not PASS:
4 pins break the slew limit and 3 the capacitance limit at the slow corner (the `tdo` pad among
them), and the locked routing limit counts the pad ring's TopMetal2. Setup and hold are met in
every mode and corner (setup +0.144 ns at slow), and every project check passes, the SRAM clock
leads included. DRC, LVS, antenna, the port budgets, the bench and gate simulations, the fire
window and the final-netlist scan, boundary-scan and BIST tests pass. `record` is not applicable
because the run wrote its figures (`--record`); `runs/signoff.csv` holds them. The run before it,
r21, rebuilt the previous layout (r20) from a clean checkout to the digit, and its `record` passed.

Since release 1.0 the `clk_adc` port skew, the fire window, setup and the SRAM clock leads have
closed: the ADC's falling-edge capture registers hang on a clock branch of their own; the ECO
buffers the constant selects of the fire pads' output gates and drives each fire pad from a
buffer at the core's edge; and the ECO repairs setup on an extraction scaled to each corner's
capacitance, to a margin of 0.2 ns, taps SRAM clock branches that its trim leaves below the lead
window one level higher up the tree, and runs three times, each round on the extraction of the
layout that the round before it left, the last moving no tap.

![Final layout with seal ring and fill, run r23](runs/layout.png)

## RTL freeze and outline

RTL freeze is declared at commit 43dfcc7, the RTL of run r05. The first change after freeze,
commit bcc099a, pipelines the lane scheduler's issue decision and the trackers' position adders
(reason: run r05's setup misses) and holds the fire pads low in test mode except while shifting. It
was reviewed once against the interface and the plan (design review, rows R16 to R20).

Outline at freeze, from the placed area with scan (run r05, `scripts/checks/final_floorplan.tcl`):
a square core of 2177.28 x 2177.28 um at 51.39% utilization placed (52% targeted; 55.53% with the
tree, repair and hold buffers), and the die that the pad ring gives, 2904 x 2904 um, 8,433,216 um2.

## Targets and results

Each figure names its run. r23 is the present commit's layout (`runs/r21_r23_clean_runs.rst`),
r12 is release 1.0 (commit 16a1b6f).

| Target | Specification | r23, present commit | r12, release 1.0 |
|---|---|---|---|
| Core clock, slow corner | 8.474 ns | met: setup +0.144 ns, sign-off timing on the extracted layout | **miss**: -1.654 ns, 51 of 12,424 endpoints |
| Setup, typical and fast corners | no miss | +1.187 ns, +1.019 ns | +1.142 ns, +0.980 ns |
| Hold, every mode and corner | no miss | no hold, recovery or output-hold miss; hold WNS +0.109 ns slow, +0.086 ns typical, +0.049 ns fast | no miss; +0.145, +0.080, +0.047 ns |
| Throughput | at most 5.34 core cycles per sum | 5.334 (bench `capacity`) | 5.334 |
| Trigger to first fire edge | at most 7 core cycles beyond the programmed delay | 4.99 (bench `trigger`) | 4.99 |
| Memory BIST of all 12 macros | under 15,000 core cycles | 5,124 (RTL bench and final netlist) | 5,124 |
| Bench, coverage, mutants | every run passes; 90% lines and branches | pass on the RTL and on the final netlist (gate simulation, 16 of 16); coverage and mutants pass, one control survivor (see Known weaknesses) | pass; one control survivor |
| Cells | about 30,000 (ceiling 60,000) | 32,228 logic cells, 40,553 after synthesis, at `TAPS` = 3 (the RTL of release 1.0) | the same |
| Utilization of the square core | 52% | 56.01% final (51.64% placed) | 56.00% final (51.64% placed) |
| Scan chains | 16, lengths within 2% | 16 chains of 338 or 339 flops (0.30%); all 16 shift on the final netlist | 16 chains of 338 or 339 flops; all shift |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router violations after the route stage and after each ECO round | the same |
| Kit DRC on the filled GDS | no marker | pass, every rule | pass |
| LVS | every pin and port on its net | pass | pass |
| Power on the workload; static IR drop per rail | drop at most 1.6% | 115.0 mW; 0.90% on VDD, 0.70% on VSS | 115.1 mW; 0.91% and 0.70% |
| Electrical limits | no pin over its slew or capacitance limit | **miss**: 4 slew pins at slow (worst a delay memory's `B_ADDR[6]`, 0.712 ns against 0.595), 3 capacitance pins (`tdo` pad 10.25 pF against 10 pF; two law-memory data outputs at 66.7 and 71.4 fF against 64) | **miss**: 10 slew, 4 capacitance pins |
| Port budgets | registers of a port within its budget of the mean clock arrival | no miss | **miss**: `clk_adc` 0.641 ns against 0.6 |
| Hold buffers | under 10% of cell area | 2.33% | 2.35% |
| Firing-pad window | 1.0 ns at each corner | slow 0.725 ns (late edges alone 0.094 ns), fast 0.306 ns | **miss**: slow 1.017 ns; fast 0.421 ns |
| SRAM clock lead (review R6) | 0.7 to 0.8 ns at the slow corner | all 12 inside, 0.721 to 0.783 ns | **miss**: 9 of 12 inside |

## Using the repository

The tools come from the machine: OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in
`$PDK_ROOT`, Yosys, Verilator, Icarus Verilog, SymbiYosys and KLayout. The project's sign-off is the
installed `signoff` command, which the project needs and does not contain; only its verdict
SIGNOFF PASS signs the design off.

The test command, which CI runs:

    make ci

It runs the unit benches, the formal proofs behind timing exceptions, `signoff run
signoff/armyworm.toml --only lock,design,bench,coverage,mutants`, the flow through global placement
with its floorplan, placement and scan checks, and `signoff run --early` on the placed database.

The whole build and sign-off, from a clean checkout (2 h 51 min in the release run r12):

    make signoff

It runs synthesis, floorplan, placement with scan stitching, the clock trees, global and detailed
route, the ECO (three rounds, each on the extraction of the layout that the round before it left), the final report, the GDS with seal ring and fill, then `signoff run
signoff/armyworm.toml` whole, the scan shift test on the final netlist and the project checks
below, the final-netlist TAP tests and the hand-off views. Each flow stage saves its database and
runs again only when the content of its inputs changes. A stage repeats exactly only at a fixed
thread count and with its inputs in a fixed order (run r22 found one order that followed memory
addresses, fixed since), so the counts are pinned by stage (`flow/flow.mk`): `ROUTE_CORES` from synthesis to
detailed routing and `NUM_CORES` for the ECO and after it. Release 1.0 pinned 4 and 8, the counts
of run r11; the present commit pins 4 and 4, the counts of runs r16 to r23.

Other targets: `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `finish`, `gds`,
`picture`, `checks` (the project checks on the existing databases), `checks-fail-demo` (each
project check on a doctored input), `handoff`, `bscan-netlist`, `bist-netlist`, `bench`,
`bench-icarus`, `cases`, `taps6`, `unit`, `proofs`.

### Simulations of the final netlist

| Simulation | Carried by | Netlist and SRAM model |
|---|---|---|
| shift through every chain | `tests/scan_shift/run.py` (`make signoff-scan`) | final netlist written from `6_final.odb`, the kit's cell models with 0.1 ns on every flop output, the kit's SRAM models (`FUNCTIONAL`) |
| full March C- BIST through the TAP (MBIST, MBIST_STATUS), with the cycle count, and once with a stuck SRAM cell | the bench's run `bist` under sign-off's gate simulation; `tests/bist_tap/run.py` (`make bist-netlist`, `final-netlist-fail-demo`) | sign-off: Verilator, cells from Liberty; project: Icarus, as above |
| IDCODE after Test-Logic-Reset, BYPASS, SAMPLE/PRELOAD, EXTEST on every pad in the BSDL file's cell order | the bench's run `tap` under sign-off's gate simulation; `tests/bscan/run.py` (`make bscan-netlist`), which fails on a BSDL with two cells swapped | as above |

In run r23 the scan shift passed on all 16 chains, and the project's two TAP tests passed on the final
netlist (boundary scan 11 of 11 checks; BIST 12 of 12 macros in 5,124 core cycles); sign-off's
gate simulation passed every bench run (16 of 16). In the release run r12 the scan shift passed on all 16 chains and the
project's two TAP tests passed on the final netlist (boundary scan 11 of 11 checks; BIST 12 of 12
macros in 5,124 core cycles), as they had on the r05, r08 and r11 databases; on r05's each was
also seen to fail on its doctored input. Sign-off's gate simulation passed every bench run (16 of
16) on r12's final netlist.

### Hand-off views

`make handoff` builds them from the final database into `build/handoff/`; none is committed. The release run r12 and run r23 built every one.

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
signoff`, each seen to fail on a doctored input (`make checks-fail-demo`):

| Check | Script | Run r23 |
|---|---|---|
| scan shift through every chain on the final netlist | `tests/scan_shift/run.py` | pass, 16 of 16 |
| no control output unknown after reset (four-state, RTL and final netlist) | `tests/reset_x/run.py` | pass |
| core utilization, keep-out free of cells and signal wires, signals on Metal1 to Metal5, pins on their sides, macro orientation | `scripts/checks/final_floorplan.tcl` | pass |
| chain lengths within 2% | `scripts/scan_chains_check.tcl` | pass, 0.30% |
| hold-buffer area under 10% | `scripts/checks/hold_buffers.tcl` | pass, 2.33% |
| fire pads' switching window, 1.0 ns at each corner | `scripts/checks/fire_window.tcl` | pass: 0.725 ns at slow, 0.306 ns at fast |
| clock skew and insertion per domain, SRAM clock leads | `scripts/checks/clock_tree.tcl` | pass at slow (every SRAM lead 0.721 to 0.783 ns) and at fast |
| TopMetal2 spacing beside wide lines | `scripts/checks/tm2_spacing.py` | pass, 0 markers |
| clock-path slew | `scripts/checks/clock_slew.tcl` | not applicable: the SDC sets no clock-path limit |

One item stands open because a locked limit misstates the requirement for this chip: sign-off's
`routing` item counts ports, as its layout help states, and every port of a chip with its own pad
ring is a bond pad or an I/O cell pin on TopMetal2. The requirement, signal routing on Metal1 to
Metal5, is checked by the project's floorplan check, which reads the routed wires and finds none
above Metal5 (`signoff/pending`, row `armyworm:routing`).

## Open items, their causes and the attempts on them

Each row of `signoff/pending` with its best figure, the cause found and the attempts on it, each
attempt a run with its record in `runs/`. Figures are at the slow corner.

| Open item | Best figure | Cause | Attempts (run: change, result) |
|---|---|---|---|
| slew and capacitance (`armyworm:electrical`) | 4 slew and 3 capacitance pins (r23); 4 and 4 in r19 to r21 | the ECO's slew repair sizes its fixes with wire-load models (EST-0027), so a single-strength gate whose wire crosses the delay memories (buffers cannot stand over them), two delay-memory address pins and two law-memory data outputs keep long wires; `tdo`: the constraints' 10 pF board load plus the bond wire exceeds 10 pF, where every three-state pad of the kit has tables only to 10 pF | r05 to r08: repair after placement and at global route with a wire-length bound (491 and 124 pins to 16 and 13); r11: repair on the extracted wires in the ECO (10 and 4); r13 b, r17: on corner-scaled extraction (8 and 4; 7 and 4); r20: a second round on the rerouted layout's extraction (4 and 4); r22, r23: a third round (5 and 2; 4 and 3) |
| routing limit (`armyworm:routing`) | 74 pad nets on TopMetal2 | the locked `top_layer` limit counts the pad ring's TopMetal2 (see above) | none can meet it: every port of the chip is a pad on TopMetal2 |

Closed since release 1.0, each at its cause:

| Item | Release 1.0 (r12) | Now | Change |
|---|---|---|---|
| `clk_adc` port skew (`armyworm:clocks`) | 0.641 ns against 0.6 | no miss (r16, r17, r19 to r23) | the ADC pad passes a falling edge 0.66 ns after a rising one, so the falling-edge capture registers hang on a branch of their own, tapped high on the ADC tree (commit 6abb568) |
| fire window (`firing_window`) | 1.017 ns at slow | 0.725 ns (r23) | buffers on the constant selects of the fire pads' output gates and a buffer in front of each fire pad (commit fbe9689; design plan, section Firing window) |
| setup at the slow corner (`armyworm:slack`) | -1.654 ns, 51 endpoints | +0.144 ns (r23); +0.081 ns (r22) | a third ECO round on the extraction of the second round's layout, which repairs what the second round's reroute and tap moves left (-0.238 ns on its extraction in r23); attempts before it: pipelined scheduler and trackers, new south band, ECO setup repair on corner-scaled extraction to a 0.2 ns margin, two rounds (r05 to r21; `runs/`) |
| SRAM clock lead (`sram_clock_lead`, project check) | 3 of 12 outside | all 12 inside, 0.721 to 0.783 ns (r23); 1 of 12 outside in r22 (output FIFO 0.833 ns) | the last ECO round trims every branch on the routed wires of the taps that earlier rounds moved, and moves no tap of its own (commit 1748c52) |

## Known weaknesses

These were found by probes or by reasoning and are not covered by a failing check:

- Run r23, the present commit's clean run, is not yet shown to repeat. Until commit 04a5503 the
  clock-tree scripts made four lists unique with `lsort`, which orders the objects' handle
  strings, and those hold memory addresses: runs r14, r16, r17 and r21 agreed to the digit, and
  run r22, from the same placed database, joined the ADC falling-edge leaves to their registers in
  another order and routed differently from then on (setup before the ECO -1.747 against -2.291
  ns). The lists are now in name order; no second run of the present commit has been made, and
  other orders of the same kind may remain.
- The ECO's last round is judged by no timer of its own: each round reroutes the nets that it
  changed, and the next round's extraction has found setup as low as -0.153 ns (run r20, after
  +0.146 ns) and -0.238 ns (run r23, after +0.221 ns). The last round's reroute is seen first by
  sign-off, which found +0.081 ns (r22) and +0.144 ns (r23), so a layout can come out with a
  small setup miss again.
- In trial r18, which is not committed, the chain-definitions writer and the scan-shift test's
  chain check stopped on the final database after chain 13 (`chain_defs.tcl`, a missing net
  handle). The trial was rejected on setup and the fault was not traced; no committed run has
  shown it.

- The ECO's antenna loop ends after five rounds whether or not violations remain, and does not
  stop on one left: in ECO trial r13 a one net stayed at a ratio of 402 against 200, which
  sign-off's antenna item then failed. The release run's ECO cleared its antennas in three rounds.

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
