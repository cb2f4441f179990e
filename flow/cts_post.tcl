# Armyworm clock tree completion and timing repair

source [file join [file dirname [info script]] clock_tools.tcl]
source [file join [file dirname [info script]] sram_pins.tcl]
namespace import ::armyworm::*
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
open_report $::env(REPORTS_DIR)/4_armyworm_clocks.rpt

# Read the constraints again on the built tree
# The constraints count port budgets from the built tree's arrivals once
# clock_tree_built is set, and the branches below are measured against them.
set ::clock_tree_built 1
read_sdc $::env(ARMYWORM_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffer the clock sinks beyond a macro or far from their driver
set bridged [bridge_clock_loads clkbuf_bridge 200]

# Split the clock nets above the fanout limit
# The tree builder drives each gated group of 16 from one root buffer.
set split [split_clock_fanout clkbuf_split]
estimate_parasitics -placement
note "$bridged sink groups given a buffer of their own, $split buffers added to split clock nets"

# Retap each clock gate so that its registers meet the ungated ones
# The tree builder hangs the gates at the leaves, so each gated register is
# late by the gate and its own small tree. A buffer pair from a higher tap,
# stepped along a ladder of sizes, takes that delay back against the ungated
# registers near the gate.
set ladder {
  { sg13g2_buf_16 sg13g2_buf_16 } { sg13g2_buf_16 sg13g2_buf_8 } { sg13g2_buf_16 sg13g2_buf_4 }
  { sg13g2_buf_8 sg13g2_buf_16 } { sg13g2_buf_8 sg13g2_buf_8 } { sg13g2_buf_8 sg13g2_buf_4 }
  { sg13g2_buf_4 sg13g2_buf_16 } { sg13g2_buf_4 sg13g2_buf_8 } { sg13g2_buf_4 sg13g2_buf_4 }
  { sg13g2_buf_2 sg13g2_buf_8 } { sg13g2_buf_2 sg13g2_buf_4 } { sg13g2_buf_2 sg13g2_buf_2 }
  { sg13g2_buf_1 sg13g2_buf_8 } { sg13g2_buf_1 sg13g2_buf_4 } { sg13g2_dlygate4sd1_1 sg13g2_buf_8 }
}
set gates [dict create]
set domain_sets [dict create]
foreach {pad clock} $::armyworm::clock_pads {
  dict set domain_sets $pad [domain_registers $pad]
}
set index 0
foreach inst [$block getInsts] {
  if { ![string match sg13g2_*lgcp_* [[$inst getMaster] getName]] } { continue }
  set clock [$inst findITerm CLK]
  lassign [clock_walk $clock] steps tappable inversions pad
  if { ![dict exists $domain_sets $pad] || $inversions != 0 } { continue }
  set registers [clock_sinks [[$inst findITerm GCLK] getNet]]
  if { [llength $registers] == 0 } { continue }
  set gate_point [center $clock]
  set tappable [tree_steps [lindex [clock_walk [nearest_ungated [dict get $domain_sets $pad] $gate_point]] 1]]
  set local [nearby [dict get $domain_sets $pad] $gate_point 250]
  set late [expr { [mean [lmap iterm $registers { slow_arrival [pin_of $iterm] }]] \
    - [mean [lmap iterm $local { slow_arrival [pin_of $iterm] }]] }]
  set tap [nearest_tap $tappable [expr { [slow_arrival [pin_of $clock]] - $late - 0.3 }]]
  set driver [clock_buffer clkbuf_gate_$index sg13g2_buf_8 $gate_point]
  set tap_buffer [clock_buffer clkbuf_gate_${index}_tap sg13g2_buf_4 [tap_point $tap $gate_point]]
  $clock disconnect
  $clock connect [[$driver findITerm X] getNet]
  [$driver findITerm A] connect [[$tap_buffer findITerm X] getNet]
  [$tap_buffer findITerm A] connect [lindex $tap 0]
  dict set gates [$inst getName] [dict create buffers [list $tap_buffer $driver] registers $registers \
    local $local pad $pad point $gate_point ladder $ladder rung 7 tap_net [lindex $tap 0]]
  incr index
}
set removed [remove_idle_clock_buffers]
note "$index clock gates retapped, $removed idle tree buffers removed"

# Find each gate's tap again on the cleaned tree
dict for {name gate} $gates {
  set nearest [nearest_ungated [dict get $domain_sets [dict get $gate pad]] [dict get $gate point]]
  set tappable [tree_steps [lindex [clock_walk $nearest] 1]]
  set tap_index [lsearch -exact [lmap step $tappable { lindex $step 0 }] [dict get $gate tap_net]]
  if { $tap_index < 0 } {
    utl::error FLW 222 "the tap of $name is no longer on its register's clock path"
  }
  dict set gates $name tappable $tappable
  dict set gates $name tap_index $tap_index
}

proc ::armyworm::gate_late { gate } {
  return [expr { [mean [lmap iterm [dict get $gate registers] { slow_arrival [pin_of $iterm] }]] \
    - [mean [lmap iterm [dict get $gate local] { slow_arrival [pin_of $iterm] }]] }]
}
for { set round 1 } { $round <= 8 } { incr round } {
  detailed_placement
  estimate_parasitics -placement
  set open 0
  dict for {name gate} $gates {
    set late [::armyworm::gate_late $gate]
    if { abs($late) <= 0.05 } { continue }
    incr open
    dict set gates $name [step_branch $gate $late]
  }
  note "clock gate round $round: $open gates off their neighbours by over 50 ps"
  if { $open == 0 } { break }
}
detailed_placement
estimate_parasitics -placement
dict for {name gate} $gates {
  dict set gates $name [settle_branch $gate [::armyworm::gate_late $gate]]
}
forget_walks

# Hang each SRAM's clock pins on a two-buffer branch
# The branch taps the clock path of the register nearest the pins, at the
# level that leads the registers around the SRAM by the goal, and the gates'
# ladder of sizes trims the lead.
set halo [expr { int(($::env(MACRO_HALO_UM) + 3) * $dbu) }]
set branches [dict create]
set index 0
foreach sram [srams] {
  set pins [sram_clock_pins $sram]
  foreach iterm $pins {
    if { [$iterm getNet] != "NULL" } {
      utl::error FLW 211 "[$iterm getName] is still connected after the tree"
    }
  }
  set registers [neighbours $sram]
  if { [llength $registers] == 0 } {
    utl::error FLW 212 "[$sram getName] has no rising-edge core registers around it"
  }
  set pin_point [center [lindex $pins 0]]
  set tappable [tree_steps [lindex [clock_walk [nearest_ungated $registers $pin_point]] 1]]

  set box [$sram getBBox]
  if { [$sram getOrient] == "MX" } {
    set y [expr { [$box yMax] + $halo }]
  } else {
    set y [expr { [$box yMin] - $halo - 4 * $dbu }]
  }
  set driver [clock_buffer clkbuf_sram_$index sg13g2_buf_8 [list [lindex $pin_point 0] $y]]
  foreach iterm $pins { $iterm connect [[$driver findITerm X] getNet] }
  set register_mean [mean [lmap iterm $registers { slow_arrival [pin_of $iterm] }]]
  set tap [nearest_tap $tappable [expr { $register_mean - $::armyworm::lead_goal - 0.35 }]]
  set tap_buffer [clock_buffer clkbuf_sram_${index}_tap sg13g2_buf_4 [tap_point $tap $pin_point]]
  [$tap_buffer findITerm A] connect [lindex $tap 0]
  set branch [dict create buffers [list $tap_buffer $driver] pins $pins \
    registers $registers tappable $tappable tap_index [lsearch -exact $tappable $tap] \
    ladder $ladder rung 7 point $pin_point]

  # Repeat a long branch wire halfway
  # Past a few hundred microns the wire, not the buffer sizes, sets the
  # branch's delay, and a tap higher up the tree lies further away.
  if { [distance [center $tap_buffer] $pin_point] > 400 * $dbu } {
    set repeater [clock_buffer clkbuf_sram_${index}_mid sg13g2_buf_16 [midpoint [center $tap_buffer] $pin_point]]
    [$repeater findITerm A] connect [[$tap_buffer findITerm X] getNet]
    [$driver findITerm A] connect [[$repeater findITerm X] getNet]
    dict set branch repeater $repeater
  } else {
    [$driver findITerm A] connect [[$tap_buffer findITerm X] getNet]
  }
  dict set branches [$sram getName] $branch
  incr index
}
note "$index SRAM branches tapped"

# Step each branch along its ladder until its lead meets the goal
proc ::armyworm::sram_late { branch } {
  set sram_time [mean [lmap iterm [dict get $branch pins] { slow_arrival [pin_of $iterm] }]]
  set register_mean [mean [lmap iterm [dict get $branch registers] { slow_arrival [pin_of $iterm] }]]
  return [expr { $::armyworm::lead_goal - ($register_mean - $sram_time) }]
}
proc ::armyworm::trim_srams { branches rounds } {
  for { set round 1 } { $round <= $rounds } { incr round } {
    detailed_placement
    estimate_parasitics -placement
    set open 0
    dict for {name branch} $branches {
      set late [sram_late $branch]
      if { abs($late) <= 0.03 } { continue }
      puts [format "cts: %s lead %.3f ns, tap %d of %d, sizes %s" $name [expr { $::armyworm::lead_goal - $late }] \
        [dict get $branch tap_index] [llength [dict get $branch tappable]] \
        [lindex [dict get $branch ladder] [dict get $branch rung]]]
      incr open
      dict set branches $name [trim_branch $branch $late]
    }
    note "SRAM branch round $round: $open off the goal by over 30 ps"
    if { $open == 0 } { break }
  }
  detailed_placement
  estimate_parasitics -placement
  dict for {name branch} $branches {
    dict set branches $name [settle_branch $branch [sram_late $branch]]
  }
  return $branches
}
set branches [::armyworm::trim_srams $branches 10]

# Clock the fire registers from one driver and two leaves of eight
# The leaves sit at the middle of each group of eight and the driver halfway
# between them, so both leaves see the same wire.
set fire_registers [lmap cell [fire_cells] { [sta::sta_to_db_inst $cell] findITerm CLK }]
set leaf_points {}
foreach group { 0 1 } {
  set members [lrange $fire_registers [expr { 8 * $group }] [expr { 8 * $group + 7 }]]
  set x [expr { round([mean [lmap iterm $members { lindex [center $iterm] 0 }]]) }]
  set y [expr { round([mean [lmap iterm $members { lindex [center $iterm] 1 }]]) }]
  lappend leaf_points [list $x $y]
}
set driver_point [list [expr { ([lindex $leaf_points 0 0] + [lindex $leaf_points 1 0]) / 2 }] \
  [expr { ([lindex $leaf_points 0 1] + [lindex $leaf_points 1 1]) / 2 }]]
set fire_driver [clock_buffer clkbuf_fire_driver sg13g2_buf_8 $driver_point]
foreach group { 0 1 } {
  set leaf [clock_buffer clkbuf_fire_leaf_$group sg13g2_buf_8 [lindex $leaf_points $group]]
  [$leaf findITerm A] connect [[$fire_driver findITerm X] getNet]
  foreach iterm [lrange $fire_registers [expr { 8 * $group }] [expr { 8 * $group + 7 }]] {
    $iterm connect [[$leaf findITerm X] getNet]
  }
}
note [format "fire leaves at (%.1f, %.1f) and (%.1f, %.1f) um, driver at (%.1f, %.1f) um" \
  {*}[lmap value [concat {*}$leaf_points $driver_point] { expr { double($value) / $dbu } }]]

# Tap the fire driver level with the registers that feed the fire registers
set fire_data [lmap iterm $fire_registers { get_pins "[[$iterm getInst] getName]/D" }]
set fire_sources [core_registers [get_fanin -to $fire_data -startpoints_only -flat]]
set fire_tappable [lindex [clock_walk [nearest_ungated $fire_sources $driver_point]] 1]
set fire_tap [nearest_tap $fire_tappable [expr { [mean [lmap iterm $fire_sources { slow_arrival [pin_of $iterm] }]] - 0.4 }]]
[$fire_driver findITerm A] connect [lindex $fire_tap 0]
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -placement
  set fire_time [mean [lmap iterm $fire_registers { slow_arrival [pin_of $iterm] }]]
  set source_mean [mean [lmap iterm $fire_sources { slow_arrival [pin_of $iterm] }]]
  set offset [expr { $fire_time - $source_mean }]
  note [format "fire round %d: fire registers %.3f ns against %.3f ns for their %d sources" $round \
    $fire_time $source_mean [llength $fire_sources]]
  if { abs($offset) <= 0.06 } { break }
  set wanted [expr { [driver_arrival $fire_tap] - $offset }]
  set better [nearest_tap $fire_tappable $wanted]
  if { $better == $fire_tap } { break }
  retap $fire_driver $better
  set fire_tap $better
}

