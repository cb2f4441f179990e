# Armyworm ECO route guides

set out $::env(ECO_OUT)
set nets_file $::env(ECO_GUIDE_NETS)
set guide_file $::env(ECO_GUIDE_FILE)
read_db $::env(ECO_GUIDE_ODB)
set block [ord::get_db_block]

proc read_names { path } {
  if { ![file exists $path] } { utl::error FLW 350 "$path does not exist" }
  set channel [open $path]
  set names {}
  foreach line [split [read $channel] \n] {
    set line [string trim $line]
    if { $line ne "" } { lappend names $line }
  }
  close $channel
  return $names
}

# List the nets to route again
# In route mode these are the edit's changed nets and every net of a new
# cell. The list may spell a bus bit with or without the escapes that odb
# keeps.
if { $::env(ECO_GUIDE_MODE) eq "route" } {
  set nets [dict create]
  set missing 0
  foreach name [read_names $::env(ECO_NETS)] {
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
  foreach name [read_names $out/eco1_new_cells.txt] {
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
set names [read_names $nets_file]

# Route every net globally with no wire in the way
# The incremental route counts each start wire as a blockage, so where the new
# cells crowd the start wiring it found no room and sent new nets up to 6 mm
# round (175 of 2,061 nets in a trial). The whole design is routed globally
# here, with the release's settings and every wire taken out in this session,
# and the listed nets' guides are kept for the nets that it detours.
set destroyed 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "guides: wires of $destroyed nets taken out"
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment Metal2 0.2
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco1_[file rootname [file tail $guide_file]]_congestion.rpt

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
