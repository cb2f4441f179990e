# Armyworm ECO on the routed database

# The route stage's database (5_route_base.odb) comes in and 5_route.odb goes
# out. If the router leaves more violations than the route stage did, the
# route stage's database goes on unchanged.
#
# The stage runs the ECO three times. The first round's changes are judged
# on the wires of the layout before them: in run r17 the setup repair left the flow
# at +0.173 ns, and sign-off found -0.154 ns on the rerouted layout, on a
# path whose last gate drives a net that the round had rerouted. The second
# round (ECO_ROUND=2) starts from the first one's database (ECO_BASE) and
# its own extraction, so its repairs see the rerouted wires.
# In run r20 (two rounds) the second round left its timer at +0.204 ns and
# sign-off found -0.063 ns, after that round had rerouted 66 nets and moved
# one SRAM branch's tap onto a wire that its timer did not hold yet, which
# took u_delay[2] from 0.695 to 0.621 ns. So a third round (ECO_ROUND=3)
# repairs and trims on the second round's extraction, and as the last round
# (ECO_LAST=1) it moves no tap, since no later round would see the wire.
set eco_round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1 }]
set eco_last [expr { [info exists ::env(ECO_LAST)] && $::env(ECO_LAST) == 1 }]
set eco_base [expr { [info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "5_route_base" }]
set eco_base_drc [expr { $eco_round == 1 ? "5_route_drc.rpt" : "5_eco[expr { $eco_round - 1 }]_drc.rpt" }]
puts "eco: round $eco_round from $eco_base.odb[expr { $eco_last ? {, the last round} : {} }]"

source $::env(SCRIPTS_DIR)/load.tcl
load_design $eco_base.odb 5_route.sdc
source [file join [file dirname [info script]] clock_tools.tcl]
source $::env(FASTROUTE_TCL)
# The adjustments that global route used (grt_pre.tcl)
foreach {layer adjustment} { Metal2 0.2 Metal3 0.2 Metal4 0.1 Metal5 0.1 } {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# The extraction runs in a session of its own (ECO_STEP=extract), since the
# detailed router stopped on wires of untouched nets (DRT-1010) after it
# had run in the same session
set spef $::env(RESULTS_DIR)/$eco_base.spef
if { [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco: wrote [file tail $spef]"
  # The kit's extraction rules are nominal. Sign-off extracts the slow
  # corner with 12% more capacitance and the fast corner with 12% less (its
  # corners item), so each corner gets a copy scaled alike: read as one for
  # both corners, the extraction showed run r11's slow setup as -0.800 ns
  # where sign-off found -1.654 ns; scaled, -1.532 ns (run r13, trial b)
  adjust_rc -cc_factor 1.12 -gndc_factor 1.12
  write_spef [file rootname $spef]_slow.spef
  adjust_rc -cc_factor [expr { 0.88 / 1.12 }] -gndc_factor [expr { 0.88 / 1.12 }]
  write_spef [file rootname $spef]_fast.spef
  puts "eco: wrote the slow and fast corners' copies"
  exit
}

proc ::armyworm::extract { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file rootname $spef]_${corner}.spef
  }
}

# A signature of each net: its pins with their cells' place and master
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

::armyworm::set_out_link_aside
::armyworm::extract $spef
set_propagated_clock [all_clocks]
::armyworm::timing_figures "routed, before the ECO"

remove_fillers
# Start the incremental route ahead of every edit, so that the nets that the
# repairs create get routed: started after them, it left all 78 new nets of
# run r08's ECO without a wire
global_route -start_incremental
set before [::armyworm::net_signatures $block]
# Cells by name and master; the repair may remove some, so no handles are kept
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Trim the SRAM clock leads before the hold repair, so that it sees the
# final clock arrivals
source [file join [file dirname [info script]] sram_lead_eco.tcl]

# Give the fire pads' output gates short edges on their constant selects
# (the first round adds the buffers; the second finds them in place)
if { $eco_round == 1 } {
  source [file join [file dirname [info script]] fire_select_buffers.tcl]
}

# Repair slew and capacitance on the extracted wires, then setup, then hold
# The reroute after the timing repair at global route can leave a long net
# behind a weak gate: in run r07 (trial e) one O21AI drove a rerouted net
# into a tracker with 7.66 ns of delay, -4.695 ns of setup. In run r05 a
# setup repair here (123 buffers, 42 resized cells) gained 0.28 ns and left
# 38 router violations; on run r11's routed database, with the corners'
# scaled extractions, it changed 48 cells, rerouted 193 nets to 0
# violations and took sign-off's slow setup from -1.654 to -0.190 ns (run
# r13, trial b). repair_design sizes its fixes with wire-load models here
# (EST-0027), so it leaves some long wires behind weak gates.
# The setup repair cannot see the wires of the nets that it changes until
# they are routed again: in trial b it left the flow's timing at +0.011 ns
# and sign-off found -0.190 ns on the rerouted layout, on the same paths.
# So it repairs to a margin of that size.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper -setup -setup_margin 0.2
::armyworm::timing_figures "after the setup repair"
repair_timing_helper -hold

# The route stage stops its router at a fixed iteration (config.mk), and a
# violation that it holds that long sits where the placement crowds the pins
# (run r08: a tie cell abutting a leaf clock buffer, and a gate under one).
# The cells under each violation left move, with two free sites kept on each
# side of them while they are legalized, and the nets named in it are routed
# again.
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

# Cells and nets under the markers, each marker widened by half a micron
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

set markers [::armyworm::router_markers $::env(REPORTS_DIR)/$eco_base_drc]
lassign [::armyworm::under_markers $block $markers] nudged marker_nets
foreach name [dict keys $nudged] {
  dpl::set_padding_inst [$block findInst $name] 2 2
}
puts "eco: [llength $markers] router violations left by the route stage;\
 [dict size $nudged] cells under them move, [dict size $marker_nets] nets in them are routed again"

# Only new and resized cells, and the cells under violations, move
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
# The router stops where the route stage's does; the antenna repair that the
# route stage leaves out runs here, five rounds at most as in the stock flow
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

  # Reroute the nets in the markers and on the moved cells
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
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Fill cells go in once the diodes are placed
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

# The router may not leave more violations than the route stage did
proc ::armyworm::violations { path } {
  if { ![file exists $path] } { utl::error FLW 250 "no router report $path" }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
set base_violations [::armyworm::violations $::env(REPORTS_DIR)/$eco_base_drc]
set eco_violations [::armyworm::violations $::env(REPORTS_DIR)/5_eco_drc.rpt]
puts "eco: router violations $base_violations after the route stage, $eco_violations after the ECO"

# An ECO that leaves the routing less clean is not applied: the route
# stage's database goes on unchanged, and the log says so
if { $eco_violations > $base_violations } {
  puts "eco: NOT APPLIED: the ECO left $eco_violations router violations, against $base_violations before it;\
 5_route.odb is the route stage's database"
  file copy -force $::env(RESULTS_DIR)/$eco_base.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/5_eco_rejected_drc.rpt
  file copy -force $::env(REPORTS_DIR)/$eco_base_drc $::env(REPORTS_DIR)/5_eco_drc.rpt
  exit
}

::armyworm::restore_out_link
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote 5_route.odb"