# Level the link's falling-edge registers
# The link's fall_bits take the falling core edge, which the pad and tree pass
# later, so they lag the other port registers by more than the port skew
# allows. Their inverters and clock_fall's go on a trimmed branch of their own,
# so the forwarded clock's falling edge keeps its place against the data.
set link_inverters {}
foreach cell [get_cells {u_core.u_out_link.fall_bits* u_core.u_out_link.clock_fall*}] {
  set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
  set inverter [[[$clock getNet] getFirstOutput] getInst]
  if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
    utl::error FLW 227 "[get_full_name $cell] is not clocked through an inverter"
  }
  lappend link_inverters [$inverter findITerm A]
}
set link_inverters [::armyworm::iterms_by_name $link_inverters]
set link_falling {}
set link_reference {}
foreach iterm [port_registers] {
  if { [string match u_core.u_out_link.fall_bits* [[$iterm getInst] getName]] } {
    lappend link_falling $iterm
  } else {
    lappend link_reference $iterm
  }
}
set link [dict create falling $link_falling reference $link_reference clock clk_core]
set late [branch_late $link]
set input_arrival [mean [lmap iterm $link_inverters { slow_arrival [pin_of $iterm] }]]
note [format "out link: %d falling-edge registers %.3f ns behind the other %d port registers" \
  [llength $link_falling] $late [llength $link_reference]]

