# Armyworm ECO cone import

foreach name { ECO_START_ODB ECO_PLAN ECO_CHAINS ECO_OUT SCRIPTS_DIR } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "eco1: FAIL: set $name"
    exit 1
  }
}
set out $::env(ECO_OUT)
set prefix [expr { [info exists ::env(ECO_PREFIX)] ? $::env(ECO_PREFIX) : "eco1_" }]
file mkdir $out

proc fail { message } {
  puts "eco1: FAIL: $message"
  exit 1
}

proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map { [ \\[ ] \\] } $name]]
  }
  if { $inst == "NULL" } {
    fail "instance $name is not in the database"
  }
  return $inst
}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance { a b } {
  return [expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc has_load { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return 1
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return 1
    }
  }
  return 0
}

# Connect a pin and note the net
proc attach { iterm net } {
  $iterm connect $net
  dict set ::changed_nets [$net getName] 1
}

proc detach { iterm } {
  set net [$iterm getNet]
  if { $net != "NULL" } {
    dict set ::changed_nets [$net getName] 1
    $iterm disconnect
  }
  return $net
}

proc new_net { block } {
  set net [odb::dbNet_create $block "${::prefix}net_[incr ::net_count]"]
  dict set ::changed_nets [$net getName] 1
  return $net
}

proc new_inst { block master_name name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    fail "no master $master_name in the libraries"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst == "NULL" } {
    fail "cannot create $name, the name is taken"
  }
  lappend ::added $inst
  return $inst
}

# Give a pin its own tie cell, as the flow's tie repair does
proc tie_pin { block iterm value } {
  set master [expr { $value ? "sg13g2_tiehi" : "sg13g2_tielo" }]
  set pin [expr { $value ? "L_HI" : "L_LO" }]
  set tie [new_inst $block $master "${::prefix}tie_[incr ::tie_count]"]
  set net [new_net $block]
  attach [$tie findITerm $pin] $net
  attach $iterm $net
  dict set ::tie_of $tie [$iterm getInst]
}

# Read the libraries and the start database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
puts "eco1: reading $::env(ECO_START_ODB)"
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Record every start cell's place and status
set start_state [dict create]
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set start_count [dict size $start_state]
puts "eco1: $start_count instances in the start database"

# Read the plan
set changed_nets [dict create]
set added {}
set net_count 0
set tie_count 0
set tie_of [dict create]
set registers {}
set kind_of [dict create]
set plan_master [dict create]
set samples [dict create]
set records {}
set stream [open $::env(ECO_PLAN) r]
while { [gets $stream line] >= 0 } {
  set words [regexp -all -inline {\S+} $line]
  if { [llength $words] == 0 } { continue }
  lappend records $words
}
close $stream
puts "eco1: [llength $records] plan records"

# Find the scan cell that the flow put in place of each plain flop
set scan_master [dict create]
foreach record $records {
  if { [lindex $record 0] != "sample" } { continue }
  set votes [dict create]
  foreach name [lrange $record 2 end] {
    set inst [$block findInst $name]
    if { $inst != "NULL" } {
      dict incr votes [[$inst getMaster] getName]
    }
  }
  set best ""
  dict for {master count} $votes {
    if { $best == "" || $count > [dict get $votes $best] } { set best $master }
  }
  if { $best == "" } {
    fail "no release register of [lindex $record 1] is in the database"
  }
  dict set scan_master [lindex $record 1] $best
  puts "eco1: [lindex $record 1] became $best in the start database ([dict get $votes $best] of [llength [lrange $record 2 end]] sampled)"
}

# Create the new registers and find the changed ones
set positions [dict create]
foreach record $records {
  if { [lindex $record 0] != "register" } { continue }
  lassign $record - kind name master
  dict set kind_of $name $kind
  lappend registers $name
  if { $kind == "new" } {
    set inst [new_inst $block [dict get $scan_master $master] $name]
  } else {
    set inst [find_inst $block $name]
  }
}

