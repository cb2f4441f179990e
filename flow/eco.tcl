# Armyworm ECO on the routed database

# Take the round, its start database and the step
# Each round reads the previous round's database (ECO_BASE) with its own
# extraction and writes 5_route.odb. From the third round on no SRAM tap
# moves, so that the rounds settle, except that of a branch that lags on its
# fastest rung.
set eco_round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set eco_base [expr { [info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "5_route_base" }]
set eco_step [expr { [info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "repair" }]
set eco_base_drc [expr { $eco_round == 1 ? "5_route_drc.rpt" : "5_eco[expr { $eco_round - 1 }]_drc.rpt" }]
set eco_tap_moves [expr { $eco_round <= 2 }]
puts "eco: $eco_step, round $eco_round, on $eco_base.odb"

# Judge the clk_core port budget at one corner
# ECO_STEP=ports exits with status 4 on a miss at the corner ECO_CORNER.
# Sign-off takes each register's latency of its active edge, midway between
# early and late, and holds the port registers within the budget of the mean
# over all the clock's registers, one corner to a session. So this step loads
# one corner's views, which the rounds' two-corner sessions cannot stand in for.
if { $eco_step eq "ports" } {
  set corner $::env(ECO_CORNER)
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/$eco_base.odb
  set ::clock_tree_built 1
  read_sdc $::env(ARMYWORM_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/${eco_base}_$corner.spef
  source [file join [file dirname [info script]] clock_tools.tcl]
  set half [expr { [get_property [get_clocks clk_core] period] / 2.0 }]
  set latency [dict create]
  foreach pins [list [all_registers -rise_clock clk_core -clock_pins] [all_registers -fall_clock clk_core -clock_pins]] \
          edge [list 0.0 $half] {
    foreach pin $pins {
      set early [get_property $pin arrival_min_rise]
      set late [get_property $pin arrival_max_rise]
      if { ![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e3 } {
        utl::error FLW 279 "no clock arrival at [get_full_name $pin] at the $corner corner"
      }
      dict set latency [get_full_name $pin] [expr { ($early + $late) / 2.0 - $edge }]
    }
  }
  set mean [::armyworm::mean [dict values $latency]]
  set worst 0.0
  set worst_name ""
  foreach iterm [::armyworm::port_registers] {
    set name [get_full_name [::armyworm::pin_of $iterm]]
    if { ![dict exists $latency $name] } {
      utl::error FLW 280 "port register pin $name is no clk_core register pin at the $corner corner"
    }
    set offset [expr { [dict get $latency $name] - $mean }]
    if { abs($offset) > abs($worst) } {
      set worst $offset
      set worst_name $name
    }
  }
  set budget $::env(PORT_BUDGET_NS)
  puts [format "eco: %s corner, clk_core port registers at most %+.3f ns (%s) from the mean latency %.3f ns of %d registers, against %.3f ns" \
    $corner $worst $worst_name $mean [dict size $latency] $budget]
  exit [expr { abs($worst) > $budget ? 4 : 0 }]
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_base.odb 5_route.sdc
source [file join [file dirname [info script]] clock_tools.tcl]
source [file join [file dirname [info script]] sram_pins.tcl]
source $::env(FASTROUTE_TCL)
foreach {layer adjustment} { Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1 } {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Extract in a session of its own
# The detailed router stopped on wires of untouched nets (DRT-1010) after an
# extraction in the same session. The kit's rules are nominal, and sign-off
# extracts the slow corner with 12% more capacitance and the fast corner with
# 12% less, so each corner gets a copy scaled alike. ECO_STEP=extract
# extracts ECO_BASE and stops.
set spef $::env(RESULTS_DIR)/$eco_base.spef
if { $eco_step eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef [file rootname $spef]_slow.spef
  adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
  write_spef [file rootname $spef]_fast.spef
  puts "eco: wrote [file tail $spef] and its slow and fast copies"
  exit
}

foreach corner $::env(CORNERS) {
  read_spef -corner $corner [file rootname $spef]_${corner}.spef
}
::armyworm::set_out_link_aside
set_propagated_clock [all_clocks]

# Count a driver's loads other than antenna diodes
proc ::armyworm::fanout_without_diodes { name } {
  set iterm [sta::sta_to_db_pin [sta::find_pin $name]]
  set count 0
  foreach load [[$iterm getNet] getITerms] {
    if { [$load isOutputSignal] } { continue }
    if { [string match sg13g2_antenna* [[[$load getInst] getMaster] getName]] } { continue }
    incr count
  }
  return $count
}

# List the slew, capacitance and fanout misses
# The output pads' own pins are left out. Sign-off judges them against the
# pads' tables, and the three-state tdo pad has its own check. Antenna
# diodes count in no fanout, as at sign-off.
proc ::armyworm::design_rule_misses { report } {
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $report
  set misses {}
  set kind ""
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*max (slew|capacitance|fanout)\s*$} $line -> kind] } { continue }
    if { [regexp {^\s*$|^\s*-+\s*$|^\s*Pin\s+(Limit|Fanout)|^\s*Net\s+Limit|^Scene:|^Corner:} $line] } { continue }
    if { [regexp {^\s*(\S+)\s+([-0-9.e]+)\s+([-0-9.e]+)(\s+[-0-9.e]+)?\s+\(VIOLATED\)\s*$} \
            $line -> pin limit value] } {
      if { $kind eq "" } { utl::error FLW 254 "miss before a section heading in $report: $line" }
      if { [regexp {^u_pad_[^/]+/pad$} $pin] } { continue }
      if { $kind eq "fanout" && [fanout_without_diodes $pin] <= $limit } { continue }
      lappend misses [list $kind $pin $limit $value]
      continue
    }
    close $channel
    utl::error FLW 255 "unparsed line in $report: $line"
  }
  close $channel
  return $misses
}

# Time the layout per corner and count what is left
proc ::armyworm::judge { stage report } {
  set worst 0.0
  foreach corner $::env(CORNERS) {
    set setup [sta::worst_slack -corner $corner -max]
    set hold [sta::worst_slack -corner $corner -min]
    puts [format "eco: %s, %s corner: setup %.3f ns, hold %.3f ns" $stage $corner $setup $hold]
    set worst [expr { min($worst, $setup, $hold) }]
  }
  set misses [design_rule_misses $report]
  foreach miss $misses {
    lassign $miss kind pin limit value
    puts "eco: $stage, $kind miss at $pin: $value against $limit"
  }
  puts "eco: $stage, [llength $misses] slew, capacitance and fanout misses"
  set leads [sram_leads]
  puts "eco: $stage, $leads SRAMs outside the clock lead window"
  if { $worst < 0.0 || [llength $misses] > 0 } { return 3 }
  return [expr { $leads > 0 ? 5 : 0 }]
}

# Judge the extracted result and stop
# ECO_STEP=judge exits with status 3 while a timing or design rule miss is
# left, and with status 5 when only SRAM clock leads miss.
if { $eco_step eq "judge" } {
  exit [::armyworm::judge "extracted result" $::env(REPORTS_DIR)/${eco_base}_rules.rpt]
}

# Sign each net by its pins, with their cells' place and master
proc ::armyworm::net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } { continue }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]:[[$inst getMaster] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

::armyworm::judge "before round $eco_round" $::env(REPORTS_DIR)/5_eco${eco_round}_rules_before.rpt

# Start the incremental route ahead of every edit
# Started after the repairs, it left their new nets without a wire.
remove_fillers
global_route -start_incremental
set before [::armyworm::net_signatures $block]
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Trim the SRAM clock leads ahead of the hold repair
source [file join [file dirname [info script]] sram_lead_eco.tcl]

# Shorten the fire pads' select edges and the falling-edge reset path in the first round
if { $eco_round == 1 } {
  source [file join [file dirname [info script]] fire_select_buffers.tcl]
  source [file join [file dirname [info script]] reset_branch.tcl]
}

# Tell whether a clock-typed net reaches register clock pins
# A pad clock observed by a boundary-scan cell reaches the cell's data input
# through its capture gate, and that net is typed CLOCK, so no repair touches
# it (the adc_clk capture net ran 980 um from an o21ai_1 in run r33). Such a
# net counts as a clock net only when its loads lead to a clock pin within a
# few gates.
proc ::armyworm::reaches_clock_pin { net depth } {
  if { $depth > 4 } { return 1 }
  foreach load [$net getITerms] {
    if { [$load isOutputSignal] } { continue }
    set inst [$load getInst]
    set master [$inst getMaster]
    if { [string match sg13g2_antenna* [$master getName]] } { continue }
    if { [$master getType] eq "BLOCK" } {
      if { [string match *CLK [[$load getMTerm] getName]] } { return 1 }
      continue
    }
    set pin [sta::find_pin "[$inst getName]/[[$load getMTerm] getName]"]
    if { [get_property $pin is_register_clock] } { return 1 }

    # Stop at registers, whose other inputs are data
    set register 0
    foreach iterm [$inst getITerms] {
      set other [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if { $other ne "NULL" && $other ne "" && [get_property $other is_register_clock] } { set register 1 }
    }
    if { $register } { continue }

    # Follow a gate's outputs
    foreach iterm [$inst getITerms] {
      if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } { continue }
      if { [reaches_clock_pin [$iterm getNet] [expr { $depth + 1 }]] } { return 1 }
    }
  }
  return 0
}

# Buffer each extracted slew or capacitance miss at its cause
# An SRAM pin gets a buffer beside it. Any other miss gets a strong buffer
# beside the net's driver, which then drives only that buffer, so the long
# wire keeps its extracted shape behind a stronger gate. repair_design alone
# sizes new nets on wire-load models (EST-0027) and left such wires behind
# weak gates.
proc ::armyworm::buffer_misses { misses } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set done [dict create]
  set added 0
  foreach miss $misses {
    lassign $miss kind name
    if { $kind eq "fanout" } { continue }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" || $pin eq "" } { continue }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } { continue }
    set net [$iterm getNet]
    if { $net == "NULL" || [dict exists $done [$net getName]] } { continue }
    if { [$net getSigType] ni { SIGNAL CLOCK } } { continue }
    if { [$net getSigType] eq "CLOCK" && [reaches_clock_pin $net 0] } { continue }
    dict set done [$net getName] 1
    set inst [$iterm getInst]
    if { [[$inst getMaster] getType] eq "BLOCK" } {
      set iterms [list $iterm]
    } else {
      set iterms [list [$net getFirstOutput]]
    }
    foreach pin $iterms {
      if { $pin == "NULL" } { continue }
      set owner [$pin getInst]
      if { [[$owner getMaster] getType] eq "BLOCK" } {
        sram_pin_buffer $pin eco${::eco_round}_sram_pin_[incr added]
        continue
      }
      if { [string match sg13g2_IOPad* [[$owner getMaster] getName]] } { continue }
      lassign [center $pin] x y
      set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [pin_of $pin]] \
        -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] \
        -buffer_name eco${::eco_round}_drive_[incr added]]
    }
  }
  puts "eco: $added buffers at extracted slew and capacitance misses"
}
::armyworm::buffer_misses [::armyworm::design_rule_misses $::env(REPORTS_DIR)/5_eco${eco_round}_rules_repair.rpt]
::armyworm::sram_pin_buffers $::env(SRAM_PIN_REACH_UM) eco${eco_round}

