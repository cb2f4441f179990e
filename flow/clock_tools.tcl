# Armyworm clock and timing measures

namespace eval ::armyworm {
  variable report ""
  variable walks [dict create]
  variable lead_goal 0.75
  variable lead_low 0.70
  variable lead_high 0.80
  variable sram_masters { RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist }
  variable clock_pads { u_pad_clk clk_core u_pad_adc_clk clk_adc u_pad_host_clk clk_host u_pad_tck clk_tck }
  variable fanout_limit 8
  namespace export *
}

# Log to the console and to the stage's clock report
proc ::armyworm::note { text } {
  variable report
  puts "clocks: $text"
  if { $report != "" } {
    puts $report $text
    flush $report
  }
}

proc ::armyworm::open_report { path } {
  variable report
  set report [open $path w]
  note "report of [file tail [file rootname $path]]"
}

proc ::armyworm::close_report { } {
  variable report
  close $report
  set report ""
}

# With both corners loaded, the worst maximum is the slow corner's late
# arrival and the least minimum is the fast corner's early one.
proc ::armyworm::slow_arrival { pin } {
  return [get_property $pin arrival_max_rise]
}

proc ::armyworm::fast_arrival { pin } {
  return [get_property $pin arrival_min_rise]
}

proc ::armyworm::mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc ::armyworm::pin_of { iterm } {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Sort unique pins or cells by name
# A plain lsort orders the handles by memory address, so the order changed
# between runs on the same database and every later stage came out different.
proc ::armyworm::iterms_by_name { iterms } {
  set named [dict create]
  foreach iterm $iterms {
    dict set named "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc ::armyworm::cells_by_name { cells } {
  set named [dict create]
  foreach cell $cells { dict set named [get_full_name $cell] $cell }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc ::armyworm::center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc ::armyworm::midpoint { a b } {
  return [list [expr { ([lindex $a 0] + [lindex $b 0]) / 2 }] [expr { ([lindex $a 1] + [lindex $b 1]) / 2 }]]
}

proc ::armyworm::distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

# Walk a clock pin's net up to its pad
# Each step is a net and its driver, and a branch may tap only the nets above
# the last gate or inverter. The result holds the steps, the tappable steps,
# the inversions and the pad.
proc ::armyworm::clock_walk { iterm } {
  variable walks
  set net [$iterm getNet]
  if { $net == "NULL" } {
    return [list {} {} 0 ""]
  }
  set key [$net getName]
  if { [dict exists $walks $key] } {
    return [dict get $walks $key]
  }
  set steps {}
  set last_break -1
  set inversions 0
  set pad ""
  while { $net != "NULL" } {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { break }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    lappend steps [list $net $driver]
    if { [string match sg13g2_IOPad* $master] } {
      set pad [$inst getName]
      break
    }
    if { [string match sg13g2_inv_* $master] } {
      incr inversions
      set last_break [expr { [llength $steps] - 1 }]
      set net [[$inst findITerm A] getNet]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set last_break [expr { [llength $steps] - 1 }]
      set net [[$inst findITerm CLK] getNet]
    } elseif { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      utl::error FLW 210 "clock walk from [$iterm getName] stops at $master [$inst getName]"
    }
  }
  set result [list $steps [lrange $steps [expr { $last_break + 1 }] end] $inversions $pad]
  dict set walks $key $result
  return $result
}

proc ::armyworm::forget_walks { } {
  variable walks
  set walks [dict create]
}

proc ::armyworm::driver_arrival { step } {
  return [slow_arrival [pin_of [lindex $step 1]]]
}

# List a pad clock's registers that pass no gate or inverter
proc ::armyworm::domain_registers { pad } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master getType] == "BLOCK" } { continue }
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" } { continue }
    lassign [clock_walk $clock] steps tappable inversions root
    if { $root == $pad && [llength $tappable] == [llength $steps] } {
      lappend found $clock
    }
  }
  return $found
}

# Collect the register clock pins below a clock net
proc ::armyworm::clock_sinks { net } {
  set found {}
  if { $net == "NULL" } {
    return $found
  }
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [string match sg13g2_buf_* [$master getName]] } {
      lappend found {*}[clock_sinks [[$inst findITerm X] getNet]]
    } elseif { [$master isSequential] && [[$iterm getMTerm] getName] == "CLK" } {
      lappend found $iterm
    }
  }
  return $found
}

# Remove tree buffers left driving nothing, and report how many
proc ::armyworm::remove_idle_clock_buffers { } {
  set block [ord::get_db_block]
  set removed 0
  set again 1
  while { $again } {
    set idle {}
    foreach inst [$block getInsts] {
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } { continue }
      set net [[$inst findITerm X] getNet]
      if { $net == "NULL" || [$net getSigType] != "CLOCK" } { continue }
      set loads 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } { incr loads }
      }
      if { $loads == 0 && [llength [$net getBTerms]] == 0 } { lappend idle $inst }
    }
    foreach inst $idle {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
    set again [llength $idle]
  }
  forget_walks
  return $removed
}

