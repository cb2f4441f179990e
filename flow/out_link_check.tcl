# Armyworm output link at one corner

# Load one corner's libraries only
# With both corners in one session the forwarded clock's latency mixes them
# (slow data against a fast out_clk edge), so the link is timed here one
# corner at a time, as sign-off does.
set corner $::env(LINK_CORNER)
set report $::env(LINK_REPORT)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(LINK_ODB)
set ::clock_tree_built 1
read_sdc $::env(ARMYWORM_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Use the extracted parasitics where the stage has them
if { [info exists ::env(LINK_SPEF)] && $::env(LINK_SPEF) != "" } {
  read_spef $::env(LINK_SPEF)
} else {
  estimate_parasitics -placement
}
set parasitics [expr { [info exists ::env(LINK_SPEF)] && $::env(LINK_SPEF) != "" ? [file tail $::env(LINK_SPEF)] : "placement estimate" }]
puts "out link: [file tail $::env(LINK_ODB)] at the $corner corner, parasitics $parasitics"

# Report the worst setup and hold at the link pins
set ports [get_ports {out_d[*] out_valid}]
set misses {}
set channel [open $report a]
foreach delay { max min } check { setup hold } {
  set ends [find_timing_paths -to $ports -path_delay $delay -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if { [llength $ends] == 0 } {
    close $channel
    error "out link: no $check path to the link pins at the $corner corner"
  }
  set worst [expr { [[lindex $ends 0] slack] * 1e9 }]
  set pin [get_full_name [[lindex $ends 0] pin]]
  set line [format "out link %s %s: worst slack %.3f ns at %s over %d pins, %s" $corner $check $worst $pin [llength $ends] $parasitics]
  puts $line
  puts $channel $line
  if { $worst < 0.0 } { lappend misses $line }
}
close $channel
report_checks -to $ports -path_delay max -format full_clock_expanded
report_checks -to $ports -path_delay min -format full_clock_expanded

# With LINK_STRICT set, a negative slack fails the check
if { [info exists ::env(LINK_STRICT)] && $::env(LINK_STRICT) == 1 && [llength $misses] > 0 } {
  puts "out link: FAIL: [join $misses {; }]"
  exit 1
}
