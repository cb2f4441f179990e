# Start database netlist for the cone reuse

foreach name { ECO_START_ODB ECO_REUSE_OUT } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    puts "reuse: FAIL: set $name"
    exit 1
  }
}
set out $::env(ECO_REUSE_OUT)
file mkdir $out

# Read the start database
puts "reuse: reading $::env(ECO_START_ODB)"
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# Write its netlist and the cell centres
write_verilog $out/start.v
set stream [open $out/start_places.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $stream "[$inst getName] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]"
}
close $stream
puts "reuse: wrote $out/start.v and $out/start_places.txt"