# Create the gates and find the database net of each cone input
set net_of [dict create]
set const_of [dict create]
set gate_of [dict create]
set reused 0
foreach record $records {
  switch -- [lindex $record 0] {
    const {
      dict set const_of [lindex $record 1] [lindex $record 2]
    }
    source {
      lassign $record - id kind name pin
      set iterm [[find_inst $block $name] findITerm $pin]
      if { $iterm == "NULL" } {
        fail "$name has no pin $pin"
      }
      if { $kind == "reuse" } {
        if { [$iterm getNet] == "NULL" || [[$iterm getNet] getSigType] != "SIGNAL" } {
          fail "the reused pin $name/$pin drives no signal net"
        }
        incr reused
      }
      if { [$iterm getNet] == "NULL" } {
        attach $iterm [new_net $block]
      }
      dict set net_of $id [$iterm getNet]
    }
    gate {
      lassign $record - name master id
      set inst [new_inst $block $master $name]
      dict set gate_of $name $inst
      set output "NULL"
      foreach iterm [$inst getITerms] {
        if { [$iterm isOutputSignal] } { set output $iterm }
      }
      set net [new_net $block]
      attach $output $net
      dict set net_of $id $net
    }
  }
}

puts "eco1: $reused start nets reused, [dict size $gate_of] gates created"

# Connect the gate inputs and the register pins
set old_nets {}
foreach record $records {
  set keyword [lindex $record 0]
  if { $keyword ni { conn pin } } { continue }
  lassign $record - name pin id
  set inst [expr { $keyword == "conn" ? [dict get $gate_of $name] : [find_inst $block $name] }]
  set iterm [$inst findITerm $pin]
  if { $iterm == "NULL" } {
    fail "$name has no pin $pin"
  }
  set old [detach $iterm]
  if { $old != "NULL" } {
    lappend old_nets $old
  }
  if { [dict exists $const_of $id] } {
    tie_pin $block $iterm [dict get $const_of $id]
  } elseif { [dict exists $net_of $id] } {
    attach $iterm [dict get $net_of $id]
  } else {
    fail "net $id of the plan has no source"
  }
}

# Place each new cell at the centroid of the pins it connects to
# Each pin counts its net's driver, or the loads of a net it drives. The new
# cells move one at a time, each halfway to its centroid, for a hundred rounds,
# anchored by the start cells, and a pin of another new cell counts sixteen
# times. With every pin counted once, the stages of a tracker's compare chain
# followed their inputs' drivers, which lie 270 um apart, and alternated
# between them: in run r28 each X1 stage drove 0.25 to 0.3 pF (-12 ns at slow).
# Drawn together, the cones' own nets total 31 mm for 88 mm, and their long
# inputs come from the split buffers of the place step. A start load of a new
# cell's output, such as the readback word's register, counts sixteen times as
# well: counted once, the last gate of the readback cone followed the stale
# flag's gates 325 um away from its register, and in run r29 its X1 output and
# that of the gate before it took 0.15 and 0.10 pF (-2.145 ns at slow on a
# global route of the whole design).
set movable {}
foreach inst $added {
  if { ![dict exists $tie_of $inst] } { lappend movable $inst }
}
set anchors [dict create]
foreach inst $movable {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "SIGNAL" } { continue }
    if { [$iterm isOutputSignal] } {
      foreach other [$net getITerms] {
        if { [$other isInputSignal] } { lappend points [list [$other getInst] 16] }
      }
    } else {
      set source [driver $net]
      if { $source != "NULL" } { lappend points [list [$source getInst] 1] }
    }
  }
  dict set anchors $inst $points
}
set fixed_x {}
set fixed_y {}
foreach inst $movable {
  foreach anchor [dict get $anchors $inst] {
    set other [lindex $anchor 0]
    if { [lsearch -exact $added $other] < 0 } {
      lassign [center $other] x y
      lappend fixed_x $x
      lappend fixed_y $y
    }
  }
}
if { [llength $movable] > 0 && [llength $fixed_x] == 0 } {
  fail "the new cells connect to no start cell"
}
set mean [list [expr { [tcl::mathop::+ {*}$fixed_x] / [llength $fixed_x] }] \
  [expr { [tcl::mathop::+ {*}$fixed_y] / [llength $fixed_y] }]]