# Find the ungated register nearest a point
proc ::armyworm::nearest_ungated { registers point } {
  set best ""
  foreach iterm $registers {
    lassign [clock_walk $iterm] steps tappable
    if { [llength $tappable] != [llength $steps] } { continue }
    if { $best == "" || [distance [center $iterm] $point] < [distance [center $best] $point] } {
      set best $iterm
    }
  }
  if { $best == "" } {
    utl::error FLW 221 "no ungated register among [llength $registers]"
  }
  return $best
}

# Find the tap net load nearest a point
proc ::armyworm::tap_point { step point } {
  set best ""
  foreach iterm [[lindex $step 0] getITerms] {
    if { ![$iterm isInputSignal] } { continue }
    if { $best == "" || [distance [center $iterm] $point] < [distance $best $point] } {
      set best [center $iterm]
    }
  }
  if { $best == "" } {
    set best [center [lindex $step 1]]
  }
  return $best
}

# Pick the tappable step whose driver arrival is nearest a wanted time
proc ::armyworm::nearest_tap { tappable wanted } {
  set best ""
  set best_error 1e9
  foreach step $tappable {
    if { [regexp {^clkbuf_(gate|sram|fire|link|adcfall)_} [[[lindex $step 1] getInst] getName]] } { continue }
    if { ![tap_room $step] } { continue }
    set arrival [driver_arrival $step]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e3 } { continue }
    set error [expr { abs($arrival - $wanted) }]
    if { $error < $best_error } {
      set best $step
      set best_error $error
    }
  }
  return $best
}

proc ::armyworm::srams { } {
  variable sram_masters
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] in $sram_masters } { lappend found $inst }
  }
  return $found
}

proc ::armyworm::sram_clock_pins { sram } {
  set pins {}
  foreach iterm [$sram getITerms] {
    if { [string match *_CLK [[$iterm getMTerm] getName]] } { lappend pins $iterm }
  }
  return $pins
}

# Keep the rising-edge core registers among timing points
proc ::armyworm::core_registers { pins } {
  set found {}
  foreach pin $pins {
    if { [sta::Pin_is_top_level_port $pin] } { continue }
    set register [[sta::sta_to_db_pin $pin] getInst]
    set master [$register getMaster]
    if { ![$master isSequential] || [$master getType] == "BLOCK" } { continue }
    set clock [$register findITerm CLK]
    if { $clock == "NULL" } { continue }
    lassign [clock_walk $clock] steps tappable inversions pad
    if { $inversions == 0 && $pad == "u_pad_clk" } {
      lappend found $clock
    }
  }
  return [iterms_by_name $found]
}

# Gather the clock pins near a point
# Fewer than 8 within the distance widen the set to the 32 nearest.
proc ::armyworm::nearby { iterms point microns } {
  set reach [expr { $microns * [[ord::get_db_block] getDbUnitsPerMicron] }]
  set keyed [lmap iterm $iterms { list [distance [center $iterm] $point] $iterm }]
  set keyed [lsort -integer -index 0 $keyed]
  set found {}
  foreach pair $keyed {
    if { [lindex $pair 0] <= $reach } { lappend found [lindex $pair 1] }
  }
  if { [llength $found] < 8 } {
    set found [lmap pair [lrange $keyed 0 31] { lindex $pair 1 }]
  }
  return $found
}

# List the registers around an SRAM
# These are the rising-edge core registers that launch into or capture from
# it, as the clock-tree check counts them.
proc ::armyworm::neighbours { sram } {
  set cell [get_cells [$sram getName]]
  set inputs [get_pins -of_objects $cell -filter "direction==input"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set registers [core_registers [concat [get_fanin -to $inputs -startpoints_only -flat] \
    [get_fanout -from $outputs -endpoints_only -flat]]]
  return $registers
}

# Report each SRAM's clock lead at both corners
proc ::armyworm::sram_leads { } {
  variable lead_low
  variable lead_high
  set failures 0
  foreach sram [srams] {
    set pins [lmap iterm [sram_clock_pins $sram] { pin_of $iterm }]
    set registers [lmap iterm [neighbours $sram] { pin_of $iterm }]
    set slow [expr { [mean [lmap pin $registers { slow_arrival $pin }]] - [mean [lmap pin $pins { slow_arrival $pin }]] }]
    set fast [expr { [mean [lmap pin $registers { fast_arrival $pin }]] - [mean [lmap pin $pins { fast_arrival $pin }]] }]
    set verdict ok
    if { $slow < $lead_low || $slow > $lead_high } {
      set verdict MISS
      incr failures
    }
    note [format "sram lead  %-50s slow %5.3f  fast %5.3f ns  over %3d registers  %s" \
      [$sram getName] $slow $fast [llength $registers] $verdict]
  }
  return $failures
}

# Report each pad clock's insertion and skew
proc ::armyworm::tree_figures { } {
  variable clock_pads
  set arrivals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isSequential] || [$master getType] == "BLOCK" } { continue }
    set clock [$inst findITerm CLK]
    if { $clock == "NULL" || [$clock getNet] == "NULL" } { continue }
    lassign [clock_walk $clock] steps tappable inversions pad
    if { $inversions != 0 || ![dict exists $clock_pads $pad] } { continue }
    if { [string match sg13g2_*lgcp_* [$master getName]] } { continue }
    set pin [pin_of $clock]
    dict lappend arrivals $pad [list [slow_arrival $pin] [fast_arrival $pin]]
  }
  foreach {pad clock} $clock_pads {
    if { ![dict exists $arrivals $pad] } {
      utl::error FLW 214 "no registers found on $clock"
    }
    set slow [lmap pair [dict get $arrivals $pad] { lindex $pair 0 }]
    set fast [lmap pair [dict get $arrivals $pad] { lindex $pair 1 }]
    note [format "tree %-9s %5d registers  slow insertion %5.3f (%5.3f to %5.3f) skew %5.3f  fast insertion %5.3f skew %5.3f ns" \
      $clock [llength $slow] [mean $slow] [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] \
      [expr { [tcl::mathfunc::max {*}$slow] - [tcl::mathfunc::min {*}$slow] }] [mean $fast] \
      [expr { [tcl::mathfunc::max {*}$fast] - [tcl::mathfunc::min {*}$fast] }]]
  }
}

