# Armyworm timing ECO on the routed database
#
# Reads the routed database as the route stage left it (5_route_base.odb)
# and its extracted wires (a first session with ECO_STEP=extract writes
# them), repairs hold on them, moves only new
# and resized cells, reroutes only the nets whose pins changed or moved, and
# writes 5_route.odb for the finishing stage, which reports the figures
# after it. Run by the stage runner with the flow's variables in the
# environment. If the router leaves more violations than the route stage
# did, the ECO is not applied and the route stage's database goes on.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_base.odb 5_route.sdc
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
set spef $::env(RESULTS_DIR)/5_route_base.spef
if { [info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  puts "eco: wrote [file tail $spef]"
  exit
}

proc ::armyworm::extract { spef } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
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

# Repair slew and capacitance on the extracted wires, then hold
# The reroute after the timing repair at global route can leave a long net
# behind a weak gate: in run r07 (trial e) one O21AI drove a rerouted net
# into a tracker with 7.66 ns of delay, -4.695 ns of setup. Setup itself is
# not repaired here: a run that also repaired setup (123 buffers, 42
# resized cells) gained 0.28 ns, and the router then left 38 violations
# that it could not clear in 64 iterations.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper -hold

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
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
check_placement -verbose

# Reroute the nets whose pins changed or moved
set after [::armyworm::net_signatures $block]
set changed 0
global_route -start_incremental
dict for {name pins} $after {
  if { [dict exists $before $name] && [dict get $before $name] eq $pins } { continue }
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire != "NULL" } { odb::dbWire_destroy $wire }
  incr changed
}
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
puts "eco: $changed nets rerouted"
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if { [check_antennas] } {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log

# Fill cells go in once the diodes are placed
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router may not leave more violations than the route stage did
proc ::armyworm::violations { path } {
  if { ![file exists $path] } { utl::error FLW 250 "no router report $path" }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
set base_violations [::armyworm::violations $::env(REPORTS_DIR)/5_route_drc.rpt]
set eco_violations [::armyworm::violations $::env(REPORTS_DIR)/5_eco_drc.rpt]
puts "eco: router violations $base_violations after the route stage, $eco_violations after the ECO"

# An ECO that leaves the routing less clean is not applied: the route
# stage's database goes on unchanged, and the log says so
if { $eco_violations > $base_violations } {
  puts "eco: NOT APPLIED: the ECO left $eco_violations router violations, against $base_violations before it;\
 5_route.odb is the route stage's database"
  file copy -force $::env(RESULTS_DIR)/5_route_base.odb $::env(RESULTS_DIR)/5_route.odb
  file copy -force $::env(REPORTS_DIR)/5_eco_drc.rpt $::env(REPORTS_DIR)/5_eco_rejected_drc.rpt
  file copy -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_eco_drc.rpt
  exit
}

::armyworm::restore_out_link
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco: wrote 5_route.odb"
