# Armyworm ECO placement

set out $::env(ECO_OUT)
set fill_cells $::env(FILL_CELLS)
puts "place: start $::env(ECO_START)"
puts "place: edited $::env(ECO_EDITED)"

# Read the start names
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
set start [dict create]
foreach inst [[[$start_db getChip] getBlock] getInsts] {
  dict set start [$inst getName] 1
}
odb::dbDatabase_destroy $start_db

read_db $::env(ECO_EDITED)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Remove the fill cells
set fillers 0
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] in $fill_cells } {
    odb::dbInst_destroy $inst
    incr fillers
  } elseif { [$master getType] eq "CORE_SPACER" } {
    incr spacers
  }
}
if { $spacers > 0 } {
  utl::error FLW 300 "$spacers core spacer cells are not of FILL_CELLS ($fill_cells)"
}
puts "place: $fillers fill cells removed"

# Lock the start cells and note where the new ones start
set status [dict create]
set initial [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start $name] } {
    dict set status $name [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    if { [$inst getPlacementStatus] ne "PLACED" } {
      utl::error FLW 301 "new cell $name is [$inst getPlacementStatus], not PLACED"
    }
    dict set initial $name [$inst getLocation]
  }
}
if { [dict size $initial] == 0 } {
  utl::error FLW 302 "the edited database holds no cell that the start lacks"
}
puts "place: [dict size $status] start cells locked, [dict size $initial] new cells"

# Check the edit's own list of added cells
foreach listed_file [list cells_added.txt added_instances.txt] {
  set listed_file [file join [file dirname $::env(ECO_EDITED)] $listed_file]
  if { ![file exists $listed_file] } { continue }
  set channel [open $listed_file]
  set listed [lsearch -all -inline -not [split [read $channel] \n] ""]
  close $channel
  set unlisted 0
  foreach name [dict keys $initial] {
    if { $name ni $listed && [string map {\\ {}} $name] ni $listed } { incr unlisted }
  }
  puts "place: [file tail $listed_file] lists [llength $listed] cells, $unlisted new cells are not on it"
  break
}

# Repair the new logic at the placement estimate
# The cone gates start at the centroids of their pins, and in a trial some X1
# gates drove wires of a millimetre or more (3.5 ns of slew and -14 ns of setup
# at slow after routing). Only the nets that new cells drive are open to the
# repair. Every other net is held, and so is every start cell but those that
# such a net loads, which the buffering needs to reach.
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_sdc [file rootname $::env(ECO_START)].sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
# Split the new loads off the start nets that they join
# A start net keeps its start loads on its own wire, and a buffer beside the
# start pin nearest to the new loads takes them, so that the repair can buffer
# them without touching the start wiring. A lone new load within 100 um joins
# the start net itself. Where the start loads and the new ones together pass
# the fanout limit of 8 (64 position nets with eight start loads each in run
# r28), the buffer also takes the start loads with the most setup slack, down to
# seven on the start driver. Clock nets are left.
set split_distance [expr { 100 * $dbu }]
set fanout_limit 8
estimate_parasitics -placement
set splits 0
set moved_loads 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND CLOCK } } { continue }
  set driver_new 0
  set driven 0
  set pins {}
  set start_loads {}
  set start_points {}
  set clocked 0
  set sx 0
  set sy 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found x y
    if { [$iterm isOutputSignal] } {
      set driven 1
      if { [dict exists $initial $inst_name] } { set driver_new 1 }
      set dx $x
      set dy $y
      lappend start_points [list $x $y]
    } elseif { [$iterm isInputSignal] && [dict exists $initial $inst_name] } {
      if { [[$iterm getMTerm] getName] eq "CLK" } { set clocked 1 }
      lappend pins [get_pins [string map {\\ {}} $inst_name]/[[$iterm getMTerm] getName]]
      incr sx $x
      incr sy $y
    } elseif { [$iterm isInputSignal] } {
      set pin [get_pins [string map {\\ {}} $inst_name]/[[$iterm getMTerm] getName]]
      lappend start_loads [list $pin $x $y]
      lappend start_points [list $x $y]
    }
  }
  if { !$driven || $driver_new || $clocked || [llength $pins] == 0 } { continue }
  set n [llength $pins]
  set cx [expr { $sx / $n }]
  set cy [expr { $sy / $n }]
  set far [expr { abs($cx - $dx) + abs($cy - $dy) >= $split_distance }]
  set crowded [expr { [llength $start_loads] + $n > $fanout_limit }]
  if { $n == 1 && !$far && !$crowded } { continue }
  set excess [expr { [llength $start_loads] + 1 - $fanout_limit }]
  if { $excess > 0 } {
    set ranked {}
    foreach load $start_loads {
      set slack [get_property [lindex $load 0] slack_max]
      if { $slack eq "INF" || $slack eq "" } { set slack 1e30 }
      lappend ranked [list $slack {*}$load]
    }
    foreach load [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr { $excess - 1 }]] {
      lappend pins [lindex $load 1]
      incr moved_loads
    }
  }
  set best ""
  foreach point $start_points {
    lassign $point px py
    set distance [expr { abs($px - $cx) + abs($py - $cy) }]
    if { $best eq "" || $distance < [lindex $best 0] } { set best [list $distance $px $py] }
  }
  incr splits
  insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [string map {\\ {}} [$net getName]]] -load_pins $pins \
    -location [list [expr { [lindex $best 1] / double($dbu) }] [expr { [lindex $best 2] / double($dbu) }]] \
    -buffer_name eco1_split_$splits -net_name eco1_split_net_$splits
}
puts "place: $moved_loads start loads join the split buffers to keep their drivers' fanout"
puts "place: $splits start nets give their new loads to a buffer"
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $status $name] && ![dict exists $initial $name] } {
    dict set initial $name [$inst getLocation]
  }
}