# List a path's pins from the register's clock pin on
proc ::armyworm::data_pins { path clock_pin } {
  set pins [lreverse [$path pins]]
  set start [lsearch -exact [lmap pin $pins { get_full_name $pin }] [get_full_name $clock_pin]]
  if { $start < 0 } {
    utl::error FLW 223 "[get_full_name $clock_pin] is not on its own path"
  }
  return [lrange $pins $start end]
}

# List the 16 fire registers in element order
proc ::armyworm::fire_cells { } {
  set cells [get_cells u_core.u_fire_seq.u_element*.firing*]
  if { [llength $cells] != 16 } {
    utl::error FLW 216 "expected 16 fire registers, found [llength $cells]"
  }
  set keyed {}
  foreach cell $cells {
    if { ![regexp {u_element\[(\d+)\]} [get_full_name $cell] -> element] } {
      utl::error FLW 220 "no element number in [get_full_name $cell]"
    }
    lappend keyed [list $element $cell]
  }
  return [lmap pair [lsort -integer -index 0 $keyed] { lindex $pair 1 }]
}

# Report the spread of the fire pads' edges
proc ::armyworm::fire_spread { } {
  set worst 0.0
  foreach corner { slow fast } delay { max min } {
    foreach edge { rise fall } {
      set times {}
      set element 0
      foreach cell [fire_cells] {
        set register [get_pins -of_objects $cell -filter "name==CLK"]
        set ends [find_timing_paths -from $register -${edge}_to [get_ports "fire\[$element\]"] \
          -path_delay $delay -scenes $corner]
        if { [llength $ends] != 1 } {
          utl::error FLW 215 "no $corner $edge path from fire register $element to its pad"
        }
        lappend times [[lindex $ends 0] data_arrival_time]
        incr element
      }
      set spread [expr { ([tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]) * 1e9 }]
      set worst [expr { max($worst, $spread) }]
      note [format "fire pads  %-4s %-4s edges from %6.3f to %6.3f ns, spread %5.3f ns" $corner $edge \
        [expr { [tcl::mathfunc::min {*}$times] * 1e9 }] [expr { [tcl::mathfunc::max {*}$times] * 1e9 }] $spread]
    }
  }
  return $worst
}

# Report slacks, hold buffers and cell area
proc ::armyworm::timing_figures { stage } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] != "CORE" || [string match sg13g2_fill* [$master getName]] } { continue }
    set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
    set cell_area [expr { $cell_area + $area }]
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      incr hold_count
      set hold_area [expr { $hold_area + $area }]
    }
  }
  set setup_wns [sta::worst_slack_cmd max]
  set hold_wns [sta::worst_slack_cmd min]
  set setup_tns [sta::total_negative_slack_cmd max]
  note [format "figures %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, cell area %.0f um2, hold buffers %d (%.0f um2, %.2f%%)" \
    $stage [expr { $setup_wns * 1e9 }] [expr { $setup_tns * 1e9 }] [expr { $hold_wns * 1e9 }] $cell_area $hold_count \
    $hold_area [expr { 100.0 * $hold_area / $cell_area }]]
  return [expr { 100.0 * $hold_area / $cell_area }]
}

# Place a clock buffer that drives a new net
proc ::armyworm::clock_buffer { name master location } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