set link_point [list [expr { round([mean [lmap iterm $link_inverters { lindex [center $iterm] 0 }]]) }] \
  [expr { round([mean [lmap iterm $link_inverters { lindex [center $iterm] 1 }]]) }]]
set link_tappable [tree_steps [lindex [clock_walk [nearest_ungated [dict get $domain_sets u_pad_clk] $link_point]] 1]]
set link_driver [clock_buffer clkbuf_link_driver sg13g2_buf_8 $link_point]
set index 0
foreach side [spatial_groups $link_inverters 2] {
  buffer_loads [[$link_driver findITerm X] getNet] $side clkbuf_link_leaf_$index sg13g2_buf_8
  incr index
}
set link [tap_branch $link clkbuf_link $link_driver $link_tappable [expr { $input_arrival - $late - 0.5 }] \
  $ladder $link_point]

# Drive the branch's long wire from a buf_16 beside the tap buffer
# The tap buffer is sized along the ladder down to buf_1, and a small one on
# the wire of some 800 um to the link registers came out 0.5 ns slower on the
# extracted layout than on the placement estimate that levelled it.
set link_tap_buffer [lindex [dict get $link buffers] 0]
set link_repeater [clock_buffer clkbuf_link_repeater sg13g2_buf_16 [$link_tap_buffer getLocation]]
[$link_driver findITerm A] disconnect
[$link_driver findITerm A] connect [[$link_repeater findITerm X] getNet]
[$link_repeater findITerm A] connect [[$link_tap_buffer findITerm X] getNet]
dict set link follower $link_repeater
forget_walks

