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

Everything that failed is on the open list (`signoff/pending`), so the verdict is OPEN, not PASS:
setup misses by 1.654 ns at the slow corner on 51 endpoints, 10 pins break the slew limit and 4
the capacitance limit at slow, two `clk_adc` port registers sit 0.641 ns from the mean clock
arrival (limit 0.6), and the locked routing limit counts the pad ring's TopMetal2. Two project
checks miss too: the fire window at slow (1.017 ns against 1.0) and three SRAM clock leads. DRC,
LVS, antenna, hold in every mode and corner, the bench and gate simulations, and the final-netlist
scan, boundary-scan and BIST tests pass. `signoff run --release` was not run, since its bars
allow nothing open. The release and its figures: `doc/release.rst`.

Run r12 repeats run r11's layout byte for byte (the thread counts are pinned to r11's), with a
denser Metal3 and Metal4 fill that clears r11's one density window. After the release, trials on
the same routed database (run r13, `runs/r13_eco_trials.rst`) found an ECO that takes slow setup
from -1.654 to -0.190 ns: setup repair on an extraction scaled to each corner's capacitance. It is
not in release 1.0. The commits after the release carry that ECO as the candidate for the next
release, with trial b's thread counts (4 for every stage); `make signoff` has not yet run whole on
them, `runs/signoff.csv` still holds run r11's figures, and every figure in the table below is
release 1.0's.