# Find the crowded parts of the start layout
# In a trial with the guides of a global route past the start wires' tracks,
# 5,033 of the detailed router's 5,294 violations after four iterations lay in
# one 200 by 400 um patch east of a delay memory, 77% of them on Metal2, where
# the start cells cover 60 to 70% of each 50 um square and the new cells took
# it to 80%. The squares where start cells, without fill, cover more than
# ECO_DENSITY_CAP (0.6) are blocked for the new cells while they are legalized.
set cap [expr { [info exists ::env(ECO_DENSITY_CAP)] ? $::env(ECO_DENSITY_CAP) : 0.6 }]
set square [expr { 50 * $dbu }]
set core [$block getCoreArea]
set cover [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $status [$inst getName]] } { continue }
  set master [$inst getMaster]
  if { [$master isBlock] || [$master isPad] || [$master isCover] } { continue }
  set box [$inst getBBox]
  set key [list [expr { ([$box xMin] - [$core xMin]) / $square }] [expr { ([$box yMin] - [$core yMin]) / $square }]]
  dict set cover $key [expr { [dict exists $cover $key] ? [dict get $cover $key] : 0.0 }]
  dict set cover $key [expr { [dict get $cover $key] + double([$box getDX]) * [$box getDY] }]
}
set crowded {}
dict for {key area} $cover {
  if { $area > $cap * double($square) * $square } { lappend crowded $key }
}
puts "place: [llength $crowded] of [dict size $cover] squares of 50 um covered over $cap by start cells"