# Set a branch's tap and buffer sizes
proc ::armyworm::apply_branch { branch index rung } {
  set buffers [dict get $branch buffers]
  foreach buffer $buffers master [lindex [dict get $branch ladder] $rung] {
    $buffer swapMaster [[ord::get_db] findMaster $master]
  }
  if { $index != [dict get $branch tap_index] } {
    set step [lindex [dict get $branch tappable] $index]
    set first [lindex $buffers 0]
    retap $first $step
    $first setLocation {*}[tap_point $step [dict get $branch point]]
    if { [dict exists $branch repeater] } {
      [dict get $branch repeater] setLocation {*}[midpoint [center $first] [dict get $branch point]]
    }
    if { [dict exists $branch follower] } {
      [dict get $branch follower] setLocation {*}[$first getLocation]
    }
  }
  dict set branch rung $rung
  dict set branch tap_index $index
  return $branch
}

# Move a branch one notch along its ladder
# At the end of the ladder the branch moves one level up or down the tree at
# the middle rung instead. The best setting seen is kept, so that a branch
# left swinging between two settings can be put back on the better one.
proc ::armyworm::step_branch { branch late } {
  set rung [dict get $branch rung]
  set index [dict get $branch tap_index]
  if { ![dict exists $branch best] || abs($late) < [lindex [dict get $branch best] 0] } {
    dict set branch best [list [expr { abs($late) }] $index $rung]
  }
  set last_rung [expr { [llength [dict get $branch ladder]] - 1 }]
  set middle [expr { $last_rung / 2 }]
  set tappable [dict get $branch tappable]
  if { $late > 0 } {
    if { $rung > 0 } {
      incr rung -1
    } else {
      set next [free_tap $tappable $index 1]
      if { $next >= 0 } {
        set index $next
        set rung $middle
      }
    }
  } else {
    if { $rung < $last_rung } {
      incr rung
    } else {
      set next [free_tap $tappable $index -1]
      if { $next >= 0 } {
        set index $next
        set rung $middle
      }
    }
  }
  return [apply_branch $branch $index $rung]
}

# Trim a branch by a whole level or by one notch
# A branch more than 150 ps off moves a whole level at once and keeps its
# sizes. It jumps back the way it came only once, since the levels either
# side of a full tap net can straddle its goal.
proc ::armyworm::trim_branch { branch late } {
  set direction [expr { $late > 0 ? 1 : -1 }]
  if { abs($late) > 0.15 && ![dict exists $branch reversed] } {
    set next [free_tap [dict get $branch tappable] [dict get $branch tap_index] $direction]
    if { $next >= 0 } {
      if { [dict exists $branch jumped] && [dict get $branch jumped] != $direction } {
        dict set branch reversed 1
      }
      dict set branch jumped $direction
      if { ![dict exists $branch best] || abs($late) < [lindex [dict get $branch best] 0] } {
        dict set branch best [list [expr { abs($late) }] [dict get $branch tap_index] [dict get $branch rung]]
      }
      return [apply_branch $branch $next [dict get $branch rung]]
    }
  }
  return [step_branch $branch $late]
}

# Put a branch back on the best setting seen, if it is not on it
proc ::armyworm::settle_branch { branch late } {
  if { [dict exists $branch best] && abs($late) > [lindex [dict get $branch best] 0] } {
    lassign [dict get $branch best] error index rung
    return [apply_branch $branch $index $rung]
  }
  return $branch
}

# Check that a tap net has room below the fanout limit
proc ::armyworm::tap_room { step } {
  variable fanout_limit
  return [expr { [load_count [lindex $step 0]] < $fanout_limit }]
}

proc ::armyworm::load_count { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { incr loads }
  }
  return $loads
}

# Find the next tap with room in a direction, or -1
proc ::armyworm::free_tap { tappable index direction } {
  for { set next [expr { $index + $direction }] } { $next >= 0 && $next < [llength $tappable] } { incr next $direction } {
    if { [tap_room [lindex $tappable $next]] } {
      return $next
    }
  }
  return -1
}

# Drop the branches already added from the tappable steps
proc ::armyworm::tree_steps { tappable } {
  set kept {}
  foreach step $tappable {
    if { ![regexp {^clkbuf_(gate|sram|fire|link|adcfall)_} [[[lindex $step 1] getInst] getName]] } {
      lappend kept $step
    }
  }
  return $kept
}

proc ::armyworm::retap { buffer step } {
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $step 0]
}

# Measure data delay minus clock insertion at an ADC input
# The insertion is the clock's arrival at the register less the edge that
# clocks it, which is half a period later for registers behind an inverter.
proc ::armyworm::adc_margin { port delay corner } {
  set half_period [expr { [get_property [get_clocks clk_adc] period] / 2.0 }]
  set values {}
  foreach pin [get_fanout -from $port -endpoints_only -flat] {
    if { [sta::Pin_is_top_level_port $pin] } { continue }
    set register [[sta::sta_to_db_pin $pin] getInst]
    set clock [$register findITerm CLK]
    if { $clock == "NULL" } { continue }
    lassign [clock_walk $clock] steps tappable inversions pad
    if { $pad != "u_pad_adc_clk" } { continue }
    if { $corner == "slow" } {
      set insertion [slow_arrival [pin_of $clock]]
    } else {
      set insertion [fast_arrival [pin_of $clock]]
    }
    if { $inversions % 2 } {
      set insertion [expr { $insertion - $half_period }]
    }
    foreach edge { rise fall } {
      set ends [find_timing_paths -from $port -${edge}_to $pin -path_delay $delay -scenes $corner]
      foreach path_end $ends {
        set data [expr { ([$path_end data_arrival_time] - [[[$path_end path] start_path] arrival]) * 1e9 }]
        lappend values [expr { $data - $insertion }]
      }
    }
  }
  if { [llength $values] == 0 } {
    utl::error FLW 217 "no ADC capture path from [get_full_name $port]"
  }
  return [mean $values]
}

