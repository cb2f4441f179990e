# Firing window breakdown

set check_name fire_breakdown
source [file join [file dirname [file normalize [info script]]] checks timing_session.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre { cell } {
  global dbu
  set box [[sta::sta_to_db_inst $cell] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# List the driver pins from the clk pad down to a clock pin
proc clock_drivers { pin } {
  set drivers {}
  while { 1 } {
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] != 1 } { break }
    set drivers [linsert $drivers 0 $driver]
    set pin ""
    foreach input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction==input"] {
      if { [sta::is_clock $input] } {
        set pin $input
        break
      }
    }
    if { $pin == "" } { break }
  }
  return $drivers
}

# Time each fire pad's rising edge at the register clock, Q, c2p and pad
# The stages are taken from the same late and early paths that the firing
# window check times, so their sums are its edges.
proc time_edges {} {
  global arrival register pad own_master gates c2p_slew
  for { set element 0 } { $element < 16 } { incr element } {
    set port [get_ports -quiet "fire\[$element\]"]
    if { [llength $port] != 1 } { session_fail "no port fire\[$element\]" }
    foreach delay { max min } {
      set ends [find_timing_paths -rise_to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if { [llength $ends] != 1 } { session_fail "no $delay rising path to fire\[$element\]" }
      set end [lindex $ends 0]
      set edge [expr { [$end data_arrival_time] * 1e9 }]
      set clock [get_property $end startpoint_clock]
      if { $clock == "NULL" || [get_full_name $clock] != "clk_core" } {
        session_fail "the $delay path to fire\[$element\] does not start at a clk_core register"
      }
      set points [get_property $end points]
      set q [get_property [lindex $points 0] pin]
      set q_time [get_property [lindex $points 0] arrival]
      set pad_pin [get_property [lindex $points end-1] pin]
      set c2p [get_property [lindex $points end-2] pin]
      set c2p_time [get_property [lindex $points end-2] arrival]
      set path_pins [lmap point [lrange $points 1 end-3] { get_property $point pin }]
      set pad_cell [get_cells -of_objects $pad_pin]
      if { [get_full_name [get_property [lindex $points end] pin]] != "fire\[$element\]" ||
           ![string match sg13g2_IOPadOut* [get_property $pad_cell ref_name]] ||
           [get_full_name [get_cells -of_objects $c2p]] != [get_full_name $pad_cell] } {
        session_fail "fire\[$element\] does not leave through an output pad cell ([get_full_name $pad_pin])"
      }
      set register($element) [get_cells -of_objects $q]
      set pad($element) $pad_cell
      if { ![info exists own_master($element)] } { set own_master($element) [get_property $pad_cell ref_name] }
      set clock_pin [get_pins -of_objects $register($element) -filter "is_clock==1"]
      if { [llength $clock_pin] != 1 } { session_fail "[get_full_name $register($element)] has no single clock pin" }
      foreach pin $path_pins {
        set cell [get_cells -of_objects $pin]
        dict set gates [get_full_name $cell] $cell
      }
      set arrival($element,$delay) [list [get_property $clock_pin arrival_${delay}_rise] $q_time $c2p_time $edge]
      set c2p_slew($element,$delay) [get_property $c2p slew_${delay}_rise]
    }
  }
}

# Split the window between the latest late edge and the earliest early edge
proc report_window { title } {
  global arrival c2p_slew corner common credit window
  set latest 0
  set earliest 0
  for { set element 1 } { $element < 16 } { incr element } {
    if { [lindex $arrival($element,max) 3] > [lindex $arrival($latest,max) 3] } { set latest $element }
    if { [lindex $arrival($element,min) 3] < [lindex $arrival($earliest,min) 3] } { set earliest $element }
  }
  set late [concat [get_property $common arrival_max_rise] $arrival($latest,max)]
  set early [concat [get_property $common arrival_min_rise] $arrival($earliest,min)]
  set window [expr { [lindex $late end] - [lindex $early end] - $credit }]
  puts [format "fire_breakdown: %s corner, %s: window %.3f ns, latest fire\[%d\] late, earliest fire\[%d\] early" \
    $corner $title $window $latest $earliest]
  puts [format "  %-28s %7s %7s %7s" stage late early share]
  set previous_late 0.0
  set previous_early 0.0
  set adjust $credit
  foreach stage { "clock path shared by all 16" "clock tree below it" "clock to output" \
                  "gates to c2p" "pad, c2p to pad at 10 pF" } late_time $late early_time $early {
    set late_delay [expr { $late_time - $previous_late }]
    set early_delay [expr { $early_time - $previous_early }]
    puts [format "  %-28s %7.3f %7.3f %7.3f" $stage $late_delay $early_delay \
      [expr { $late_delay - $early_delay - $adjust }]]
    set previous_late $late_time
    set previous_early $early_time
    set adjust 0.0
  }
  puts [format "  %-28s %7.3f %7.3f" "slew at c2p" $c2p_slew($latest,max) $c2p_slew($earliest,min)]
  flush stdout
}

set gates [dict create]
puts "fire_breakdown: timing the 16 fire edges"
flush stdout
time_edges

# Find the last clock pin that all 16 registers share
set chains {}
for { set element 0 } { $element < 16 } { incr element } {
  lappend chains [clock_drivers [get_pins -of_objects $register($element) -filter "is_clock==1"]]
}
set depth 0
while { [lindex $chains 0 $depth] != "" } {
  set pin [lindex $chains 0 $depth]
  set same 1
  foreach chain $chains {
    if { [lindex $chain $depth] != $pin } { set same 0 }
  }
  if { !$same } { break }
  set common $pin
  incr depth
}
if { $depth == 0 } { session_fail "the fire registers share no clock path" }
set credit [expr { min([get_property $common arrival_max_rise] - [get_property $common arrival_min_rise],
                       [get_property $common arrival_max_fall] - [get_property $common arrival_min_fall]) }]
set common_cell [get_cells -of_objects $common]
puts [format "fire_breakdown: last common clock pin %s (%s, centre %.1f, %.1f um), depth %d counting the clk pad; rise %.3f ns late, %.3f ns early; credit %.3f ns" \
  [get_full_name $common] [get_property $common_cell ref_name] {*}[centre $common_cell] $depth \
  [get_property $common arrival_max_rise] [get_property $common arrival_min_rise] $credit]

# List the registers, their tree below the common pin and their pads
puts [format "  %-8s %-17s %-17s %-6s %-17s %-17s %s" element "register x, y um" "pad x, y um" levels \
  "tree late, early" "edge early, late" "buffers below"]
for { set element 0 } { $element < 16 } { incr element } {
  set below [lrange [lindex $chains $element] $depth end]
  puts [format "  %-8s %8.1f %8.1f %8.1f %8.1f %6d %8.3f %8.3f %8.3f %8.3f  %s" "fire\[$element\]" \
    {*}[centre $register($element)] {*}[centre $pad($element)] [llength $below] \
    [expr { [lindex $arrival($element,max) 0] - [get_property $common arrival_max_rise] }] \
    [expr { [lindex $arrival($element,min) 0] - [get_property $common arrival_min_rise] }] \
    [lindex $arrival($element,min) 3] [lindex $arrival($element,max) 3] \
    [lmap pin $below { get_full_name [get_cells -of_objects $pin] }]]
}
report_window "as timed"

# Time the same layout with 30 mA pads
# The swap is made in memory only and the database is never written.
proc swap_pads { masters } {
  global pad
  for { set element 0 } { $element < 16 } { incr element } {
    replace_cell $pad($element) [lindex $masters $element]
  }
  sta::delays_invalid
}
swap_pads [lrepeat 16 sg13g2_IOPadOut30mA]
time_edges
report_window "sg13g2_IOPadOut30mA pads"

# Take out the slews of constant inputs on the fire paths
# The timer merges into a gate's output slew the slews of every input arc,
# including arcs whose input case analysis holds constant, such as extest at
# the boundary-scan output gates. Disabling those inputs times each gate on
# its functional input alone.
set constants {}
foreach cell [dict values $gates] {
  foreach input [get_pins -of_objects $cell -filter "direction==input"] {
    if { [sta::pin_sim_logic_value $input] in { 0 1 } } { lappend constants $input }
  }
}
puts "fire_breakdown: [llength $constants] constant inputs on the [dict size $gates] gates of the fire paths"
if { $constants != {} } {
  set_disable_timing $constants
  sta::delays_invalid
}
time_edges
report_window "sg13g2_IOPadOut30mA pads, no slew from constant inputs"

# Put the pads back
swap_pads [lmap element [lsort -integer [array names own_master]] { set own_master($element) }]
time_edges
report_window "own pads, no slew from constant inputs"
puts "fire_breakdown: done"