# Step the link branch along its ladder until it meets the others
set link [level_branch $link link]

# Cluster pins round a few centres by k-means
proc ::armyworm::point_clusters { iterms count } {
  set centres [lmap group [spatial_groups $iterms $count] { list \
    [mean [lmap iterm $group { lindex [center $iterm] 0 }]] [mean [lmap iterm $group { lindex [center $iterm] 1 }]] }]
  for { set round 0 } { $round < 20 } { incr round } {
    set members [lrepeat [llength $centres] {}]
    foreach iterm $iterms {
      set point [center $iterm]
      set best 0
      for { set index 1 } { $index < [llength $centres] } { incr index } {
        if { [distance $point [lindex $centres $index]] < [distance $point [lindex $centres $best]] } { set best $index }
      }
      lset members $best [concat [lindex $members $best] [list $iterm]]
    }
    set members [lmap group $members { if { $group == {} } { continue } ; set group }]
    set moved [lmap group $members { list \
      [mean [lmap iterm $group { lindex [center $iterm] 0 }]] [mean [lmap iterm $group { lindex [center $iterm] 1 }]] }]
    if { $moved == $centres } { break }
    set centres $moved
  }
  return $members
}
# Level the ADC's falling-edge capture registers
# The ADC clock pad passes a falling edge later than a rising one and the
# tree delays both alike, so the registers that take the falling edge trail
# the rising-edge ones by more than the port skew allows. Their inverters go
# on a branch tapped higher up the ADC tree, a leaf for each group, and the
# branch is trimmed like the link's until both halves meet.
set adc_falling {}
set adc_rising {}
set adc_inverters {}
foreach cell [get_cells {u_core.u_adc*.u_capture.rise_pair* u_core.u_adc*.u_capture.fall_pair* \
                         u_core.u_adc_frame.frame_rise$* u_core.u_adc_frame.frame_fall$*}] {
  set clock [[sta::sta_to_db_inst $cell] findITerm CLK]
  lassign [clock_walk $clock] steps tappable inversions root
  if { $root != "u_pad_adc_clk" } {
    utl::error FLW 228 "[get_full_name $cell] is not clocked from the ADC clock pad"
  }
  if { $inversions % 2 } {
    set inverter [[[$clock getNet] getFirstOutput] getInst]
    if { ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
      utl::error FLW 229 "[get_full_name $cell] takes the falling edge but not through an inverter of its own"
    }
    lappend adc_falling $clock
    lappend adc_inverters [$inverter findITerm A]
  } else {
    lappend adc_rising $clock
  }
}
set adc_inverters [::armyworm::iterms_by_name $adc_inverters]
if { [llength $adc_falling] == 0 || [llength $adc_rising] == 0 } {
  utl::error FLW 230 "found [llength $adc_falling] falling-edge and [llength $adc_rising] rising-edge ADC port registers"
}
set adc_branch [dict create falling $adc_falling reference $adc_rising clock clk_adc]
set late [branch_late $adc_branch]
set input_arrival [mean [lmap iterm $adc_inverters { slow_arrival [pin_of $iterm] }]]
note [format "adc: %d falling-edge port registers %.3f ns behind the other %d" \
  [llength $adc_falling] $late [llength $adc_rising]]