# Repair and legalize twice
# Legalization moves new cells up to 280 um where the start layout is full, so
# the second pass repairs the nets at their legal places. With one pass, a
# global route of the whole design timed run r29's placement at -2.145 ns on
# nets that the placement estimate had read as short.
for { set pass 1 } { $pass <= 2 } { incr pass } {
  set open_loads [dict create]
  set held_nets 0
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } { continue }
    set new_driver 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] && [dict exists $initial [[$iterm getInst] getName]] } {
        set new_driver 1
      }
    }
    if { $new_driver } {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { dict set open_loads [[$iterm getInst] getName] 1 }
      }
    } else {
      $net setDoNotTouch 1
      incr held_nets
    }
  }
  set held_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $status $name] && ![dict exists $open_loads $name] } {
      $inst setDoNotTouch 1
      incr held_cells
    }
  }
  puts "place: $held_cells start cells and $held_nets nets held for the repair"
  estimate_parasitics -placement
  repair_design -max_wire_length $::env(MAX_WIRE_UM) -slew_margin $::env(SLEW_MARGIN) \
    -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0.2 -skip_pin_swap -skip_gate_cloning
  foreach inst [$block getInsts] {
    if { [$inst isDoNotTouch] } { $inst setDoNotTouch 0 }
  }
  foreach net [$block getNets] {
    if { [$net isDoNotTouch] } { $net setDoNotTouch 0 }
  }
  set repaired 0
  foreach name [dict keys $initial] {
    if { [$block findInst $name] == "NULL" } {
      dict unset initial $name
      incr repaired -1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $status $name] && ![dict exists $initial $name] } {
      dict set initial $name [$inst getLocation]
      incr repaired
    }
  }
  puts "place: pass $pass, the repair added $repaired cells, net of any it removed"
  report_worst_slack -max

  # Legalize the new cells
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  # Keep two free sites on each side of every new cell
  # Drawn together, the cones' pins crowded Metal2 among the start wiring, and
  # the detailed router stood at 1,329 violations after ten iterations (run
  # r29). With the sites kept free it went from 13,665 to none in eleven.
  foreach name [dict keys $initial] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } { dpl::set_padding_inst $inst 2 2 }
  }
  set blockages {}
  foreach key $crowded {
    lassign $key column row
    set x0 [expr { [$core xMin] + $column * $square }]
    set y0 [expr { [$core yMin] + $row * $square }]
    lappend blockages [odb::dbBlockage_create $block $x0 $y0 \
      [expr { min($x0 + $square, [$core xMax]) }] [expr { min($y0 + $square, [$core yMax]) }]]
  }
  detailed_placement
  foreach blockage $blockages { odb::dbBlockage_destroy $blockage }
  foreach name [dict keys $initial] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } { dpl::set_padding_inst $inst 0 0 }
  }
  check_placement -verbose
}

# Restore the start statuses
dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}

# Report how far the new cells went
set report [open $::env(REPORTS_DIR)/eco1_place.rpt w]
set worst 0.0
set worst_name ""
set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
set names [open $out/eco1_new_cells.txt w]
set outlines [open $out/eco1_new_boxes.txt w]
dict for {name location} $initial {
  set inst [$block findInst $name]
  lassign $location ix iy
  lassign [$inst getLocation] fx fy
  set distance [expr { (abs($fx - $ix) + abs($fy - $iy)) / double($dbu) }]
  puts $report [format "%-70s %-22s %9.2f %9.2f  moved %7.2f um" $name [[$inst getMaster] getName] \
    [expr { $fx / double($dbu) }] [expr { $fy / double($dbu) }] $distance]
  puts $names $name
  if { $distance > $worst } {
    set worst $distance
    set worst_name $name
  }
  set box [$inst getBBox]
  puts $outlines [format "%.3f %.3f %.3f %.3f" [expr { [$box xMin] / double($dbu) }] [expr { [$box yMin] / double($dbu) }] \
    [expr { [$box xMax] / double($dbu) }] [expr { [$box yMax] / double($dbu) }]]
  set x0 [expr { min($x0, [$box xMin]) }]
  set y0 [expr { min($y0, [$box yMin]) }]
  set x1 [expr { max($x1, [$box xMax]) }]
  set y1 [expr { max($y1, [$box yMax]) }]
}
close $names
close $outlines
set figures [format "place: %d new cells legalized, largest displacement %.2f um (%s)" \
  [dict size $initial] $worst $worst_name]
puts $report $figures
close $report
puts $figures

# Note the window around the change for the picture
set channel [open $out/eco1_window.txt w]
puts $channel [format "%.2f %.2f %.2f %.2f" [expr { $x0 / double($dbu) }] [expr { $y0 / double($dbu) }] \
  [expr { $x1 / double($dbu) }] [expr { $y1 / double($dbu) }]]
close $channel

write_db $out/eco1_placed.odb
puts "place: wrote eco1_placed.odb"
