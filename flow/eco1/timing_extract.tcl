# Armyworm ECO extraction

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# Scale the nominal extraction to each corner
# The kit's rules are nominal, and sign-off extracts the slow corner with 12%
# more capacitance and the fast corner with 12% less, as the timing ECO does.
set spef $::env(RESULTS_DIR)/6_final.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef [file rootname $spef]_slow.spef
adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
write_spef [file rootname $spef]_fast.spef
puts "extract: wrote 6_final.spef and its slow and fast copies"
