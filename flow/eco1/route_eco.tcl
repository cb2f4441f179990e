# Armyworm ECO routing

set out $::env(ECO_OUT)
set from [expr { [info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "route" }]
set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
# The clear step's incremental route
# That route counts the start wires as blockages (route_guides.tcl), and the
# release's layer adjustments on top of them leave the few nets of the clear
# step little room: with 0.2 on Metal2 and Metal3 and 0.1 above, the r29
# placement's 2,071 nets took 1,084 mm of guides (176 nets over four times
# their half perimeter), and with no adjustment 794 mm (82 nets).
set adjust [expr { [info exists ::env(ECO_GR_ADJUST)] ? $::env(ECO_GR_ADJUST) : "Metal2 0 Metal3 0 Metal4 0 Metal5 0" }]
set route_args [list -output_drc $drc_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# Count the router's markers
proc violations { path } {
  if { ![file exists $path] } { utl::error FLW 311 "no router report $path" }
  set channel [open $path]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}

set new_cells [dict create]
foreach name [eco_read_names $out/eco1_new_cells.txt] { dict set new_cells $name 1 }

# Route the listed nets again
# The route step works on the placed database, and the repair step on its own
# edit, each with the nets and the guides of its guide step.
if { $from eq "route" } {
  set source_odb [expr { [info exists ::env(ECO_DETAIL_IN)] ? $::env(ECO_DETAIL_IN) : "$out/eco1_placed.odb" }]
  set nets_file [expr { [info exists ::env(ECO_DETAIL_NETS)] ? $::env(ECO_DETAIL_NETS) : "$out/eco1_routed_nets.txt" }]
  set guide_file [expr { [info exists ::env(ECO_DETAIL_GUIDES)] ? $::env(ECO_DETAIL_GUIDES) : "$out/eco1_route_guides.txt" }]
  set result_odb [expr { [info exists ::env(ECO_DETAIL_OUT)] ? $::env(ECO_DETAIL_OUT) : "$out/eco1_routed.odb" }]
  set kept_report [expr { [info exists ::env(ECO_DETAIL_REPORT)] ? $::env(ECO_DETAIL_REPORT) : "eco1_route_drc.rpt" }]
  read_db $source_odb
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set guides [eco_read_guides $guide_file]

  # Give every listed net the guides of the guide step
  # The guide step routed the listed nets globally past the start wires'
  # tracks (route_guides.tcl). An incremental route in this session would
  # count the start wires as blockages and send nets far round. Each listed
  # net's wire and guides are taken out, the guide step's guides are put in,
  # and the detailed router routes the nets that have no wire.
  set gcell 7200
  set length 0
  set span 0
  set listed 0
  foreach name [eco_read_names $nets_file] {
    set net [$block findNet $name]
    if { $net == "NULL" } { utl::error FLW 319 "listed net $name is not in [file tail $source_odb]" }
    if { ![dict exists $guides $name] } { utl::error FLW 322 "listed net $name has no guide of the guide step" }
    eco_put_guides $net [dict get $guides $name]
    foreach guide [dict get $guides $name] {
      lassign $guide layer via_layer x0 y0 x1 y1
      if { $layer eq $via_layer } { incr length [expr { ($x1 - $x0 + $y1 - $y0) / $gcell }] }
    }
    set pins [$net getTermBBox]
    incr span [expr { ([$pins dx] + [$pins dy]) / $gcell }]
    incr listed
  }
  puts "route: $listed nets to route again on the guide step's guides,\
 $length gcells of guide for $span of half perimeter"

  detailed_route {*}$route_args
  puts "route: [violations $drc_report] router violations after the detailed route"
  file copy -force $drc_report $::env(REPORTS_DIR)/$kept_report
  write_db $result_odb
  puts "route: wrote [file tail $result_odb]"
  exit
}

# Read the router's markers and the nets that each names
proc router_markers { path } {
  if { ![file exists $path] } { utl::error FLW 315 "no router report $path" }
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
      lappend markers [list $x0 $y0 $x1 $y1 $nets]
    } elseif { [regexp {^\s*violation type:} $line] } {
      set nets {}
    } elseif { [string trim $line] ne "" } {
      utl::error FLW 316 "unparsed line in [file tail $path]: $line"
    }
  }
  close $channel
  return $markers
}

