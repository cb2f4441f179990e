# Armyworm ECO: procedures that the route and repair steps share

set eco_sdc_file [file join [file dirname [file dirname [file dirname [file normalize [info script]]]]] \
  constraints func.sdc]

# Open a database for timing at the slow corner, func mode, clocks propagated
proc eco_open_slow { odb } {
  foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::eco_sdc_file
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  return [ord::get_db_block]
}

# Read a list of names, one to a line, with no comment line
proc eco_read_names { path } {
  if { ![file exists $path] } { utl::error FLW 340 "$path does not exist" }
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if { $line ne "" && ![string match #* $line] } { lappend names $line }
  }
  close $channel
  return $names
}

# Read guide files into a dictionary of net name and guides
# A net in a later file takes that file's guides.
proc eco_read_guides { paths } {
  set guides [dict create]
  foreach path $paths {
    if { ![file exists $path] } { utl::error FLW 341 "$path does not exist" }
    set read [dict create]
    set channel [open $path]
    while { [gets $channel line] >= 0 } {
      if { [llength $line] != 8 } { utl::error FLW 342 "unparsed line in [file tail $path]: $line" }
      dict lappend read [lindex $line 0] [lrange $line 1 end]
    }
    close $channel
    set guides [dict merge $guides $read]
  }
  return $guides
}

# Take out a net's wire and guides and put in the given guides
proc eco_put_guides { net guides } {
  set tech [[ord::get_db] getTech]
  if { [$net getWire] != "NULL" } { odb::dbWire_destroy [$net getWire] }
  foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 to_term
    set made [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via_layer] \
      [odb::new_Rect $x0 $y0 $x1 $y1] 0]
    $made setIsConnectedToTerm $to_term
  }
}

# Make each named net again under its own name
# The incremental global route takes up only nets made after it starts.
proc eco_remake_nets { block names suffix } {
  foreach name $names {
    set net [$block findNet $name]
    if { $net == "NULL" } { utl::error FLW 343 "net $name is not in the database" }
    if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
    set fresh [odb::dbNet_create $block "${name}.$suffix"]
    $fresh setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $fresh
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
      $bterm connect $fresh
    }
    odb::dbNet_destroy $net
    $fresh rename $name
  }
}

# Repair slew, capacitance, fanout and setup on the nets that new cells drive
# Every start cell and start net is held but the start cells that such a net
# loads, which the buffering needs to reach; the setup repair would resize
# those, so they are held for it too. Returns each cell's master before the
# repair, by name, and fails if the repair resized or removed a start cell.
proc eco_repair_new_nets { block new_cells } {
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
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if { [dict exists $new_cells $name] } { continue }
    if { $inst == "NULL" } { utl::error FLW 344 "the repair removed start cell $name" }
    if { [[$inst getMaster] getName] ne $master } { utl::error FLW 345 "the repair resized start cell $name" }
  }
  return $masters
}

# Repair the new nets and legalize the repair's cells
# Drops the new cells that the repair removed from the dictionary named by
# new_cells_name, reports the figures under the label, and returns the cells
# that the repair added, and a dictionary of the added and resized cells'
# names.
proc eco_repair_and_legalize { block new_cells_name label } {
  upvar 1 $new_cells_name new_cells
  set masters [eco_repair_new_nets $block $new_cells]
  set added {}
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $masters $name] } {
      lappend added $inst
    } elseif { [dict get $masters $name] ne [[$inst getMaster] getName] } {
      lappend resized $inst
    }
  }
  set removed 0
  foreach name [dict keys $new_cells] {
    if { [$block findInst $name] == "NULL" } {
      dict unset new_cells $name
      incr removed
    }
  }
  puts "$label: [llength $added] cells added, [llength $resized] new cells resized, $removed new cells removed"
  eco_legalize $block [concat $added $resized]
  set moving [dict create]
  foreach inst [concat $added $resized] { dict set moving [$inst getName] 1 }
  return [list $added $moving]
}

# Legalize the given cells with every other cell locked
# Each keeps two free sites on either side, as the new cells of the place
# step do. Fails if a locked cell moved.
proc eco_legalize { block cells } {
  set moving [dict create]
  foreach inst $cells { dict set moving [$inst getName] 1 }
  set locked {}
  set places [dict create]
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    if { ![dict exists $moving [$inst getName]] } {
      dict set places [$inst getName] [$inst getLocation]
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  foreach inst $cells { dpl::set_padding_inst $inst 2 2 }
  detailed_placement
  foreach inst $cells { dpl::set_padding_inst $inst 0 0 }
  check_placement -verbose
  foreach inst $locked {
    $inst setPlacementStatus PLACED
    if { [dict get $places [$inst getName]] ne [$inst getLocation] } {
      utl::error FLW 346 "locked cell [$inst getName] moved in legalization"
    }
  }
}

# Write the new cells' list with the repair's cells, and add their boxes
proc eco_write_new_cells { block out new_cells added } {
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $out/eco1_new_cells.txt w]
  foreach name [lsort [concat [dict keys $new_cells] [lmap inst $added { $inst getName }]]] {
    puts $channel $name
  }
  close $channel
  set channel [open $out/eco1_new_boxes.txt a]
  foreach inst $added {
    set box [$inst getBBox]
    puts $channel [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] \
      [expr { [$box yMin] / double($dbu) }] [expr { [$box xMax] / double($dbu) }] \
      [expr { [$box yMax] / double($dbu) }]]
  }
  close $channel
}
