# Armyworm ECO repair on the routed wires

set out $::env(ECO_OUT)

set sdc_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] constraints func.sdc]

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $out/eco1_routed.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# Read the new cells of the place step
# A list left by an earlier run of this step may name repair cells that this
# database lacks, and those are dropped.
set new_cells [dict create]
set channel [open $out/eco1_new_cells.txt]
foreach name [split [read $channel] \n] {
  if { $name ne "" && [$block findInst $name] != "NULL" } { dict set new_cells $name 1 }
}
close $channel
puts "repair: [dict size $new_cells] new cells in eco1_routed.odb"

# Read the routed extraction at the slow corner
read_spef $out/eco1_routed_slow.spef
puts "repair: routed extraction before the repair"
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set masters $name [[$inst getMaster] getName]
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

# Find the cells that the repair added or resized
set added {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $masters $name] } {
    lappend added $inst
  } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
    lappend resized $inst
    if { ![dict exists $new_cells $name] } { utl::error FLW 330 "the repair resized start cell $name" }
  }
}
set removed 0
dict for {name master} $masters {
  if { [$block findInst $name] == "NULL" } {
    incr removed
    if { ![dict exists $new_cells $name] } { utl::error FLW 331 "the repair removed start cell $name" }
    dict unset new_cells $name
  }
}
puts "repair: [llength $added] cells added, [llength $resized] new cells resized, $removed new cells removed"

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
detailed_placement
check_placement -verbose
foreach inst $locked { $inst setPlacementStatus PLACED }

# List every net whose pins changed for the guide and route steps
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set changed [dict exists $moving $name]
  if { !$changed && [dict exists $places $name] && [dict get $places $name] ne [$inst getLocation] } {
    utl::error FLW 332 "locked cell $name moved in legalization"
  }
  if { !$changed } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni { POWER GROUND } && ![$net isSpecial] } {
      dict set nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set nets [$net getName] 1
  }
}
set channel [open $out/eco1_repair_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $channel $name
}
close $channel
puts "repair: [dict size $nets] nets to route again"

# Add the repair's cells to the new cells
set channel [open $out/eco1_new_cells.txt w]
foreach name [lsort [concat [dict keys $new_cells] [lmap inst $added { $inst getName }]]] {
  puts $channel $name
}
close $channel
set channel [open $out/eco1_new_boxes.txt a]
foreach inst $added {
  set box [$inst getBBox]
  set dbu [$block getDbUnitsPerMicron]
  puts $channel [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] \
    [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
}
close $channel
write_db $out/eco1_repair_edit.odb
puts "repair: wrote eco1_repair_edit.odb"