# Put one more delay cell between an ADC pad and its loads
proc ::armyworm::add_delay_cell { chain cell } {
  set block [ord::get_db_block]
  set net [dict get $chain net]
  set count [dict get $chain cells]
  set name adc_delay_[dict get $chain label]_$count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set delayed [odb::dbNet_create $block ${name}_out]
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      $iterm disconnect
      $iterm connect $delayed
    }
  }
  [$inst findITerm A] connect $net
  [$inst findITerm X] connect $delayed
  lassign [dict get $chain point] x y
  $inst setLocation $x [expr { $y + $count * 4 * [$block getDbUnitsPerMicron] }]
  $inst setPlacementStatus PLACED
  set_dont_touch [get_cells $name]
  dict set chain net $delayed
  dict set chain cells [expr { $count + 1 }]
  return $chain
}

# Write the worst path of each group
proc ::armyworm::worst_paths { path } {
  report_checks -path_delay max -scenes slow -group_path_count 1 -format full_clock_expanded > $path
  report_checks -path_delay min -scenes fast -group_path_count 1 -format full_clock_expanded >> $path
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end >> $path
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end >> $path
  note "worst paths written to [file tail $path]"
}

# Drive each output-link pad from a buffer beside it
# A boundary-scan gate left driving its pad wire alone gives a slow edge,
# which made the forwarded clock late against the data and broke the link's
# hold. The link is set aside from the repairs, so the buffers go in here.
proc ::armyworm::buffer_link_pads { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set added 0
  foreach port [get_ports {out_d[*] out_valid out_clk}] {
    regsub -all {\[(\d+)\]} [get_full_name $port] {_\1} label
    set pad [$block findInst u_pad_$label]
    if { $pad == "NULL" } {
      utl::error FLW 224 "no pad u_pad_$label"
    }
    set input [$pad findITerm c2p]
    set driver [[$input getNet] getFirstOutput]
    if { [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } { continue }
    lassign [center $input] x y
    set x [expr { min(max($x, [$core xMin] + 10 * $dbu), [$core xMax] - 10 * $dbu) / double($dbu) }]
    set y [expr { min(max($y, [$core yMin] + 10 * $dbu), [$core yMax] - 10 * $dbu) / double($dbu) }]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins "u_pad_$label/c2p"]] \
      -load_pins [get_pins "u_pad_$label/c2p"] -location [list $x $y] -buffer_name link_pad_$label
    incr added
  }
  note "out link: $added pads given a driving buffer"
}

# Drive the out_clk OR gate straight from its registers
# A repair that buffers the phase register's net for its other loads can
# leave the OR gate at the end of the buffer chain, which delays out_clk
# against the link data and breaks hold at out_d.
proc ::armyworm::drive_out_clk_from_registers { } {
  set block [ord::get_db_block]
  set gate [$block findInst u_core.u_out_link.u_out_clk_or]
  if { $gate == "NULL" } {
    utl::error FLW 225 "no out_clk OR gate u_core.u_out_link.u_out_clk_or"
  }
  set kept [$gate isDoNotTouch]
  $gate setDoNotTouch 0
  set moved 0
  foreach name { A B } {
    set iterm [$gate findITerm $name]
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set skipped 0
    while { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set net [[[$driver getInst] findITerm A] getNet]
      set driver [$net getFirstOutput]
      incr skipped
    }
    if { $skipped > 0 } {
      $iterm disconnect
      $iterm connect $net
      incr moved
    }
  }
  $gate setDoNotTouch $kept
  note "out link: $moved inputs of the out_clk OR gate moved onto their registers' nets"
}

