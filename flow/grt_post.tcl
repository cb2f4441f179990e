# Armyworm figures at global route

source [file join [file dirname [info script]] clock_tools.tcl]
namespace import ::armyworm::*

# Repair on the routed wires, and route the changed nets again
# The tree stage repairs on wires estimated from placement, which miss the
# detours around the SRAMs: setup read -0.025 ns there and -6.06 ns at
# global route, on nets of 0.3 pF driven by single-strength cells. The
# flow's own repair here is switched off (SKIP_INCREMENTAL_REPAIR), since
# its incremental route stops on the least overflow; here the incremental
# route may leave some for the detailed router, and reports it. A full new
# route after the repair was tried and took the setup back to -4.19 ns.
# Slew and capacitance keep a fifth of their limits in hand, and no wire
# runs longer than MAX_WIRE_UM unbuffered, since the extracted detours past
# the SRAM rows came out longer than their global routes (run r05: 491 slew
# misses at the slow corner, one net of 3.76 mm under a single NOR3).
# The flow's constraints hold EXTEST off, so no repair saw its net, which
# fans out unbuffered to every output cell of the boundary-scan register
# (8.9 ns slew at the slow corner in run r05). It is freed for this repair.
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
unset_case_analysis [get_pins {u_tap.extest*/Q}]
repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 [get_pins {u_tap.extest*/Q}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
estimate_parasitics -global_routing
repair_timing_helper -setup
repair_timing_helper -hold
drive_out_clk_from_registers
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# Antenna repair at global route, as the flow would run it
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing

# Report the tree, the SRAM leads and the fire pads on global-route parasitics
open_report $::env(REPORTS_DIR)/5_armyworm_clocks.rpt
tree_figures
worst_paths $::env(REPORTS_DIR)/5_armyworm_paths.rpt
set lead_misses [sram_leads]
fire_spread
timing_figures grt
close_report
restore_out_link
# The project's clock-tree check judges the window on the final layout,
# so a miss here is reported and the flow goes on
if { $lead_misses > 0 } {
  utl::warn FLW 230 "$lead_misses SRAMs miss the lead window at global route"
}