# Repair slew, capacitance, setup and hold on the extracted wires
# The setup repair cannot see the wires of the nets that it changes until
# they are routed again, so it repairs to a margin.
repair_design -slew_margin 10 -cap_margin 10 -verbose
::armyworm::keep_sram_pin_buffers 1
# Remove no buffer, since that move crashed in a round of run r33 (Signal 11 in
# UnbufferMove's slew estimate)
repair_timing_helper -setup -setup_margin 0.2 -skip_buffer_removal
::armyworm::timing_figures "after the setup repair"
::armyworm::keep_sram_pin_buffers 0
repair_timing_helper -hold

# Read the router's markers
proc ::armyworm::router_markers { path } {
  if { ![file exists $path] } { utl::error FLW 251 "no router report $path" }
  set markers {}
  set nets {}
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      set nets {}
      foreach token [split [string trim $sources] " "] {
        if { [string match "net:*" $token] } { lappend nets [string range $token 4 end] }
      }
    } elseif { [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                  $line -> x0 y0 x1 y1 layer] } {
      lappend markers [list $x0 $y0 $x1 $y1 $layer $nets]
    } elseif { [regexp {^\s*violation type:} $line] } {
      set nets {}
    } elseif { [string trim $line] ne "" } {
      utl::error FLW 252 "unparsed line in [file tail $path]: $line"
    }
  }
  close $channel
  return $markers
}