foreach inst $movable {
  dict set positions $inst $mean
}
foreach inst $movable {
  set fixed_sum [list 0 0]
  set fixed_count 0
  set linked {}
  foreach anchor [dict get $anchors $inst] {
    lassign $anchor other weight
    if { [dict exists $positions $other] } {
      lappend linked $other
    } else {
      lassign [center $other] x y
      set fixed_sum [list [expr { [lindex $fixed_sum 0] + $weight * $x }] \
        [expr { [lindex $fixed_sum 1] + $weight * $y }]]
      incr fixed_count $weight
    }
  }
  dict set pull $inst [list $fixed_sum $fixed_count $linked]
  if { $fixed_count > 0 } {
    dict set positions $inst [list [expr { [lindex $fixed_sum 0] / $fixed_count }] \
      [expr { [lindex $fixed_sum 1] / $fixed_count }]]
  }
}
for { set round 0 } { $round < 100 } { incr round } {
  foreach inst $movable {
    lassign [dict get $pull $inst] fixed_sum count linked
    lassign $fixed_sum sum_x sum_y
    foreach other $linked {
      lassign [dict get $positions $other] x y
      set sum_x [expr { $sum_x + 16 * $x }]
      set sum_y [expr { $sum_y + 16 * $y }]
      incr count 16
    }
    if { $count == 0 } { continue }
    lassign [dict get $positions $inst] x y
    dict set positions $inst [list [expr { ($x + $sum_x / $count) / 2 }] [expr { ($y + $sum_y / $count) / 2 }]]
  }
}
proc place_at { inst point } {
  set master [$inst getMaster]
  $inst setLocation [expr { [lindex $point 0] - [$master getWidth] / 2 }] \
    [expr { [lindex $point 1] - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}
foreach inst $movable {
  place_at $inst [dict get $positions $inst]
}

# Find the scan flops and chains of the release
set chain_items [dict create]
set chain_of [dict create]
set domain_of [dict create]
set stream [open $::env(ECO_CHAINS) r]
set chain_text [read $stream]
close $stream
foreach line [split $chain_text "\n"] {
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    chain { set chain [lindex $words 1] ; dict set chain_items $chain {} }
    cell {
      dict lappend chain_items $chain [list cell [lindex $words 2]]
      dict set chain_of [lindex $words 2] $chain
      dict set domain_of [lindex $words 2] [lrange $words 3 4]
    }
    lockup { dict lappend chain_items $chain [list lockup [lindex $words 1] [lrange $words 2 3]] }
  }
}
set chain_count [dict size $chain_items]
puts "eco1: [dict size $chain_of] cells in $chain_count chains of the release"
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $added $inst] < 0 } {
    lappend scan_flops $inst
  }
}

# Share clock and reset nets with the nearest register on the same net
set clock_partner [dict create]
foreach record $records {
  set keyword [lindex $record 0]
  if { $keyword ni { tie share } } { continue }
  set name [lindex $record 1]
  set pin [lindex $record 2]
  set inst [find_inst $block $name]
  set iterm [$inst findITerm $pin]
  set old [detach $iterm]
  if { $old != "NULL" } { lappend old_nets $old }
  if { $keyword == "tie" } {
    tie_pin $block $iterm [lindex $record 3]
    continue
  }
  set here [center $inst]
  set best "NULL"
  foreach candidate [lrange $record 3 end] {
    set other [$block findInst $candidate]
    if { $other == "NULL" || [[$other findITerm $pin] getNet] == "NULL" } { continue }
    if { $best == "NULL" || [distance [center $other] $here] < [distance [center $best] $here] } {
      set best $other
    }
  }
  if { $best == "NULL" } {
    fail "no register on the $pin net of $name is in the database"
  }
  attach $iterm [[$best findITerm $pin] getNet]
  if { $pin == "CLK" } {
    dict set clock_partner $name [$best getName]
  }
}

