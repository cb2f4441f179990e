# Armyworm ECO final database

source $::env(SCRIPTS_DIR)/load.tcl
load_design eco1_filled.odb 6_final.sdc
source_step_tcl PRE FINAL_REPORT
set_propagated_clock [all_clocks]
global_connect

write_db $::env(RESULTS_DIR)/6_final.odb

# Write the DEF without the routing obstructions, as the release did
source $::env(SCRIPTS_DIR)/deleteRoutingObstructions.tcl
deleteRoutingObstructions
write_def $::env(RESULTS_DIR)/6_final.def
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
puts "finish: wrote 6_final.odb, 6_final.def and 6_final.v"