set adc_groups [::armyworm::point_clusters $adc_inverters 6]
set adc_leaf_points [lmap group $adc_groups { list \
  [expr { round([mean [lmap iterm $group { lindex [center $iterm] 0 }]]) }] \
  [expr { round([mean [lmap iterm $group { lindex [center $iterm] 1 }]]) }] }]
set adc_point [list [expr { round([mean [lmap point $adc_leaf_points { lindex $point 0 }]]) }] \
  [expr { round([mean [lmap point $adc_leaf_points { lindex $point 1 }]]) }]]
set adc_driver [clock_buffer clkbuf_adcfall_driver sg13g2_buf_8 $adc_point]
set index 0
foreach group $adc_groups {
  buffer_loads [[$adc_driver findITerm X] getNet] $group clkbuf_adcfall_leaf_$index sg13g2_buf_8
  incr index
}
note "adc: [remove_idle_clock_buffers] tree buffers left idle by the branch removed"
set adc_tappable [tree_steps [lindex [clock_walk [nearest_ungated $adc_rising $adc_point]] 1]]
set adc_branch [tap_branch $adc_branch clkbuf_adcfall $adc_driver $adc_tappable \
  [expr { $input_arrival - $late - 0.5 }] $ladder $adc_point]
note [format "adc: %d leaves at %s um, driver at (%.1f, %.1f) um, tap %d of %d" [llength $adc_groups] \
  [join [lmap point $adc_leaf_points { format "(%.1f, %.1f)" {*}[lmap value $point { expr { double($value) / $dbu } }] }] " "] \
  {*}[lmap value $adc_point { expr { double($value) / $dbu } }] [dict get $adc_branch tap_index] [llength $adc_tappable]]
set adc_branch [level_branch $adc_branch adc]
set adc_all [lmap iterm [concat $adc_falling $adc_rising] { slow_latency $iterm clk_adc }]
set adc_mean [mean $adc_all]
note [format "adc: port registers' slow latency %.3f to %.3f ns about a mean of %.3f ns" \
  [tcl::mathfunc::min {*}$adc_all] [tcl::mathfunc::max {*}$adc_all] $adc_mean]