# Keep the out_clk delay chain beside its OR gate and buffer its output
# The placer pulls the last delay cell to the tree's root, so that one delay
# cell drives a wire across the core, whose routed load then sets out_clk's
# place against the link data. Beside the OR gate the delay cells see only
# their own short wires, and a buf_8 takes the long one. Without the long
# wire the chain is some 1 ns faster at the slow corner, which left the link
# +0.26 ns of setup against +1.97 ns of hold at the tree, so a fourth delay
# cell of the same kind moves about 0.6 ns of that from hold to setup.
proc ::armyworm::gather_out_clk_chain { } {
  set block [ord::get_db_block]
  set gate [$block findInst u_core.u_out_link.u_out_clk_or]
  if { $gate == "NULL" } {
    utl::error FLW 276 "no out_clk OR gate u_core.u_out_link.u_out_clk_or"
  }
  lassign [$gate getLocation] x y
  set x [expr { $x + [[$gate getMaster] getWidth] }]
  set last ""
  foreach index { 0 1 2 } {
    set cell [$block findInst u_core.u_out_link.u_out_clk_delay_$index]
    if { $cell == "NULL" } {
      utl::error FLW 277 "no out_clk delay cell u_core.u_out_link.u_out_clk_delay_$index"
    }
    $cell setOrient [$gate getOrient]
    $cell setLocation $x $y
    set x [expr { $x + [[$cell getMaster] getWidth] }]
    set last $cell
  }
  set net [[$last findITerm X] getNet]
  set loads [input_loads $net]
  if { [llength $loads] == 0 || [llength [$net getBTerms]] > 0 } {
    utl::error FLW 278 "the out_clk chain's output [$net getName] has [llength $loads] cell loads and [llength [$net getBTerms]] ports"
  }
  set trim [clock_buffer out_clk_trim sg13g2_dlygate4sd3_1 [list $x $y]]
  $trim setOrient [$gate getOrient]
  set x [expr { $x + [[$trim getMaster] getWidth] }]
  set driver [clock_buffer out_clk_drive sg13g2_buf_8 [list $x $y]]
  $driver setOrient [$gate getOrient]
  set output [[$driver findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$trim findITerm A] connect $net
  [$driver findITerm A] connect [[$trim findITerm X] getNet]
  $trim setDoNotTouch 1
  $driver setDoNotTouch 1
  forget_walks
  note "out link: out_clk delay chain gathered beside its OR gate with out_clk_trim, [llength $loads] loads behind out_clk_drive"
}

# Set the output link aside while the flow repairs and reports timing
# With both corners in one session the forwarded clock's latency mixes them
# (slow data against a fast out_clk edge), so the flow sees setup and hold
# misses on out_d that a one-corner analysis does not. The repairs would
# chase them, so the pins are set aside and judged one corner at a time.
proc ::armyworm::set_out_link_aside { } {
  set_false_path -to [get_ports {out_d[*] out_valid}]
  note "out link: set aside, judged at one corner in armyworm_out_link.rpt"
}

proc ::armyworm::restore_out_link { } {
  sta::unset_path_exceptions -to [get_ports {out_d[*] out_valid}]
}

# Collect the clock network nets from each pad
proc ::armyworm::clock_nets { } {
  variable clock_pads
  set block [ord::get_db_block]
  set pending {}
  foreach {pad clock} $clock_pads {
    lappend pending [[[$block findInst $pad] findITerm p2c] getNet]
  }
  set seen [dict create]
  set nets {}
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } { continue }
    dict set seen [$net getName] 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } { continue }
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if { [string match sg13g2_*lgcp_* $name] } {
        if { [[$iterm getMTerm] getName] == "CLK" } {
          lappend pending [[[$iterm getInst] findITerm GCLK] getNet]
        }
      } elseif { [string match sg13g2_inv_* $name] } {
        lappend pending [[[$iterm getInst] findITerm Y] getNet]
      } elseif { [regexp {^sg13g2_(buf|dlygate)} $name] } {
        lappend pending [[[$iterm getInst] findITerm X] getNet]
      }
    }
  }
  return $nets
}

# List the input loads of a net
proc ::armyworm::input_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } { lappend loads $iterm }
  }
  return $loads
}

