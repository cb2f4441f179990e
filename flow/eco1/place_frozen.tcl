# Armyworm ECO start cells in place

set fill_cells $::env(FILL_CELLS)
foreach path [list $::env(ECO_START) $::env(CHECK_ODB)] {
  if { ![file exists $path] } {
    puts "frozen: FAIL: $path does not exist"
    exit 1
  }
}
puts "frozen: start $::env(ECO_START)"
puts "frozen: layout $::env(CHECK_ODB)"

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(ECO_START)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Compare every start cell but the fill with the layout
# Fill cells are taken out and put back around the new cells, so they are
# only counted.
set compared 0
set moved 0
set removed {}
set fill_kept 0
set fill_total 0
foreach old [[[$start_db getChip] getBlock] getInsts] {
  set name [$old getName]
  set inst [$block findInst $name]
  set master [[$old getMaster] getName]
  if { $master in $fill_cells } {
    incr fill_total
    if { $inst != "NULL" && [$inst getLocation] eq [$old getLocation] && [[$inst getMaster] getName] eq $master } {
      incr fill_kept
    }
    continue
  }
  if { $inst == "NULL" } {
    lappend removed $name
    continue
  }
  incr compared
  set differences {}
  if { [$inst getLocation] ne [$old getLocation] } {
    lappend differences "location [$old getLocation] -> [$inst getLocation]"
  }
  if { [$inst getOrient] ne [$old getOrient] } {
    lappend differences "orientation [$old getOrient] -> [$inst getOrient]"
  }
  if { [[$inst getMaster] getName] ne $master } {
    lappend differences "master $master -> [[$inst getMaster] getName]"
  }
  if { [$inst getPlacementStatus] ne [$old getPlacementStatus] } {
    lappend differences "status [$old getPlacementStatus] -> [$inst getPlacementStatus]"
  }
  if { [llength $differences] > 0 } {
    if { $moved < 20 } { puts "frozen: FAIL: start cell $name: [join $differences {, }]" }
    incr moved
  }
}

foreach name [lrange $removed 0 19] {
  puts "frozen: start cell $name is removed"
}
puts "frozen: $compared start cells compared, $moved moved, turned, resized or unlocked,\
 [llength $removed] removed; $fill_kept of $fill_total fill cells in their start places"
if { $moved > 0 } {
  puts "frozen: FAIL: $moved start cells differ from the start database"
  exit 1
}
puts "frozen: passed"