# Delay the ADC data so that data delay minus clock insertion is near +3 ns
# The margin is measured at the slow corner from each pad to its capture
# registers, averaged over both data edges and both capture edges. Cells go
# in one a round until the next one would overshoot the goal.
set adc_goal 3.0
set adc_cell sg13g2_dlygate4sd3_1
set core [$block getCoreArea]
estimate_parasitics -placement
set adc_chains [dict create]
foreach port [get_ports {adc_d[*] adc_frame}] {
  set name [get_full_name $port]
  regsub -all {\[(\d+)\]} $name {_\1} label
  set pad [$block findInst u_pad_$label]
  if { $pad == "NULL" } {
    utl::error FLW 219 "no pad u_pad_$label for $name"
  }
  set pad_pin [$pad findITerm p2c]
  lassign [center $pad_pin] x y
  set x [expr { min(max($x, [$core xMin] + 20 * $dbu), [$core xMax] - 20 * $dbu) }]
  set y [expr { min(max($y, [$core yMin] + 20 * $dbu), [$core yMax] - 20 * $dbu) }]
  dict set adc_chains $name [dict create port $port net [$pad_pin getNet] point [list $x $y] label $label \
    cells 0 margin [adc_margin $port max slow] step 0.7]
}
for { set round 1 } { $round <= 10 } { incr round } {
  set added 0
  dict for {name chain} $adc_chains {
    if { [dict get $chain margin] + [dict get $chain step] / 2 < $adc_goal } {
      dict set adc_chains $name [add_delay_cell $chain $adc_cell]
      incr added
    }
  }
  if { $added == 0 } { break }
  estimate_parasitics -placement
  dict for {name chain} $adc_chains {
    set margin [adc_margin [dict get $chain port] max slow]
    if { $margin > [dict get $chain margin] + 0.1 } {
      dict set chain step [expr { $margin - [dict get $chain margin] }]
    }
    dict set chain margin $margin
    dict set adc_chains $name $chain
  }
  note "adc round $round: $added delay cells added"
}
set adc_cells 0
dict for {name chain} $adc_chains {
  set fast [adc_margin [dict get $chain port] min fast]
  incr adc_cells [dict get $chain cells]
  note [format "adc input %-10s %d delay cells, data delay minus clock insertion slow %+.2f fast %+.2f ns" \
    $name [dict get $chain cells] [dict get $chain margin] $fast]
}
note "adc: $adc_cells delay cells ($adc_cell) on [dict size $adc_chains] inputs"

# Split any clock net that the branches filled past the fanout limit
note "[split_clock_fanout clkbuf_fanout] buffers added to clock nets past the fanout limit"
estimate_parasitics -placement

# Time the finished tree before the repair
buffer_link_pads
detailed_placement
global_connect
estimate_parasitics -placement
set_out_link_aside
timing_figures "tree built, before repair"
keep_sram_pin_buffers 1
repair_timing_helper -setup
keep_sram_pin_buffers 0
repair_timing_helper -hold
drive_out_clk_from_registers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# Trim the SRAM leads again on the legal placement
# The repair and legalization move cells, so the trim repeats until every lead
# sits inside the window.
for { set attempt 1 } { $attempt <= 4 } { incr attempt } {
  set branches [::armyworm::trim_srams $branches 6]
  detailed_placement
  estimate_parasitics -placement
  set outside 0
  dict for {name branch} $branches {
    if { abs([::armyworm::sram_late $branch]) > 0.045 } { incr outside }
  }
  note "SRAM trim $attempt after the repair: $outside leads more than 45 ps off the goal"
  if { $outside == 0 } { break }
}
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report the tree and the repair
forget_walks
worst_paths $::env(REPORTS_DIR)/4_armyworm_paths.rpt
tree_figures
clock_net_figures
port_figures
set lead_misses [sram_leads]
set fire_worst [fire_spread]
set hold_share [timing_figures cts]
close_report
restore_out_link
# Only warn on a lead miss, since the leads move again with the routed wires
# and the ECO trims them on the extracted layout, where the project's
# clock-tree check judges them.
if { $lead_misses > 0 } {
  utl::warn FLW 213 "$lead_misses SRAMs miss the lead window at the slow corner"
}
if { $hold_share >= 10.0 } {
  utl::error FLW 218 "hold buffers take [format %.2f $hold_share]% of the cell area"
}