# Find the cells and nets under the markers, each widened by half a micron
proc ::armyworm::under_markers { block markers } {
  set dbu [$block getDefUnits]
  set cells [dict create]
  set nets [dict create]
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 layer names
    foreach name $names { dict set nets $name 1 }
    set bx0 [expr { int(($x0 - 0.5) * $dbu) }]
    set by0 [expr { int(($y0 - 0.5) * $dbu) }]
    set bx1 [expr { int(($x1 + 0.5) * $dbu) }]
    set by1 [expr { int(($y1 + 0.5) * $dbu) }]
    foreach inst [$block getInsts] {
      if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] getType] ne "CORE" } { continue }
      set box [$inst getBBox]
      if { [$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1 } {
        dict set cells [$inst getName] 1
      }
    }
  }
  return [list $cells $nets]
}

# Move the cells under the route stage's violations
# The route stage stops its router at a fixed iteration, and what it holds
# that long sits where the placement crowds the pins. Those cells move with
# two free sites kept on each side, and their marker nets are routed again.
set markers [::armyworm::router_markers $::env(REPORTS_DIR)/$eco_base_drc]
lassign [::armyworm::under_markers $block $markers] nudged marker_nets
foreach name [dict keys $nudged] {
  dpl::set_padding_inst [$block findInst $name] 2 2
}
puts "eco: [llength $markers] router violations left before the round;\
 [dict size $nudged] cells under them move, [dict size $marker_nets] nets in them are routed again"

