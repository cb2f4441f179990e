# Armyworm ECO repair on the global route

# The guide step routes the listed nets globally past the start wires'
# tracks, with the release's own layer adjustments, which keep room on Metal2
# and Metal3 for the detailed router. Some new nets go round crowded patches
# on those guides, and the placement estimate does not see it: on trial t39's
# guides the new nets timed at -8.39 ns at slow, and routed on them at
# -16.44 ns. Here the guides are put on the listed nets and the new nets are
# repaired for slew, capacitance, fanout and setup on the parasitics of those
# guides, with every start cell and start net held (a probe of the same repair
# in the guide step's own session read +0.112 ns after it).

set out $::env(ECO_OUT)
set sdc_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints func.sdc]

proc read_names { path } {
  if { ![file exists $path] } { utl::error FLW 360 "$path does not exist" }
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if { $line ne "" } { lappend names $line }
  }
  close $channel
  return $names
}

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $out/eco1_placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

# Put the guide step's guides on the listed nets and take out their wires
set guides [dict create]
set guide_file $out/eco1_route_guides.txt
if { ![file exists $guide_file] } { utl::error FLW 361 "$guide_file does not exist" }
set channel [open $guide_file]
while { [gets $channel line] >= 0 } {
  if { [llength $line] != 8 } { utl::error FLW 362 "unparsed line in [file tail $guide_file]: $line" }
  dict lappend guides [lindex $line 0] [lrange $line 1 end]
}
close $channel
set listed [read_names $out/eco1_routed_nets.txt]
foreach name $listed {
  set net [$block findNet $name]
  if { $net == "NULL" } { utl::error FLW 363 "listed net $name is not in eco1_placed.odb" }
  if { ![dict exists $guides $name] } { utl::error FLW 364 "listed net $name has no guide of the guide step" }
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide [dict get $guides $name] {
    lassign $guide layer via_layer x0 y0 x1 y1 to_term
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $made setIsConnectedToTerm $to_term
  }
}
puts "grepair: guides put on [llength $listed] listed nets"

# Read the new cells of the place step
set new_cells [dict create]
foreach name [read_names $out/eco1_new_cells.txt] {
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

# Hold every start cell and start net
# Only the nets that new cells drive are open to the repair, and the start
# cells that such a net loads, which the buffering needs to reach.
set open_loads [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } } { continue }
  set new_driver 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [dict exists $new_cells [[$iterm getInst] getName]] } { set new_driver 1 }
  }
  if { $new_driver } {
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } { dict set open_loads [[$iterm getInst] getName] 1 }
    }
  } else {
    $net setDoNotTouch 1
  }
}
set masters [dict create]
set nets_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  dict set nets_of $name $pins
  if { ![dict exists $new_cells $name] && ![dict exists $open_loads $name] } { $inst setDoNotTouch 1 }
}

# Repair slew, capacitance, fanout and setup on the new nets
# The setup repair would resize a start cell that a new net loads, so those
# are held for it too.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach name [dict keys $open_loads] {
  if { ![dict exists $new_cells $name] } {
    set inst [$block findInst $name]
    if { $inst != "NULL" } { $inst setDoNotTouch 1 }
  }
}
repair_timing -setup -setup_margin 0.1 -skip_pin_swap -skip_gate_cloning
foreach inst [$block getInsts] {
  if { [$inst isDoNotTouch] } { $inst setDoNotTouch 0 }
}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } { $net setDoNotTouch 0 }
}

# Find the cells that the repair added, resized or removed
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    lappend added $inst
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend resized $inst
    if { ![dict exists $new_cells $name] } { utl::error FLW 366 "the repair resized start cell $name" }
  }
}
set removed 0
dict for {name master} $masters {
  if { [$block findInst $name] == "NULL" } {
    incr removed
    if { ![dict exists $new_cells $name] } { utl::error FLW 367 "the repair removed start cell $name" }
    dict unset new_cells $name
  }
}
puts "grepair: [llength $added] cells added, [llength $resized] new cells resized, $removed new cells removed"

# Legalize the repair's cells with every other cell locked
set moving [dict create]
foreach inst [concat $added $resized] { dict set moving [$inst getName] 1 }
set locked {}
set places [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] ne "PLACED" } { continue }
  dict set places [$inst getName] [$inst getLocation]
  if { ![dict exists $moving [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
foreach name [dict keys $moving] { dpl::set_padding_inst [$block findInst $name] 2 2 }
detailed_placement
foreach name [dict keys $moving] { dpl::set_padding_inst [$block findInst $name] 0 0 }
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# List the nets whose pins the repair changed
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $moving $name] && [dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] } {
    utl::error FLW 368 "locked cell $name moved in legalization"
  }
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [expr { $net == "NULL" ? "" : [$net getName] }]
  }
  if { [dict exists $moving $name] || ![dict exists $nets_of $name] || [dict get $nets_of $name] ne $pins } {
    foreach net_name $pins {
      set net [$block findNet $net_name]
      if { $net_name ne "" && [$net getSigType] ni { POWER GROUND } && ![$net isSpecial] } {
        dict set nets $net_name 1
      }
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

# Add the repair's cells to the new cells
set channel [open $out/eco1_new_cells.txt w]
foreach name [lsort [concat [dict keys $new_cells] [lmap inst $added { $inst getName }]]] {
  puts $channel $name
}
close $channel
set channel [open $out/eco1_new_boxes.txt a]
foreach inst $added {
  set box [$inst getBBox]
  puts $channel [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
close $channel

# Time the repaired design on the guides, the repair's nets on the estimate
estimate_parasitics -global_routing
puts "grepair: after the repair"
report_worst_slack -max
write_db $out/eco1_grepaired.odb
puts "grepair: wrote eco1_grepaired.odb"
