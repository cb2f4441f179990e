# Armyworm ECO route guides

set out $::env(ECO_OUT)
set nets_file $::env(ECO_GUIDE_NETS)
set guide_file $::env(ECO_GUIDE_FILE)
read_db $::env(ECO_GUIDE_ODB)
set block [ord::get_db_block]

source [file join [file dirname [file normalize [info script]]] eco_common.tcl]

# List the nets to route again
# In route mode these are the edit's changed nets and every net of a new
# cell. The list may spell a bus bit with or without the escapes that odb
# keeps.
if { $::env(ECO_GUIDE_MODE) eq "route" } {
  set nets [dict create]
  set missing 0
  foreach name [eco_read_names $::env(ECO_NETS)] {
    set net [$block findNet $name]
    if { $net == "NULL" } { set net [$block findNet [string map {\[ \\\[ \] \\\]} $name]] }
    if { $net == "NULL" } { set net [$block findNet [string map {\\ {}} $name]] }
    if { $net == "NULL" } {
      incr missing
      continue
    }
    dict set nets [$net getName] 1
  }
  set listed [dict size $nets]
  foreach name [eco_read_names $out/eco1_new_cells.txt] {
    set inst [$block findInst $name]
    if { $inst == "NULL" } { utl::error FLW 351 "new cell $name is not in the placed database" }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net != "NULL" && [$net getSigType] ni { POWER GROUND } } { dict set nets [$net getName] 1 }
    }
  }
  set channel [open $nets_file w]
  foreach name [lsort [dict keys $nets]] {
    set net [$block findNet $name]
    if { [$net isSpecial] } { continue }
    puts $channel $name
  }
  close $channel
  puts "guides: [expr { $listed + $missing }] nets listed, $missing of them gone,\
 [expr { [dict size $nets] - $listed }] more on the new cells"
}
set names [eco_read_names $nets_file]

# Route the listed nets globally past the start wires' tracks
# The incremental route counts every start wire as a blockage of the gcell
# edge beside it, a pin's via and stub as much as a wire that crosses it, so
# where the new cells sit among start pins it found no room on Metal2 and
# Metal3 and sent new nets up to 6 mm round (1,084 mm of guides for the 2,071
# nets of the r29 placement, 176 of them over four times their half
# perimeter). A global route of the whole design with no wire in the way gave
# short guides, but through start wiring that the router then had to tear up
# (1,329 violations after ten iterations). Here each start wire segment that
# crosses a gcell boundary in its layer's direction, which route_wires.py
# lists, blocks its own track, the wires themselves are taken out in this
# session, and the listed nets are routed incrementally with the layer
# adjustments of placement (FASTROUTE_TCL: 0.65 on Metal2, 0.5 on Metal3,
# 0.15 above), which keep room for the detailed router beside the start
# wiring. With 0.5 on Metal2 and the release's global-route adjustments above
# it (0.2, 0.1, 0.1) the guides ran 1.65 times the half perimeter and the
# router stood at 2,082 violations after six iterations (trial t38); with
# these, 2.1 times and 499 (trial t39). The new nets that go round are repaired on these guides before
# the detailed route (route_grepair.tcl).
if { ![file exists $::env(ECO_GUIDE_WIRES)] } { utl::error FLW 353 "$::env(ECO_GUIDE_WIRES) does not exist" }
set tech [[ord::get_db] getTech]
set layers [dict create]
set blocked 0
set rerouted [dict create]
foreach name $names { dict set rerouted $name 1 }
set channel [open $::env(ECO_GUIDE_WIRES)]
while { [gets $channel line] >= 0 } {
  # Split at spaces, since a net name keeps its escapes as odb spells it
  set fields [split $line " "]
  if { [llength $fields] != 6 } { utl::error FLW 354 "unparsed line in [file tail $::env(ECO_GUIDE_WIRES)]: $line" }
  lassign $fields net_name layer_name x0 y0 x1 y1
  if { [dict exists $rerouted $net_name] } { continue }
  if { ![dict exists $layers $layer_name] } {
    set layer [$tech findLayer $layer_name]
    if { $layer == "NULL" } { utl::error FLW 355 "no layer $layer_name" }
    dict set layers $layer_name $layer
  }
  odb::dbObstruction_create $block [dict get $layers $layer_name] $x0 $y0 $x1 $y1
  incr blocked
}
close $channel
if { $blocked == 0 } { utl::error FLW 356 "no start wire segment in [file tail $::env(ECO_GUIDE_WIRES)]" }
set destroyed 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "guides: $blocked start wire segments block their tracks, wires of $destroyed nets taken out"
source $::env(FASTROUTE_TCL)
# The incremental route takes up only nets made after it starts, so every
# listed net is made again under its own name
global_route -start_incremental
eco_remake_nets $block $names eco1_guide
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/eco1_[file rootname [file tail $guide_file]]_congestion.rpt

# Write the listed nets' guides
set tech [[ord::get_db] getTech]
set channel [open $guide_file w]
set guides 0
set gcell_length 0
set span 0
foreach name $names {
  set net [$block findNet $name]
  if { $net == "NULL" } { utl::error FLW 352 "listed net $name is not in the database" }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $channel [list $name [[$guide getLayer] getName] [[$guide getViaLayer] getName] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isConnectedToTerm]]
    incr guides
    if { [$guide getLayer] eq [$guide getViaLayer] } {
      incr gcell_length [expr { ([$box dx] + [$box dy]) / 7200 }]
    }
  }
  set pins [$net getTermBBox]
  incr span [expr { ([$pins dx] + [$pins dy]) / 7200 }]
}
close $channel
puts "guides: $guides guides for [llength $names] nets, $gcell_length gcells of guide for $span of half perimeter"
