# Armyworm ECO timing at one corner

set out $::env(ECO_OUT)
set corner $::env(ECO_CORNER)
set report_file $::env(REPORTS_DIR)/eco1_timing_$corner.rpt
set sdc_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints func.sdc]

# Load one corner's views
# With both corners in one session the fast corner takes the slow delays, so
# each corner gets a session of its own.
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final_$corner.spef
puts "timing: $corner corner, func mode, [file tail $sdc_file]"

set block [ord::get_db_block]
set new_cells [dict create]
set channel [open $out/eco1_new_cells.txt]
foreach name [split [read $channel] \n] {
  if { $name eq "" } { continue }
  set inst [$block findInst $name]
  if { $inst == "NULL" } { utl::error FLW 340 "new cell $name is not in 6_final.odb" }
  dict set new_cells $name $inst
}
close $channel
foreach inst [$block getInsts] {
  if { [string match eco1_hold_* [$inst getName]] } { dict set new_cells [$inst getName] $inst }
}

proc pin_of { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Read a net's total load from report_net, in the Liberty unit (pF)
proc net_load { net } {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $net]
  set text [sta::redirect_string_end]
  set number {[0-9.]+(?:e[-+]?[0-9]+)?}
  if { ![regexp "Total capacitance:\\s*($number)(?:-($number))?" $text -> low high] } {
    utl::error FLW 342 "no total capacitance for [get_full_name $net]: $text"
  }
  return [expr { $high eq "" ? $low : max($low, $high) }]
}

proc slack_of { pin kind } {
  set value [get_property $pin slack_$kind]
  if { ![string is double -strict $value] || abs($value) > 1e6 } { return "" }
  return $value
}

# Report the whole design
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set report [open $report_file w]
puts $report [format "%s corner: setup WNS %.3f ns, hold WNS %.3f ns" $corner $setup $hold]

# Find the worst slack through the new cells
set pins {}
set nets [dict create]
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
    lappend pins [pin_of $iterm]
    if { [$iterm isOutputSignal] } { dict set nets [$net getName] $iterm }
  }
}
set new_setup ""
set new_hold ""
foreach pin $pins {
  set value [slack_of $pin max]
  if { $value ne "" && ($new_setup eq "" || $value < $new_setup) } { set new_setup $value }
  set value [slack_of $pin min]
  if { $value ne "" && ($new_hold eq "" || $value < $new_hold) } { set new_hold $value }
}
if { $new_setup eq "" || $new_hold eq "" } {
  utl::error FLW 341 "no timed path through the new cells at the $corner corner"
}
set figures [format "timing: %s corner: setup WNS %.3f ns, hold WNS %.3f ns; through the %d new cells setup %.3f ns, hold %.3f ns" \
  $corner $setup $hold [dict size $new_cells] $new_setup $new_hold]
puts $report $figures
close $report
puts $figures

# Write the worst paths through the new cells
report_checks -path_delay max -through $pins -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file
report_checks -path_delay min -through $pins -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $report_file

# Report the slew and load of every new net
# The limits are judged by report_check_types over the whole design, and a
# new net is over a limit when one of its pins stands in that list.
set violators_file $::env(REPORTS_DIR)/eco1_rules_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $violators_file
set channel [open $violators_file]
set violators [dict create]
foreach line [split [read $channel] \n] {
  if { [regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> name] } { dict set violators $name 1 }
}
close $channel
set report [open $report_file a]
puts $report "\nNew nets: driver, worst slew, load"
set worst_slew 0.0
set worst_load 0.0
set misses 0
dict for {name iterm} $nets {
  set pin [pin_of $iterm]
  set sta_net [get_nets -of_objects $pin]
  set slew 0.0
  set over ""
  foreach member [get_pins -of_objects $sta_net] {
    set value [get_property $member slew_max]
    if { [string is double -strict $value] } { set slew [expr { max($slew, $value) }] }
    if { [dict exists $violators [get_full_name $member]] } { set over " over a limit" }
  }
  if { $over ne "" } { incr misses }
  set load [net_load $sta_net]
  puts $report [format "%-60s %-50s %.3f ns %.2f fF%s" $name [get_full_name $pin] $slew [expr { $load * 1e3 }] $over]
  set worst_slew [expr { max($worst_slew, $slew) }]
  set worst_load [expr { max($worst_load, $load) }]
}
set figures [format "timing: %s corner: %d new nets, worst slew %.3f ns, worst load %.2f fF, %d over a limit" \
  $corner [dict size $nets] $worst_slew [expr { $worst_load * 1e3 }] $misses]
puts $report $figures
close $report
puts $figures

# Delay the new data pins that miss hold
# Only new nets get delay cells, each in front of a register's D pin, so no
# start cell moves or changes. The run is then placed and routed again.
if { $new_hold >= 0.0 } { exit }
set added 0
set dbu [$block getDbUnitsPerMicron]
dict for {name inst} $new_cells {
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" } { continue }
    foreach load [$net getITerms] {
      if { [[$load getMTerm] getName] ne "D" || ![string match sg13g2_*df* [[[$load getInst] getMaster] getName]] } { continue }
      set pin [pin_of $load]
      set rounds 0
      while { [slack_of $pin min] ne "" && [slack_of $pin min] < 0.0 && $rounds < 3 } {
        lassign [[$load getInst] getLocation] x y
        incr added
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin \
          -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
          -buffer_name eco1_hold_$added -net_name eco1_hold_net_$added
        incr rounds
      }
      puts [format "timing: %s hold slack %.3f ns after %d delay cells" [get_full_name $pin] [slack_of $pin min] $rounds]
    }
  }
}
if { $added > 0 } {
  write_db $out/eco1_hold.odb
  puts "timing: $added delay cells added, wrote eco1_hold.odb"
}
