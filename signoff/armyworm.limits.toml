# Armyworm-BF sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"

# Planned size about 30,000 cells; this ceiling is twice that
cells = 60000

# 2% per rail at 1.25 times the workload's power is 1.6% at the workload's power
[limits]
ir_drop_pct = 1.6

# Signals on Metal1 to Metal5, grid on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Filled chip
[decks]
density = true

# TCK, every mode
[[timing.clock]]
name = "clk_tck"
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

# Core clock, functional, BIST and boundary-scan modes
[[timing.clock]]
name = "clk_core"
modes = ["func", "bist", "bscan"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# Forwarded output clock, core/3
[[timing.clock]]
name = "clk_out"
modes = ["func", "bist", "bscan"]
period_ns = 25.422
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_out"
modes = ["shift", "capture"]
period_ns = 150.0
uncertainty_ns = [0.05, 0.25]
optional = true

# Divider register ahead of the out_clk pad, where the SDC names one
[[timing.clock]]
name = "clk_out_div"
modes = ["func", "bist", "bscan"]
period_ns = 25.422
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "clk_out_div"
modes = ["shift", "capture"]
period_ns = 150.0
uncertainty_ns = [0.05, 0.25]
optional = true

# ADC forwarded clock
[[timing.clock]]
name = "clk_adc"
modes = ["func", "bist", "bscan"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

# Host link forwarded clock
[[timing.clock]]
name = "clk_host"
modes = ["func", "bist", "bscan"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Scan shift and capture at 20 MHz
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# ADC data and frame change 1.0 to 3.0 ns after each forwarded edge
[[timing.port]]
name = ["adc_d*", "adc_frame"]
modes = ["func"]
input_ns = [1.0, 3.0]
both_edges = true
against = "pin"

# Host link data, 2 to 14 ns after the forwarded clock at its pad
[[timing.port]]
name = ["host_d*", "host_valid"]
modes = ["func"]
input_ns = [2.0, 14.0]
against = "pin"

# Output link, 3.0 ns setup and hold at the receiver on both edges of out_clk
[[timing.port]]
name = ["out_d*", "out_valid"]
modes = ["func"]
output_ns = [-3.0, 3.0]
both_edges = true
against = "pin"

# Board driver and loads up to 10 pF
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# Throughput, a 16-channel sum every 16/3 core cycles
[[goal]]
figure = "bench_cycles_per_sum"
max = 5.34

# Trigger to first firing edge, beyond the programmed delay
[[goal]]
figure = "bench_fire_latency_cycles"
max = 7

# BIST of all macros under 15,000 core cycles
[[goal]]
figure = "bench_bist_cycles"
max = 14999

# Outline fixed at RTL freeze: square core of 2177.28 um at 52% utilization
# placed with scan, in the 2904 um square die that the pad ring gives
[[goal]]
figure = "die_area_um2"
max = 8433216