![Final layout with seal ring and fill, run r12 (release 1.0; the picture is run r11's, the same layout)](runs/layout.png)

## RTL freeze and outline

RTL freeze is declared at commit 43dfcc7, the RTL of run r05. The first change after freeze,
commit bcc099a, pipelines the lane scheduler's issue decision and the trackers' position adders
(reason: run r05's setup misses) and holds the fire pads low in test mode except while shifting. It
was reviewed once against the interface and the plan (design review, rows R16 to R20).

Outline at freeze, from the placed area with scan (run r05, `scripts/checks/final_floorplan.tcl`):
a square core of 2177.28 x 2177.28 um at 51.39% utilization placed (52% targeted; 55.53% with the
tree, repair and hold buffers), and the die that the pad ring gives, 2904 x 2904 um, 8,433,216 um2.

## Targets and results

Every figure is from the release run r12 at commit 16a1b6f (`runs/r12_release_run.rst`) unless
the row says otherwise; r12's layout is run r11's.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock, slow corner | 8.474 ns | **miss**: setup -1.654 ns (51 of 12,424 endpoints), sign-off timing on the extracted layout; typical +1.142 ns, fast +0.980 ns (r08: -3.156 ns; r05: -3.149 ns; ECO trial r13 b on r12's routed database: -0.190 ns) | r12, 16a1b6f |
| Hold, every mode and corner | no miss | no hold, recovery or output-hold miss; hold WNS +0.145 ns slow, +0.080 ns typical, +0.047 ns fast | r12, 16a1b6f |
| Throughput | at most 5.34 core cycles per sum | 5.334 | bench `capacity`, r12 |
| Trigger to first fire edge | at most 7 core cycles beyond the programmed delay | 4.99 | bench `trigger`, r12 |
| Memory BIST of all 12 macros | under 15,000 core cycles | 5,124 (RTL and final netlist) | bench `bist`, `make bist-netlist`, r12 |
| Bench, coverage, mutants | every run passes; 90% lines and branches | pass on the RTL and on the final netlist (gate simulation, 16 of 16); coverage and mutants pass, one control survivor (see Known weaknesses) | r12 |
| Cells | about 30,000 (ceiling 60,000) | 32,228 logic cells, 40,553 after synthesis, at `TAPS` = 3 | r12 |
| Utilization of the square core | 52% | 56.00% final (51.64% placed) | r12 |
| Scan chains | 16, lengths within 2% | 16 chains of 338 or 339 flops (0.30%); all shift on the final netlist | r12 |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router violations at iteration 17, 0 after the ECO, no open net | r12 |
| Kit DRC on the filled GDS | no marker | pass, every rule (r11's fill left one Metal3 density window under 25%) | r12, 16a1b6f |
| LVS | every pin and port on its net | pass | r12 |
| Power on the workload; static IR drop per rail | drop at most 1.6% | 115.1 mW; 0.91% on VDD, 0.70% on VSS | r12 |
| Electrical limits | no pin over its slew or capacitance limit | **miss**: 10 slew pins at slow (worst 2.931 ns against 2.507), 4 capacitance pins (`tdo` pad 10.25 pF against 10 pF) | r12 |
| Port budgets | registers of a port within its budget of the mean clock arrival | **miss**: `clk_adc` 0.641 ns against 0.6 (2 of 66) | r12 |
| Hold buffers | under 10% of cell area | 2.35% | r12 |
| Firing-pad window | 1.0 ns at each corner | **miss**: slow 1.017 ns early-to-late (late edges alone 0.059 ns); fast 0.421 ns | r12, project check |
| SRAM clock lead (review R6) | 0.7 to 0.8 ns at the slow corner | **miss**: 9 of 12 inside; `u_delay[0]` 0.605, `u_delay[6]` 0.810, law memory 0.617 ns | r12, project check |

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
route, the hold ECO, the final report, the GDS with seal ring and fill, then `signoff run
signoff/armyworm.toml` whole, the scan shift test on the final netlist and the project checks
below, the final-netlist TAP tests and the hand-off views. Each flow stage saves its database and
runs again only when the content of its inputs changes. A stage repeats exactly only at a fixed
thread count, so the counts are pinned by stage (`flow/flow.mk`): `ROUTE_CORES` from synthesis to
detailed routing and `NUM_CORES` for the ECO and after it. Release 1.0 pinned 4 and 8, the counts
of run r11; the present commit pins 4 and 4, the counts of run r13's trial b.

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

In the release run r12 the scan shift passed on all 16 chains and the project's two TAP tests
passed on the final netlist (boundary scan 11 of 11 checks; BIST 12 of 12 macros in 5,124 core
cycles), as they had on the r05, r08 and r11 databases; on r05's each was also seen to fail on its
doctored input. Sign-off's gate simulation passed every bench run (16 of 16) on r12's final
netlist.

### Hand-off views

`make handoff` builds them from the final database into `build/handoff/`; none is committed. The release run r12 built every one.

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

| Check | Script | Run r12 |
|---|---|---|
| scan shift through every chain on the final netlist | `tests/scan_shift/run.py` | pass, 16 of 16 |
| no control output unknown after reset (four-state, RTL and final netlist) | `tests/reset_x/run.py` | pass |
| core utilization, keep-out free of cells and signal wires, signals on Metal1 to Metal5, pins on their sides, macro orientation | `scripts/checks/final_floorplan.tcl` | pass |
| chain lengths within 2% | `scripts/scan_chains_check.tcl` | pass, 0.30% |
| hold-buffer area under 10% | `scripts/checks/hold_buffers.tcl` | pass, 2.35% |
| fire pads' switching window, 1.0 ns at each corner | `scripts/checks/fire_window.tcl` | miss at slow (1.017 ns), pass at fast (0.421 ns) |
| clock skew and insertion per domain, SRAM clock leads | `scripts/checks/clock_tree.tcl` | miss at slow (3 SRAM leads), pass at fast |
| TopMetal2 spacing beside wide lines | `scripts/checks/tm2_spacing.py` | pass, 0 markers |
| clock-path slew | `scripts/checks/clock_slew.tcl` | not applicable: the SDC sets no clock-path limit |

One item stands open because a locked limit misstates the requirement for this chip: sign-off's
`routing` item counts ports, as its layout help states, and every port of a chip with its own pad
ring is a bond pad or an I/O cell pin on TopMetal2. The requirement, signal routing on Metal1 to
Metal5, is checked by the project's floorplan check, which reads the routed wires and finds none
above Metal5 (`signoff/pending`, row `armyworm:routing`).

## Open items, their causes and the attempts on them

Each row of `signoff/pending` with its best figure, the cause found and the runs that attacked
it. Figures are at the slow corner; r05 was the first whole pass, r08 the pipelined RTL with a new
south band, r11 and r12 the present floorplan and ECO, r13 ECO trials after the release.

| Open item | r05 | r08 | r11 = r12 (release) | Best since | Cause |
|---|---|---|---|---|---|
| setup (`armyworm:slack`) | -3.149 ns | -3.156 ns | -1.654 ns | -0.190 ns, 4 endpoints (r13 b, not released) | single-strength gates driving 500 to 600 um wires in the lane 0 interpolator; the release's ECO repairs no setup and times on nominal wire capacitance, 12% under sign-off's slow corner |
| slew and capacitance (`armyworm:electrical`) | 491 and 124 pins | 16 and 13 | 10 and 4 | 8 and 4 (r13 b) | the ECO's slew repair sizes its fixes with wire-load models (EST-0027), so it leaves long wires; `tdo`: the constraints' 10 pF board load plus the bond wire exceeds the pad's 10 pF limit |
| `clk_adc` port skew (`armyworm:clocks`) | - | 0.711 ns | 0.641 ns | 0.631 ns (r13 b) | two falling-edge capture registers of `u_adc[3]` at the far end of the ADC tree, against a 0.6 ns budget |
| fire window (`firing_window`) | 1.789 ns | 1.195 ns | 1.017 ns | - | the pad stage at 10 pF under the 5% derate takes most of the window (design plan, section Firing window) |
| SRAM clock lead (`sram_clock_lead`) | 10 of 12 outside | 2 of 12 | 3 of 12 | - | the lead trim ends at its strongest rung for `u_delay[0]` and the law memory, whose branches cannot advance further on the extracted wires |
| routing limit (`armyworm:routing`) | - | open | open | - | the locked `top_layer` limit counts the pad ring's TopMetal2 (see above) |

## Known weaknesses

These were found by probes or by reasoning and are not covered by a failing check:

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