# Move the new cells under the router's markers and route their nets again
# Shorts between rerouted wires and start wires can outlast the router's
# iterations where the new cells crowd the pins. This runs in a session of its
# own between the route and the antenna repair: after the repair in the same
# session, the incremental route left guides that the router refused
# (DRT-0218). Each new cell within two um
# of a marker moves with two free sites kept on each side, and every net that
# a marker names or such a cell touches is made again under its own name, so
# that the incremental route takes it up with new guides: in release run r28
# one net kept its box guide over an SRAM and with it all 97 of the router's
# violations, and with only its wire and guides destroyed it was left with no
# wire at all. Start cells stay locked, up to three rounds.
proc clear_markers { block route_args new_cells drc_report } {
  set markers [router_markers $drc_report]
  if { [llength $markers] == 0 } { return 0 }
  set dbu [$block getDefUnits]
  set cells [dict create]
  set nets [dict create]
  foreach marker $markers {
    lassign $marker x0 y0 x1 y1 names
    foreach name $names { dict set nets $name 1 }
    set bx0 [expr { int(($x0 - 2.0) * $dbu) }]
    set by0 [expr { int(($y0 - 2.0) * $dbu) }]
    set bx1 [expr { int(($x1 + 2.0) * $dbu) }]
    set by1 [expr { int(($y1 + 2.0) * $dbu) }]
    dict for {name unused} $new_cells {
      set inst [$block findInst $name]
      if { $inst == "NULL" } { continue }
      set box [$inst getBBox]
      if { [$box xMax] > $bx0 && [$box xMin] < $bx1 && [$box yMax] > $by0 && [$box yMin] < $by1 } {
        dict set cells $name 1
      }
    }
  }
  puts "route: [llength $markers] router violations left; [dict size $cells] new cells under them move"
  global_route -start_incremental
  set locked {}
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
  set rerouted {}
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if { $net == "NULL" || [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
    lappend rerouted $name
  }
  eco_remake_nets $block $rerouted eco1_clear
  set rerouted [llength $rerouted]
  global_route -end_incremental -allow_congestion
  puts "route: $rerouted nets in or under the markers routed again"
  detailed_route {*}$route_args
  return [llength $markers]
}
if { $from eq "clear" } {
  read_db $out/eco1_repaired.odb
  set block [ord::get_db_block]
  source $::env(FASTROUTE_TCL)
  foreach {layer adjustment} $adjust {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  # Start from the repair step's own report, which later steps overwrite
  file copy -force $::env(REPORTS_DIR)/eco1_repair_drc.rpt $drc_report
  set clear_rounds 0
  while { $clear_rounds < 3 && [clear_markers $block $route_args $new_cells $drc_report] > 0 } {
    incr clear_rounds
  }
  puts "route: $clear_rounds rounds of moves under router violations, [violations $drc_report] violations left"
  write_db $out/eco1_cleared.odb
  puts "route: wrote eco1_cleared.odb"
  exit
}

# Repair antennas in a session of their own
# After the incremental route in the same session, which leaves some
# congestion to the detailed router, repair_antennas marked the guides
# congested and the next detailed route stopped (DRT-0352).
read_db $out/eco1_cleared.odb
set block [ord::get_db_block]

# Lock every cell but the new ones for the diodes
# repair_antennas legalizes its diodes, and a placed start cell could move.
set status [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $new_cells [$inst getName]] } { continue }
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set status [$inst getName] PLACED
    $inst setPlacementStatus LOCKED
  }
}

# Repair antennas up to three rounds
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}

dict for {name value} $status {
  [$block findInst $name] setPlacementStatus $value
}
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log]
set diodes 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" } { incr diodes }
}
set marker_count [violations $drc_report]
puts "route: $rounds antenna repair rounds, $antenna_nets antenna nets left,\
 $marker_count router violations, $diodes diodes in the design"
write_db $out/eco1_antenna.odb
puts "route: wrote eco1_antenna.odb"

if { $antenna_nets > 0 } {
  utl::error FLW 313 "$antenna_nets nets break the antenna rule after $rounds repair rounds"
}
if { $marker_count > 0 } {
  utl::error FLW 314 "$marker_count router violations in [file tail $drc_report]"
}