# Stitch each new scan flop after the nearest chain cell of the same clock and edge
# A chain takes a new cell only while it stays within 2% of the mean and of
# the shortest chain, the spread that the chain check holds the flow to.
set lengths [dict create]
dict for {chain items} $chain_items {
  set count 0
  foreach item $items { if { [lindex $item 0] == "cell" } { incr count } }
  dict set lengths $chain $count
}
set new_total 0
foreach name $registers {
  if { [dict get $kind_of $name] == "new" && [string match sg13g2_sdf* [[[find_inst $block $name] getMaster] getName]] } {
    incr new_total
  }
}
set target_mean [expr { double([tcl::mathop::+ {*}[dict values $lengths]] + $new_total) / $chain_count }]
set stitched 0
foreach name $registers {
  set inst [find_inst $block $name]
  if { [dict get $kind_of $name] != "new" || ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { ![dict exists $clock_partner $name] } {
    fail "$name has no clock partner"
  }
  set partner [dict get $clock_partner $name]
  if { ![dict exists $domain_of $partner] } {
    fail "$name shares its clock with $partner, which is in no chain"
  }
  set clock [dict get $domain_of $partner]

  # Take the scan enable of the nearest scan flop
  set here [center $inst]
  set nearest "NULL"
  foreach other $scan_flops {
    if { $nearest == "NULL" || [distance [center $other] $here] < [distance [center $nearest] $here] } {
      set nearest $other
    }
  }
  attach [$inst findITerm SCE] [[$nearest findITerm SCE] getNet]

  # Rank the chain cells of the same clock and edge by distance
  set ranked {}
  dict for {cell cell_clock} $domain_of {
    if { $cell_clock != $clock } { continue }
    set other [$block findInst $cell]
    if { $other == "NULL" } { continue }
    lappend ranked [list [distance [center $other] $here] $cell]
  }
  set chosen ""
  foreach item [lsort -integer -index 0 $ranked] {
    set chain [dict get $chain_of [lindex $item 1]]
    set grown [expr { [dict get $lengths $chain] + 1 }]
    set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
    if { $grown <= floor(1.02 * $target_mean) && $grown - $shortest <= floor(0.02 * $shortest) } {
      set chosen [lindex $item 1]
      break
    }
  }
  if { $chosen == "" } {
    fail "no chain can take $name within 2% of the mean length"
  }

  # Put the new cell between the chosen cell and whatever followed it
  set chain [dict get $chain_of $chosen]
  set items [dict get $chain_items $chain]
  set index [lsearch -exact -index 1 $items $chosen]
  set following [lindex $items [expr { $index + 1 }]]
  if { $following == "" } {
    set next_pin [[find_inst $block "u_scan_out_gate\[$chain\].u_cell"] findITerm A]
  } elseif { [lindex $following 0] == "lockup" } {
    set next_pin [[find_inst $block [lindex $following 1]] findITerm D]
  } else {
    set next_pin [[find_inst $block [lindex $following 1]] findITerm SCD]
  }
  set scan_net [detach $next_pin]
  if { $scan_net == "NULL" } {
    fail "the scan input after $chosen is open"
  }
  attach [$inst findITerm SCD] $scan_net
  set output [$inst findITerm Q]
  if { [$output getNet] == "NULL" } {
    attach $output [new_net $block]
  }
  attach $next_pin [$output getNet]
  dict set chain_items $chain [linsert $items [expr { $index + 1 }] [list cell $name]]
  dict set chain_of $name $chain
  dict set domain_of $name $clock
  dict incr lengths $chain
  incr stitched
  puts "eco1: $name stitched into chain $chain after $chosen ([lindex $clock 0] [lindex $clock 1])"
}

# Place the tie cells beside their loads
dict for {tie load} $tie_of {
  place_at $tie [center $load]
}

# Remove the start cells that drive nothing any more, until none is left
set removed_insts {}
set removed_nets {}
set work $old_nets
while { [llength $work] > 0 } {
  set net [lindex $work end]
  set work [lrange $work 0 end-1]
  if { [lsearch -exact $removed_nets $net] >= 0 || [$net getSigType] != "SIGNAL" || [has_load $net] } {
    continue
  }
  set source [driver $net]
  if { $source != "NULL" } {
    set inst [$source getInst]
    set master [$inst getMaster]
    if { [$master isSequential] || ![string match CORE* [$master getType]] || [$inst isDoNotTouch]
         || [string match sg13g2_*lgcp* [$master getName]] || [llength [$inst getITerms]] == 0 } {
      continue
    }
    set outputs 0
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [has_load [$iterm getNet]] } {
        incr outputs
      }
    }
    if { $outputs > 0 } { continue }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if { $input != "NULL" && [$input getSigType] == "SIGNAL" && ![$iterm isOutputSignal] } {
        dict set changed_nets [$input getName] 1
        lappend work $input
      }
    }
    lappend removed_insts [$inst getName]
    odb::dbInst_destroy $inst
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    lappend removed_nets $net
  }
}
set removed_net_names {}
foreach net $removed_nets {
  lappend removed_net_names [$net getName]
  dict unset changed_nets [$net getName]
  odb::dbNet_destroy $net
}