# Split a list of loads into a number of groups along their longer spread
proc ::armyworm::spatial_groups { loads count } {
  set points [lmap iterm $loads { center $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set keyed [lsort -integer -index 0 [lmap iterm $loads point $points { list [lindex $point $axis] $iterm }]]
  set size [expr { int(ceil([llength $loads] / double($count))) }]
  set groups {}
  for { set first 0 } { $first < [llength $keyed] } { incr first $size } {
    lappend groups [lmap pair [lrange $keyed $first [expr { $first + $size - 1 }]] { lindex $pair 1 }]
  }
  return $groups
}

# Move a group of loads behind a new buffer at their middle
proc ::armyworm::buffer_loads { net loads name master } {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr { round([mean [lmap iterm $loads { lindex [center $iterm] 0 }]]) }]
  set y [expr { round([mean [lmap iterm $loads { lindex [center $iterm] 1 }]]) }]
  set x [expr { min(max($x, [$core xMin]), [$core xMax] - 20000) }]
  set y [expr { min(max($y, [$core yMin]), [$core yMax] - 4000) }]
  set buffer [clock_buffer $name $master [list $x $y]]
  set output [[$buffer findITerm X] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  return $buffer
}

# Split every clock net above the fanout limit
# A buffer of the driver's own size drives each group, so the loads see about
# the edge they had. Branch taps are left where they are.
# Move the load nearest to a sibling buffer with room onto that buffer's net
proc ::armyworm::shed_clock_load { net driver parent } {
  variable fanout_limit
  set best ""
  foreach sibling [input_loads $parent] {
    set inst [$sibling getInst]
    if { $inst == [$driver getInst] || ![string match sg13g2_buf_* [[$inst getMaster] getName]] } { continue }
    if { [regexp {^clkbuf_(gate|sram|fire|link|adcfall)_} [$inst getName]] } { continue }
    set output [[$inst findITerm X] getNet]
    if { $output == "NULL" || [load_count $output] >= $fanout_limit } { continue }
    lassign [center [$inst findITerm X]] x0 y0
    foreach load [input_loads $net] {
      lassign [center $load] x1 y1
      set distance [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
      if { $best eq "" || $distance < [lindex $best 0] } {
        set best [list $distance $load $output]
      }
    }
  }
  if { $best eq "" } { return 0 }
  lassign $best distance load output
  $load disconnect
  $load connect $output
  return 1
}

proc ::armyworm::split_clock_fanout { prefix } {
  variable fanout_limit
  set added 0
  set pending [clock_nets]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set count [load_count $net]
    if { $count <= $fanout_limit } { continue }
    set driver [$net getFirstOutput]
    set master sg13g2_buf_8
    if { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
      set master [[[$driver getInst] getMaster] getName]
    }
    set loads [input_loads $net]
    set taps {}
    set movable {}
    foreach iterm $loads {
      if { [regexp {^clkbuf_(gate|sram|fire|link|adcfall)_} [[$iterm getInst] getName]] } {
        lappend taps $iterm
      } else {
        lappend movable $iterm
      }
    }
    set groups [expr { int(ceil([llength $movable] / double($fanout_limit))) }]

    # Find room at the same depth when the branch taps leave none
    # A load moves to the nearest sibling buffer with room, or half the loads
    # to a twin of the driver on its own input. Either keeps every load's depth
    # in the tree, which a buffer in front of the taps would not.
    if { $groups + [llength $taps] > $fanout_limit } {
      set parent "NULL"
      if { $driver != "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] } {
        set parent [[[$driver getInst] findITerm A] getNet]
      }
      if { $parent != "NULL" && [shed_clock_load $net $driver $parent] } {
        lappend pending $net
        continue
      }
      if { $parent != "NULL" && [load_count $parent] < $fanout_limit } {
        set half [lindex [spatial_groups $loads 2] 1]
        set twin [buffer_loads $parent $half ${prefix}_$added $master]
        incr added
        lappend pending $net [[$twin findITerm X] getNet]
        continue
      }
      utl::warn FLW 225 "[$net getName] keeps [expr { $groups + [llength $taps] }] loads after the split"
    }
    foreach group [spatial_groups $movable $groups] {
      buffer_loads $net $group ${prefix}_$added $master
      incr added
    }
  }
  forget_walks
  return $added
}

# Collect the macro outlines
proc ::armyworm::macro_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } { continue }
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc ::armyworm::segment_hits { x0 y0 x1 y1 box } {
  lassign $box left bottom right top
  return [expr { max($x0, $x1) > $left && min($x0, $x1) < $right && max($y0, $y1) > $bottom && min($y0, $y1) < $top }]
}

# Test both L routes between two points for a macro
proc ::armyworm::blocked { from to boxes } {
  lassign $from x0 y0
  lassign $to x1 y1
  set first 0
  set second 0
  foreach box $boxes {
    if { [segment_hits $x0 $y0 $x1 $y0 $box] || [segment_hits $x1 $y0 $x1 $y1 $box] } { set first 1 }
    if { [segment_hits $x0 $y0 $x0 $y1 $box] || [segment_hits $x0 $y1 $x1 $y1 $box] } { set second 1 }
  }
  return [expr { $first && $second }]
}

# Buffer the clock sinks beyond a macro or far from their driver
# Global route takes such a wire round the macro, and a sink at its end sees
# an edge several times the placement estimate, so a buffer beside the sinks
# takes the long wire on its input alone. Tree buffers stay on their nets,
# since the tree's upper wires are long by design.
proc ::armyworm::bridge_clock_loads { prefix reach_um } {
  variable fanout_limit
  set block [ord::get_db_block]
  set reach [expr { $reach_um * [$block getDbUnitsPerMicron] }]
  set boxes [macro_boxes]
  set added 0
  foreach net [clock_nets] {
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } { continue }
    set driver_point [center $driver]
    set far {}
    foreach iterm [input_loads $net] {
      set inst [$iterm getInst]
      if { [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]] } { continue }
      set point [center $iterm]
      if { [distance $point $driver_point] > $reach || [blocked $driver_point $point $boxes] } {
        lappend far $iterm
      }
    }
    while { [llength $far] > 0 } {
      set seed [lindex $far 0]
      set seed_point [center $seed]
      set keyed [lsort -integer -index 0 [lmap iterm $far { list [distance [center $iterm] $seed_point] $iterm }]]
      set group {}
      foreach pair $keyed {
        if { [llength $group] >= $fanout_limit || [lindex $pair 0] > $reach / 2 } { break }
        if { [blocked $seed_point [center [lindex $pair 1]] $boxes] } { continue }
        lappend group [lindex $pair 1]
      }
      buffer_loads $net $group ${prefix}_$added sg13g2_buf_8
      incr added
      set rest {}
      foreach iterm $far {
        if { $iterm ni $group } { lappend rest $iterm }
      }
      set far $rest
    }
  }
  forget_walks
  return $added
}

