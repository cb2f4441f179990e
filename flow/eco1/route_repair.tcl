# Armyworm ECO repair on the routed wires

set out $::env(ECO_OUT)
source [file join [file dirname [file normalize [info script]]] eco_common.tcl]
set block [eco_open_slow $out/eco1_routed.odb]

# Read the new cells of the place step
# A list left by an earlier run of this step may name repair cells that this
# database lacks, and those are dropped.
set new_cells [dict create]
set channel [open $out/eco1_new_cells.txt]
foreach name [split [read $channel] \n] {
  if { $name ne "" && [$block findInst $name] != "NULL" } { dict set new_cells $name 1 }
}
close $channel
puts "repair: [dict size $new_cells] new cells in eco1_routed.odb"

# Read the routed extraction at the slow corner
read_spef $out/eco1_routed_slow.spef
puts "repair: routed extraction before the repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Repair the new nets and legalize the repair's cells
lassign [eco_repair_and_legalize $block new_cells repair] added moving

# List every net whose pins changed for the guide and route steps
set nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $moving $name] } { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni { POWER GROUND } && ![$net isSpecial] } {
      dict set nets [$net getName] 1
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in { POWER GROUND } || [$net isSpecial] } { continue }
  if { [$net getWire] == "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    dict set nets [$net getName] 1
  }
}
set channel [open $out/eco1_repair_nets.txt w]
foreach name [lsort [dict keys $nets]] {
  puts $channel $name
}
close $channel
puts "repair: [dict size $nets] nets to route again"

# Add the repair's cells to the new cells
eco_write_new_cells $block $out $new_cells $added
write_db $out/eco1_repair_edit.odb
puts "repair: wrote eco1_repair_edit.odb"