# Connect supplies to the new cells
global_connect
foreach inst $added {
  foreach pin { VDD VSS } {
    set iterm [$inst findITerm $pin]
    if { $iterm != "NULL" && [$iterm getNet] == "NULL" } {
      fail "[$inst getName]/$pin has no supply after global_connect"
    }
  }
}

# Check that every start cell kept its place and status
set moved 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $start_state $name] } { continue }
  incr kept
  if { [dict get $start_state $name] != [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] } {
    puts "eco1: FAIL: start cell $name moved or changed status"
    incr moved
  }
}
if { $moved > 0 } {
  fail "$moved start cells moved"
}
if { $kept + [llength $removed_insts] != $start_count } {
  fail "[expr { $start_count - $kept }] start cells are gone but [llength $removed_insts] were removed"
}

# Write the revision's chain definitions
set chains_file $out/armyworm.chains
set stream [open $chains_file w]
puts $stream "# Scan chain definitions, generated by flow/scan_stitch.tcl after global placement."
puts $stream "# Cells run from scan-in to scan-out. Lockup latches add no shift cycle."
puts $stream "# Revised by the ECO cone import, which stitched $stitched new cells into the chains."
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set items [dict get $chain_items $chain]
  set latches [llength [lsearch -all -index 0 $items lockup]]
  puts $stream ""
  puts $stream "chain $chain"
  puts $stream "scan_in adc_d\[[expr { 2 * $chain }]\]"
  puts $stream "scan_out fire\[$chain\]"
  puts $stream "length [dict get $lengths $chain]"
  puts $stream "lockups $latches"
  set position 0
  foreach item $items {
    if { [lindex $item 0] == "lockup" } {
      puts $stream "lockup [lindex $item 1] [lindex $item 2]"
    } else {
      incr position
      puts $stream "cell $position [lindex $item 1] [dict get $domain_of [lindex $item 1]]"
    }
  }
  puts $stream "end"
}
close $stream
set shortest [tcl::mathfunc::min {*}[dict values $lengths]]
set longest [tcl::mathfunc::max {*}[dict values $lengths]]
set mean_length [expr { double([tcl::mathop::+ {*}[dict values $lengths]]) / $chain_count }]
puts [format "eco1: chains of %d to %d cells, mean %.2f, at most %.2f%% from the mean" $shortest $longest \
  $mean_length [expr { 100.0 * max($longest - $mean_length, $mean_length - $shortest) / $mean_length }]]
puts "eco1: wrote $chains_file"

# Write the database, its netlist and the lists
set added_names [lmap inst $added { $inst getName }]
set stream [open $out/added_instances.txt w]
puts $stream [join $added_names "\n"]
close $stream
set stream [open $out/removed_instances.txt w]
puts $stream [join $removed_insts "\n"]
close $stream
set stream [open $out/changed_nets.txt w]
puts $stream [join [lsort [dict keys $changed_nets]] "\n"]
close $stream
set stream [open $out/removed_nets.txt w]
puts $stream [join $removed_net_names "\n"]
close $stream
write_db $out/1_edited.odb
write_verilog $out/1_edited.v
puts "eco1: wrote $out/1_edited.odb and $out/1_edited.v"

set changed_count 0
set new_count 0
foreach name $registers {
  if { [dict get $kind_of $name] == "new" } { incr new_count } else { incr changed_count }
}
set summary "eco1_logic: $changed_count registers changed, $new_count new, [llength $added] cells added,\
 [llength $removed_insts] cells removed, [dict size $changed_nets] nets changed"
set stream [open $out/summary.txt w]
puts $stream $summary
close $stream
puts $summary