# Find a register's active-edge latency at the slow corner
# A register behind an inverter takes the falling edge, half a period later.
proc ::armyworm::slow_latency { iterm { clock clk_core } } {
  lassign [clock_walk $iterm] steps tappable inversions
  set latency [slow_arrival [pin_of $iterm]]
  if { $inversions % 2 } {
    set latency [expr { $latency - [get_property [get_clocks $clock] period] / 2.0 }]
  }
  return $latency
}

# Tap a branch's driver into the tree
# A buffer at the tap net's load nearest the branch drives it, on the tap
# whose arrival is nearest the wanted time. The branch starts at the ladder's
# middle rung.
proc ::armyworm::tap_branch { branch name driver tappable wanted ladder point } {
  set tap [nearest_tap $tappable $wanted]
  set tap_buffer [clock_buffer ${name}_tap sg13g2_buf_4 [tap_point $tap $point]]
  [$driver findITerm A] connect [[$tap_buffer findITerm X] getNet]
  [$tap_buffer findITerm A] connect [lindex $tap 0]
  forget_walks
  dict set branch buffers [list $tap_buffer $driver]
  dict set branch tappable $tappable
  dict set branch tap_index [lsearch -exact $tappable $tap]
  dict set branch ladder $ladder
  dict set branch rung 7
  dict set branch point $point
  return $branch
}

# Measure how late a branch's falling-edge registers are
proc ::armyworm::branch_late { branch } {
  set clock [dict get $branch clock]
  return [expr { [mean [lmap iterm [dict get $branch falling] { slow_latency $iterm $clock }]] \
    - [mean [lmap iterm [dict get $branch reference] { slow_latency $iterm $clock }]] }]
}

# Level a falling-edge branch with its reference registers
proc ::armyworm::level_branch { branch label } {
  for { set round 1 } { $round <= 12 } { incr round } {
    detailed_placement
    estimate_parasitics -placement
    forget_walks
    set late [branch_late $branch]
    note [format "%s round %d: falling-edge registers %+.3f ns from the others, tap %d of %d" $label \
      $round $late [dict get $branch tap_index] [llength [dict get $branch tappable]]]
    if { abs($late) <= 0.04 } { break }
    set branch [trim_branch $branch $late]
  }
  detailed_placement
  estimate_parasitics -placement
  forget_walks
  return [settle_branch $branch [branch_late $branch]]
}

# List the clock pins of the fire and link registers
proc ::armyworm::port_registers { } {
  set found {}
  foreach cell [concat [fire_cells] [get_cells {u_core.u_out_link.rise_bits* u_core.u_out_link.fall_bits*}]] {
    lappend found [[sta::sta_to_db_inst $cell] findITerm CLK]
  }
  if { [llength $found] != 34 } {
    utl::error FLW 226 "expected 34 core port registers, found [llength $found]"
  }
  return $found
}

# Report the port registers' latency spread
proc ::armyworm::port_figures { } {
  set registers [port_registers]
  set latencies [lmap iterm $registers { slow_latency $iterm }]
  set mean_latency [mean $latencies]
  set worst 0.0
  set worst_name ""
  foreach iterm $registers latency $latencies {
    if { abs($latency - $mean_latency) > abs($worst) } {
      set worst [expr { $latency - $mean_latency }]
      set worst_name [[$iterm getInst] getName]
    }
  }
  note [format "port registers  %d on clk_core, slow latency mean %.3f ns (%.3f to %.3f), worst %+.3f ns at %s" \
    [llength $registers] $mean_latency [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
    $worst $worst_name]
  return $worst
}

# Report clock-pin slew and clock driver fanout
proc ::armyworm::clock_net_figures { } {
  variable fanout_limit
  set worst 0.0
  set worst_pin ""
  set over 0
  set largest 0
  foreach net [clock_nets] {
    set largest [expr { max($largest, [load_count $net]) }]
    if { [load_count $net] > $fanout_limit } { incr over }
    foreach iterm [input_loads $net] {
      set master [[$iterm getInst] getMaster]
      if { !([$master isSequential] || [$master getType] == "BLOCK") } { continue }
      set slew [get_property [pin_of $iterm] slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_full_name [pin_of $iterm]]
      }
    }
  }
  note [format "clock nets  %d drivers above fanout %d (largest %d), worst clock-pin slew at slow %.0f ps at %s" \
    $over $fanout_limit $largest [expr { $worst * 1e3 }] $worst_pin]
  return $over
}
