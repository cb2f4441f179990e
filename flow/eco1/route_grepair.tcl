# Armyworm ECO repair on the global route

# The guide step routes the listed nets globally past the start wires'
# tracks, with placement's layer adjustments, which keep room on Metal2 and
# Metal3 for the detailed router. Some new nets go round crowded patches
# on those guides, and the placement estimate does not see it: on trial t39's
# guides the new nets timed at -8.39 ns at slow, and routed on them at
# -16.44 ns. Here the guides are put on the listed nets and the new nets are
# repaired for slew, capacitance, fanout and setup on the parasitics of those
# guides, with every start cell and start net held (a probe of the same repair
# in the guide step's own session read +0.112 ns after it).

set out $::env(ECO_OUT)
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
set block [eco_open_slow $out/eco1_placed.odb]
source $::env(FASTROUTE_TCL)

# Put the guide step's guides on the listed nets and take out their wires
set guides [eco_read_guides [list $out/eco1_route_guides.txt]]
set listed [eco_read_names $out/eco1_routed_nets.txt]
foreach name $listed {
  set net [$block findNet $name]
  if { $net == "NULL" } { utl::error FLW 363 "listed net $name is not in eco1_placed.odb" }
  if { ![dict exists $guides $name] } { utl::error FLW 364 "listed net $name has no guide of the guide step" }
  eco_put_guides $net [dict get $guides $name]
}
puts "grepair: guides put on [llength $listed] listed nets"

# Read the new cells of the place step
set new_cells [dict create]
foreach name [eco_read_names $out/eco1_new_cells.txt] {
  if { [$block findInst $name] == "NULL" } { utl::error FLW 365 "new cell $name is not in eco1_placed.odb" }
  dict set new_cells $name 1
}

# Time the design on the guides
# The start nets keep the guides of the release's own global route.
estimate_parasitics -global_routing
puts "grepair: on the guides before the repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note each cell's nets, repair the new nets and legalize the repair's cells
set nets_of [dict create]
foreach inst [$block getInsts] {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  dict set nets_of [$inst getName] $pins
}
lassign [eco_repair_and_legalize $block new_cells grepair] added moving

# List the nets whose pins the repair changed
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  if { [dict exists $moving $name] || ![dict exists $nets_of $name] || [dict get $nets_of $name] ne $pins } {
    foreach net_name $pins {
      if { $net_name eq "" } { continue }
      set net [$block findNet $net_name]
      if { [$net getSigType] ni { POWER GROUND } && ![$net isSpecial] } { dict set nets $net_name 1 }
    }
  }
}
set channel [open $out/eco1_grepair_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $channel $name
}
close $channel
puts "grepair: [dict size $nets] nets whose pins the repair changed"

# Every net to route, globally again and in detail: the listed nets that
# remain and the repair's nets
set all [dict create]
foreach name $listed {
  if { [$block findNet $name] != "NULL" } { dict set all $name 1 }
}
foreach name [dict keys $nets] { dict set all $name 1 }
set channel [open $out/eco1_grepair_all_nets.txt w]
foreach name [lsort [dict keys $all]] {
  puts $channel $name
}
close $channel
eco_write_new_cells $block $out $new_cells $added

# Time the repaired design on the guides, the repair's nets on the estimate
estimate_parasitics -global_routing
puts "grepair: after the repair"
report_worst_slack -max
write_db $out/eco1_grepaired.odb
puts "grepair: wrote eco1_grepaired.odb"
