# Armyworm ECO fill and route checks

set out $::env(ECO_OUT)
read_db $out/eco1_antenna.odb
set block [ord::get_db_block]

# Fill the free sites and connect the supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Stop on a signal net that has pins to join and no wire
set unrouted {}
set signal_nets 0
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
  if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } { continue }
  incr signal_nets
  if { [$net getWire] == "NULL" } { lappend unrouted [$net getName] }
}
puts "fill: $signal_nets signal nets with two pins or more, [llength $unrouted] without a wire"
if { [llength $unrouted] > 0 } {
  utl::error FLW 320 "[llength $unrouted] signal nets have no wire: [lrange $unrouted 0 4]"
}
if { ![design_is_routed] } {
  utl::error FLW 321 "the design has unrouted nets"
}

# Stop on a core cell supply pin left off its net
set loose 0
foreach inst [$block getInsts] {
  if { ![string match CORE* [[$inst getMaster] getType]] } { continue }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      if { $loose < 10 } { puts "fill: supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected" }
      incr loose
    }
  }
}
if { $loose > 0 } {
  utl::error FLW 322 "$loose supply pins are unconnected after global_connect"
}

# Stop on a router marker
set drc_report $::env(REPORTS_DIR)/eco1_drc.rpt
if { ![file exists $drc_report] } { utl::error FLW 323 "no router report $drc_report" }
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type:} [read $channel]]
close $channel
puts "fill: $markers router violations in [file tail $drc_report]"
if { $markers > 0 } {
  utl::error FLW 324 "$markers router violations in [file tail $drc_report]"
}

set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] in $::env(FILL_CELLS) } { incr fillers }
}
puts "fill: $fillers fill cells placed"
write_db $out/eco1_filled.odb
puts "fill: wrote eco1_filled.odb"
