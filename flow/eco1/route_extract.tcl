# Armyworm ECO extraction of the routed wires

set out $::env(ECO_OUT)
read_db $out/eco1_routed.odb

# Extract the slow corner in a session that writes no database
# The extractor orders the wires again, and a database written after it gave
# the detailed router wires that it refused (DRT-1010, non-orthogonal wire).
# The kit's rules are nominal, and sign-off extracts the slow corner with 12%
# more capacitance, as the timing step does.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $out/eco1_routed_slow.spef
puts "extract: wrote eco1_routed_slow.spef"
