# Armyworm clock tree preparation

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_tools.tcl]

# Read the worst paths after placement
estimate_parasitics -placement
::armyworm::worst_paths $::env(REPORTS_DIR)/3_armyworm_paths.rpt

# Keep the out_clk delay chain as the RTL draws it
# The tree builder and the repairs would otherwise size or buffer the chain,
# and the output link's hold and setup rest on its delay.
set out_clk_chain [get_cells {u_core.u_out_link.u_out_clk_or u_core.u_out_link.u_out_clk_delay_*}]
if { [llength $out_clk_chain] != 4 } {
  utl::error FLW 201 "expected the out_clk OR gate and three delay cells, found [llength $out_clk_chain]"
}
set_dont_touch $out_clk_chain
puts "cts: out_clk chain of [llength $out_clk_chain] cells kept as drawn"
::armyworm::drive_out_clk_from_registers
::armyworm::gather_out_clk_chain

# Take the SRAM clock pins off the core clock
# They are hung on the register tree after it is built, at a tap that makes
# them lead the registers around each SRAM.
set sram_masters { RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist }
set sram_pins 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ni $sram_masters } { continue }
  foreach iterm [$inst getITerms] {
    if { ![string match *_CLK [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } { continue }
    $iterm disconnect
    incr sram_pins
  }
}
if { $sram_pins != 42 } {
  utl::error FLW 202 "expected 42 SRAM clock pins on the core clock, found $sram_pins"
}
puts "cts: $sram_pins SRAM clock pins taken off the core clock"

# Move each fire register and the gates after it next to its pad
# The placer packs the firing sequencer in one spot, far from most of the
# pads, which spread over the east strip. Beside their pads the 16 outputs
# see equal short wires, and the two leaves of the fire tree each span
# half the strip.
set dbu [$block getDbUnitsPerMicron]
set core_east [[$block getCoreArea] xMax]
set fire_registers [::armyworm::fire_cells]
set element 0
foreach cell $fire_registers {
  set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
  set ends [find_timing_paths -from $clock_pin -to [get_ports "fire\[$element\]"] -path_delay max]
  if { [llength $ends] != 1 } {
    utl::error FLW 203 "no path from fire register $element to its pad"
  }
  set pad_y [lindex [::armyworm::center [[$block findInst u_pad_fire_$element] findITerm c2p]] 1]
  set moved {}
  foreach pin [::armyworm::data_pins [[lindex $ends 0] path] $clock_pin] {
    if { [sta::Pin_is_top_level_port $pin] } { continue }
    set inst [sta::sta_to_db_inst [sta::Pin_instance $pin]]
    if { [$inst isFixed] || $inst in $moved } { continue }
    set offset [expr { [llength $moved] == 0 ? 40 : 20 }]
    $inst setLocation [expr { $core_east - $offset * $dbu }] $pad_y
    lappend moved $inst
  }
  incr element
}
puts "cts: 16 fire registers and their output gates moved beside their pads"
estimate_parasitics -placement

# Give every fire output the same chain of gates
# Remove the repair buffers on each register-to-pad path, which were sized
# for the old long wires, and put the loads that hang off the path behind
# one buffer, so the register, the scan-out multiplexer and the boundary
# gate each drive only the next gate.
set element 0
set isolated 0
foreach cell $fire_registers {
  set clock_pin [get_pins -of_objects $cell -filter "name==CLK"]
  set port [get_ports "fire\[$element\]"]
  set stale {}
  foreach pin [::armyworm::data_pins [[lindex [find_timing_paths -from $clock_pin -to $port -path_delay max] 0] path] $clock_pin] {
    if { [sta::Pin_is_top_level_port $pin] } { continue }
    set inst [sta::Pin_instance $pin]
    if { [string match sg13g2_buf_* [get_property $inst ref_name]] } { lappend stale $inst }
  }
  set stale [::armyworm::cells_by_name $stale]
  if { [llength $stale] > 0 } {
    remove_buffers {*}$stale
  }
  set path_pins [::armyworm::data_pins [[lindex [find_timing_paths -from $clock_pin -to $port -path_delay max] 0] path] $clock_pin]
  set on_path [lmap pin $path_pins { get_full_name $pin }]
  foreach pin $path_pins {
    if { [sta::Pin_is_top_level_port $pin] || [get_property $pin direction] != "output" } { continue }
    if { [[sta::sta_to_db_inst [sta::Pin_instance $pin]] isFixed] } { continue }
    set net [get_nets -of_objects $pin]
    set side {}
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      if { [get_full_name $load] ni $on_path } { lappend side $load }
    }
    if { [llength $side] == 0 } { continue }
    lassign [::armyworm::center [sta::sta_to_db_pin $pin]] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -net $net -load_pins $side \
      -location [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]] -buffer_name fire_side_$element
    incr isolated
  }
  incr element
}
puts "cts: fire output paths cleaned, $isolated side loads put behind a buffer"

# Take the fire registers off the core clock
# They get their own driver and two leaves of eight after the tree is built.
foreach cell $fire_registers {
  [[sta::sta_to_db_inst $cell] findITerm CLK] disconnect
}
puts "cts: [llength $fire_registers] fire registers taken off the core clock"
