include = "signoff/armyworm.limits.toml"
design = "design.json"
patience = 4

# The workload's nine back-to-back shots, which the bench marks
[power]
workload = "test=workload"
from_ns = "power_from_ns"
to_ns = "power_to_ns"

[vars]
results = "build/flow/orfs/results/ihp-sg13g2/armyworm/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Bench figures of the stale-read flag and IDCODE, on the RTL and on the netlists in gate simulation
[[goal]]
figure = "bench_stale_checks"
min = 50

[[goal]]
figure = "bench_sticky_checks"
min = 41

[[goal]]
figure = "bench_idcode_checks"
min = 4

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/bist.sdc"]

[[mode]]
name = "bscan"
sdc = ["constraints/bscan.sdc"]

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Port budgets beyond the locked ones
# Each matches the SDC of its modes, and all count from the pin.

[[timing.port]]
name = ["tms", "tdi"]
input_ns = [0.0, 30.0]

[[timing.port]]
name = "tdo"
output_ns = [0.0, 60.0]

# The firing outputs drive the pulsers, and no register receives them, so
# their budget is a latency of one and a half core periods from the clk pin
[[timing.port]]
name = "fire*"
modes = ["func", "bist"]
output_ns = [0.0, 4.237]

[[timing.port]]
name = ["adc_d*", "adc_frame"]
modes = ["bist", "bscan"]
input_ns = [1.0, 3.0]
both_edges = true

[[timing.port]]
name = ["host_d*", "host_valid"]
modes = ["bist", "bscan"]
input_ns = [2.0, 14.0]

[[timing.port]]
name = ["out_d*", "out_valid"]
modes = ["bist"]
output_ns = [-3.0, 3.0]
both_edges = true

[[timing.port]]
name = ["fire*", "out_d*", "out_valid", "out_clk"]
modes = ["bscan"]
output_ns = [0.0, 30.0]

[[timing.port]]
name = ["adc_d*", "adc_frame", "host_d*", "host_valid", "rst_n", "trig"]
modes = ["shift", "capture"]
input_ns = [5.0, 10.0]

[[timing.port]]
name = ["fire*", "out_d*", "out_valid"]
modes = ["shift", "capture"]
output_ns = [0.0, 10.0]

# Output pads at the board load

[[timing.macro_pin]]
name = ["u_pad_fire_*/pad", "u_pad_out_*/pad", "u_pad_tdo/pad"]
reason = "The board loads each output pad with 10 pF, above the 16 mA pad's Liberty limit of 2.1 pF at the slow corner but inside its tables, which reach 15 pF."

# Crossings and asynchronous inputs

[[crossing]]
scheme = "synchroniser"
from = ["trig"]
to = ["u_core.u_engine.u_shot.u_trig_sync.stage1"]
reason = "The trigger pad is taken through a two-stage synchronizer in shot control."

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_core_reset_sync.stage1", "u_core.u_core_reset_sync.q", "u_core.u_adc_reset_sync.stage1", "u_core.u_adc_reset_sync.q", "u_core.u_host_reset_sync.stage1", "u_core.u_host_reset_sync.q"]
modes = ["func", "bist", "bscan"]
reason = "The chip reset asserts asynchronously, and each domain releases it through its own two-stage synchronizer."

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "The TAP reset clears the TAP and the boundary-scan update stage directly. The board holds tms high as it is released, so the TAP stays in Test-Logic-Reset whatever tck edge it meets."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_sync.toggle"]
reason = "The ADC domain flips this toggle with each held sample."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_sync.held_code", "u_core.u_adc_sync.held_late"]
to = ["u_core.u_adc_sync.sample_code", "u_core.u_adc_sync.sample_late"]
reason = "The held sample word is taken through a clock gate that the synchronized toggle opens."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.write_gray", "u_core.u_host_link.write_bin[3]"]
reason = "Gray write pointer of the host FIFO. Synthesis merges its top bit with the binary count's."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_host_link.read_gray", "u_core.u_host_link.read_bin[3]"]
reason = "Gray read pointer of the host FIFO. Synthesis merges its top bit with the binary count's."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_host_link.u_entry[*].value"]
to = ["u_core.u_host_link.entry_end", "u_core.u_host_link.entry_good", "u_core.u_host_link.entry_word"]
reason = "Host FIFO entries are read only behind the synchronized write pointer."

[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_run"]
reason = "The BIST run request comes from the TAP's instruction decode."

[[crossing]]
scheme = "qualified"
from = ["u_tap.mbist_inject"]
to = ["u_core.u_mbist.inject_armed"]
reason = "The self-test arming bit is set before MBIST is loaded, and the BIST takes it on the start pulse behind the run synchronizer."

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_mbist.done"]
reason = "BIST done is synchronized into the TAP."

[[crossing]]
scheme = "qualified"
from = ["u_core.u_mbist.fail", "u_core.u_mbist.cycles"]
to = ["u_tap.dr_shift"]
reason = "The BIST status is held while done is high, and the synchronized done selects it into the status register."

[[crossing]]
scheme = "other"
from = ["adc_d", "adc_frame", "adc_clk", "clk", "rst_n", "trig", "host_clk", "host_valid", "host_d", "u_core.u_fire_seq.u_element[*].firing", "u_core.u_out_link.rise_bits", "u_core.u_out_link.fall_bits", "u_core.u_out_link.phase[0]", "u_core.u_out_link.clock_fall"]
to = ["u_bsr_*.scan_out"]
reason = "Boundary-scan capture. In EXTEST the pads hold the values updated half a tck period earlier, and in SAMPLE the capture is asynchronous, as IEEE 1149.1 allows."

[[crossing]]
scheme = "other"
from = ["rst_n", "u_core.u_adc_sync.toggle", "u_core.u_adc_sync.held_code", "u_core.u_adc_sync.held_late", "u_core.u_host_link.write_gray", "u_core.u_host_link.write_bin[3]", "u_core.u_host_link.read_gray", "u_core.u_host_link.read_bin[3]", "u_core.u_host_link.u_entry[*].value"]
modes = ["shift", "capture"]
reason = "The tester runs clk, adc_clk and host_clk in phase at 50 ns, and the SDC times the three domains together. In test mode rst_n bypasses the synchronizers."

# Scan

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Lockup latches hold the last bit of a clock tree for half a cycle where a scan chain passes to another tree."

[[inserted]]
hold = { "u_scan_en_gate/A" = 0, "u_scan_out_mux*/S" = 0 }
stage = "layout"
reason = "The scan chains are stitched after global placement, through each flop's scan data pin, and each chain ends on its scan-out gate ahead of a fire pad. In functional mode test_mode is low: it is the scan-enable gate's input A, so the scan enable is low, and the select of the scan-out multiplexers ahead of the fire pads, so the pads follow the core."

# Hand-off views

[[rebuilt]]
committed = "views/armyworm_chains.txt"
built = "build/handoff/armyworm_chains.txt"