# Legalize only new and resized cells and those under violations
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $nudged $name] } { continue }
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $placed $name] && \
       [dict get $placed $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $name
  }
}
puts "eco: [llength $locked] cells held, [expr { [dict size $placed] - [llength $locked] }] removed or resized"
detailed_placement
foreach name $locked {
  [$block findInst $name] setPlacementStatus PLACED
}
foreach name [dict keys $nudged] {
  dpl::set_padding_inst [$block findInst $name] 0 0
}
check_placement -verbose

# Reroute the nets whose pins changed or moved
set after [::armyworm::net_signatures $block]
set changed 0
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins && \
       ![dict exists $marker_nets $name] } { continue }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  incr changed
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: $changed nets rerouted"

# Route, then repair antennas up to five rounds
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
detailed_route {*}$route_args
set antenna_rounds 0
while { [check_antennas] && $antenna_rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr antenna_rounds
}
puts "eco: $antenna_rounds antenna repair rounds"

# Move the cells under what the router still leaves, up to three rounds
proc ::armyworm::clear_markers { block route_args } {
  set report $::env(REPORTS_DIR)/5_eco_drc.rpt
  set markers [::armyworm::router_markers $report]
  if { [llength $markers] == 0 } { return 0 }
  lassign [::armyworm::under_markers $block $markers] cells nets
  puts "eco: [llength $markers] router violations left; [dict size $cells] cells under them move"
  set locked {}
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" } { continue }
    if { [dict exists $cells [$inst getName]] } {
      dpl::set_padding_inst $inst 2 2
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net != "NULL" && [$net getSigType] ni { POWER GROUND } } { dict set nets [$net getName] 1 }
      }
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  foreach name [dict keys $cells] { dpl::set_padding_inst [$block findInst $name] 0 0 }

  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if { $net == "NULL" } { continue }
    set wire [$net getWire]
    if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental -allow_congestion
  detailed_route {*}$route_args
  return [llength $markers]
}
set clear_rounds 0
while { $clear_rounds < 3 && [::armyworm::clear_markers $block $route_args] > 0 } {
  incr clear_rounds
}
puts "eco: $clear_rounds rounds of moves under router violations after the antenna repair"

# Stop on an antenna violation that the repair left
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log]
if { $antenna_nets > 0 } {
  utl::error FLW 256 "$antenna_nets nets break the antenna rule after $antenna_rounds repair rounds"
}

# Place the fill cells once the diodes are in
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Stop on a signal net that has pins to join and no wire
set unrouted {}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  if { [$net getWire] == "NULL" } { lappend unrouted [$net getName] }
}
if { [llength $unrouted] > 0 } {
  utl::error FLW 253 "[llength $unrouted] signal nets have no wire after the ECO:\
 [lrange $unrouted 0 4]"
}

# Count the router's violations
proc ::armyworm::violations { path } {
  if { ![file exists $path] } { utl::error FLW 250 "no router report $path" }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
set base_violations [::armyworm::violations $::env(REPORTS_DIR)/$eco_base_drc]
set eco_violations [::armyworm::violations $::env(REPORTS_DIR)/5_eco_drc.rpt]
puts "eco: router violations $base_violations before the round, $eco_violations after it"

# Keep the round's input when the router is less clean than before
if { $eco_violations > $base_violations } {
  puts "eco: NOT APPLIED: the round left $eco_violations router violations, against $base_violations before it;\
 5_route.odb is $eco_base.odb"
  file copy -force $::env(RESULTS_DIR)/$eco_base.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/5_eco_rejected_drc.rpt
  file copy -force $::env(REPORTS_DIR)/$eco_base_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
  exit
}

::armyworm::restore_out_link
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote 5_route.odb"
