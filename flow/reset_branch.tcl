# Armyworm falling-edge reset branch

namespace eval ::armyworm {}

# Give the falling-edge clk_core registers' reset pins a branch of their own
# Their reset release is a half-cycle recovery path from the core reset
# synchronizer, and at the end of the buffer tree that repair builds for the
# core reset it missed by 0.36 ns at slow (run r33, through two sg13g2_buf_1
# stages). A buffer beside the tree's root drives these pins alone, so the
# path keeps only the root's gates ahead of one wire.
proc ::armyworm::reset_fall_branch { master } {
  set block [ord::get_db_block]
  set pins {}
  foreach register [cells_by_name [all_registers -fall_clock clk_core]] {
    set pin [get_pins -quiet "[get_full_name $register]/RESET_B"]
    if { [llength $pin] == 1 } { lappend pins [sta::sta_to_db_pin $pin] }
  }
  if { $pins == {} } { utl::error FLW 290 "no falling-edge clk_core register has a reset pin" }

  # Walk each pin back through the repair buffers to the tree's root net
  set roots [dict create]
  foreach iterm $pins {
    set net [$iterm getNet]
    while { 1 } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } { utl::error FLW 291 "reset net [$net getName] has no driver" }
      set inst [$driver getInst]
      if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } { break }
      set net [[$inst findITerm A] getNet]
    }
    dict set roots [$net getName] $driver
  }
  if { [dict size $roots] != 1 } {
    utl::error FLW 292 "the falling-edge reset pins come from [dict size $roots] roots: [dict keys $roots]"
  }
  set root [$block findNet [lindex [dict keys $roots] 0]]
  set driver [lindex [dict values $roots] 0]

  # Place the branch buffer at the root's driver
  lassign [center $driver] x y
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] reset_fall_branch]
  set output [odb::dbNet_create $block reset_fall_branch_net]
  [$buffer findITerm X] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $root
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $buffer setSourceType TIMING
  note "reset branch: $master beside [[$driver getInst] getName] on [$root getName] drives the\
 [llength $pins] falling-edge clk_core reset pins"
}

::armyworm::reset_fall_branch sg13g2_buf_8
