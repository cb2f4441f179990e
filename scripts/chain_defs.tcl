# Scan chain hand-off file

set project_root [file dirname [file dirname [file normalize [info script]]]]
set clock_pads { core clk adc adc_clk host host_clk }

proc fail { message } {
  puts "chain_defs: FAIL: $message"
  exit 1
}

proc plain_name { name } {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

# Find the pad instance on a port
proc port_pad { block port } {
  set bterm [$block findBTerm $port]
  if { $bterm == "NULL" || [$bterm getNet] == "NULL" } {
    fail "port $port is not in the database"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] == "pad" && [string match sg13g2_IOPad* [[$inst getMaster] getName]] } {
      return [$inst getName]
    }
  }
  fail "port $port reaches no pad cell"
}

# Count the shift cycles from scan-in to scan-out
# Edges are numbered in half periods: rising edges even, falling edges odd.
# The bit is applied just after rising edge 0, and each cell takes it at its
# first active edge after the cell before it did.
proc latency { edges } {
  set time 0
  foreach edge $edges {
    set parity [expr { $edge == "fall" ? 1 : 0 }]
    incr time
    if { $time % 2 != $parity } {
      incr time
    }
  }
  return [expr { $time / 2 }]
}

foreach name { SCAN_ODB SCAN_CHAINS_FILE CHAIN_VIEW } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "set $name"
  }
}
foreach name { SCAN_ODB SCAN_CHAINS_FILE } {
  if { ![file readable $::env($name)] } {
    fail "$::env($name) cannot be read"
  }
}

# Read the database and the chain definitions
puts "chain_defs: reading $::env(SCAN_ODB)"
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
source $project_root/scripts/scan_chains_check.tcl
puts "chain_defs: reading $::env(SCAN_CHAINS_FILE)"
set chains [::scan_check::read_chains $::env(SCAN_CHAINS_FILE)]
if { [llength $::scan_check::failures] > 0 } {
  fail "[llength $::scan_check::failures] unreadable lines in $::env(SCAN_CHAINS_FILE)"
}

# Find every cell and latch of the definitions in the database
set missing 0
set by_index [dict create]
foreach chain $chains {
  set index [dict get $chain index]
  dict set by_index $index $chain
  foreach item [dict get $chain items] {
    lassign $item kind name
    set inst [::scan_check::find_inst $block $name]
    if { $inst == "NULL" } {
      puts "chain_defs: FAIL: chain $index: $kind [plain_name $name] is not in the database"
      incr missing
      continue
    }
    set master [[$inst getMaster] getName]
    if { ($kind == "cell" && ![string match sg13g2_sdf* $master])
         || ($kind == "lockup" && $master != "sg13g2_dllrq_1") } {
      puts "chain_defs: FAIL: chain $index: $kind [plain_name $name] is a $master"
      incr missing
    }
  }
}
if { $missing > 0 } {
  fail "$missing cells of the chain definitions are missing from the database or of the wrong type"
}

# Find the chain's input on each scan-out gate
# The stitching puts the chain on pin A, where the walk starts. The timing
# repair may swap the inputs of these AND gates, and a walk from a swapped A
# climbs the scan enable into u_scan_en_gate and stops on its missing clock
# pin. So the chain goes back onto A in this session's copy of the database,
# which is never written. The walk itself is left alone, since the placement
# stage takes its file as an input and a change there would redo the layout.
set enable_gate [::scan_check::find_inst $block u_scan_en_gate]
if { $enable_gate == "NULL" || [[$enable_gate findITerm X] getNet] == "NULL" } {
  fail "u_scan_en_gate or its output net is missing"
}
set enable_net [[$enable_gate findITerm X] getNet]
set swapped 0
for { set index 0 } { $index < $::scan_check::chain_count } { incr index } {
  set gate [::scan_check::find_inst $block "u_scan_out_gate\[$index\].u_cell"]
  if { $gate == "NULL" } { continue }
  set pin_a [$gate findITerm A]
  set pin_b [$gate findITerm B]
  if { $pin_a == "NULL" || $pin_b == "NULL" } {
    fail "chain $index: [$gate getName] ([[$gate getMaster] getName]) has no inputs A and B"
  }
  set net_a [$pin_a getNet]
  set net_b [$pin_b getNet]
  set enable_on_a [expr { [::scan_check::upstream $net_a] == $enable_net }]
  set enable_on_b [expr { [::scan_check::upstream $net_b] == $enable_net }]
  if { $enable_on_a && $enable_on_b } {
    fail "chain $index: [$gate getName] has the scan enable on both inputs"
  }
  if { !$enable_on_a && !$enable_on_b } {
    fail "chain $index: [$gate getName] has the scan enable on neither input"
  }
  if { $enable_on_a } {
    $pin_a disconnect
    $pin_b disconnect
    $pin_a connect $net_b
    $pin_b connect $net_a
    puts "chain_defs: chain $index: [$gate getName] has its inputs swapped, the chain is on B"
    incr swapped
  }
}
puts "chain_defs: $swapped scan-out gates with swapped inputs"

# Walk each chain in the final netlist and compare it with its definition
# A walk that stops on an unexpected cell fails the view, with the reason.
if { [catch { ::scan_check::run $block $::env(SCAN_CHAINS_FILE) } failures] } {
  fail "the chain walk stopped: $failures"
}
if { [llength $failures] > 0 } {
  fail "the final netlist departs from the chain definitions in [llength $failures] places"
}
set chain_count $::scan_check::chain_count

# Collect each chain's record
set records {}
set summary {}
set cell_total 0
set lockup_total 0
for { set index 0 } { $index < $chain_count } { incr index } {
  set chain [dict get $by_index $index]
  set scan_in [dict get $chain scan_in]
  set scan_out [dict get $chain scan_out]
  set lines {}
  set runs {}
  set edges {}
  set lockup_places {}
  set position 0
  foreach item [dict get $chain items] {
    lassign $item kind name domain edge
    set pad [dict get $clock_pads $domain]
    if { $kind == "lockup" } {
      lappend lines [format "lockup %s %s" [plain_name $name] $pad]
      lappend lockup_places $position
      continue
    }
    incr position
    lappend lines "cell $position [plain_name $name] $pad $edge"
    lappend edges $edge
    if { [llength $runs] > 0 && [lrange [lindex $runs end] 2 3] == [list $pad $edge] } {
      lset runs end 1 $position
    } else {
      lappend runs [list $position $position $pad $edge]
    }
  }
  set length [dict get $chain length]
  set delay [latency $edges]
  incr cell_total $length
  incr lockup_total [llength $lockup_places]
  set record [list "chain $index" "scan_in $scan_in [port_pad $block $scan_in]" \
    "scan_out $scan_out [port_pad $block $scan_out]" "length $length" "latency $delay" \
    "lockups [llength $lockup_places]"]
  foreach run $runs {
    lappend record "run [join $run]"
  }
  lappend records [concat $record $lines [list end]]
  set clocks [join [lmap run $runs { lrange $run 2 3 }] ", "]
  set places [expr { [llength $lockup_places] > 0 ? [join $lockup_places ", "] : "none" }]
  lappend summary [format "#   %5d  %-9s  %-9s  %6d  %7d  %-14s  %s" $index $scan_in $scan_out \
    $length $delay $places $clocks]
}
puts "chain_defs: $chain_count chains, $cell_total scan cells, $lockup_total lockup latches"

# Say how the fire pads behave in test mode
# A netlist with an AND gate ahead of each scan-out multiplexer passes the
# chains to the fire pads only while the scan enable is high.
set gates 0
for { set index 0 } { $index < $chain_count } { incr index } {
  if { [::scan_check::find_inst $block "u_scan_out_gate\[$index\].u_cell"] != "NULL" } {
    incr gates
  }
}
if { $gates == 0 } {
  set fire_pads "# The fire pads carry the last cell of each chain for as long as SCAN is\n"
  append fire_pads "# loaded, in shift and in capture, so keep the pulsers disabled."
} elseif { $gates == $chain_count } {
  set fire_pads "# The fire pads carry the last cell of each chain while the scan enable is\n"
  append fire_pads "# high and are held low otherwise, so keep the pulsers disabled while shifting."
} else {
  fail "only $gates of $chain_count chains have a scan-out gate"
}

# Write the view under a private name, then move it into place
set header {
# Armyworm-BF scan chains
#
# Generated by scripts/chain_defs.tcl from the final database (6_final.odb)
# and the chain definitions written by the scan stitching (armyworm.chains).
# Every chain was walked in the final netlist and found as listed. Do not edit.
#
# Test mode
#
# Load the instruction SCAN (0100) through the TAP and leave the TAP in
# Run-Test/Idle. Test mode starts at the falling edge of tck in Update-IR and
# lasts until another instruction is updated or the TAP is reset (trst_n low,
# or tms high for five tck cycles). tck can stop once SCAN is loaded, because
# the TAP and the boundary-scan register are in no chain.
#
# While SCAN is loaded, the trig pad is the scan enable: high to shift, low to
# capture. A high scan enable also holds every clock gate open. rst_n reaches
# the core, ADC and host registers directly in test mode, bypassing their reset
# synchronizers, so hold it high while shifting.
#
@FIRE_PADS@
#
# Clocks in shift and capture
#
# The tester drives clk, adc_clk and host_clk from one 20 MHz clock (50 ns
# period, 50% duty, rising edges in phase), both to shift and to capture. The
# test-mode constraints time the three domains together at that period, with
# the scan-in pads changing 5 to 10 ns after a rising edge and the fire pads
# strobed in the last 10 ns before the next one.
#
#   Clock pad  SDC clock  Domain
#   clk        clk_core   core
#   adc_clk    clk_adc    ADC
#   host_clk   clk_host   host
#
# A cell's edge is the edge at the clock pad on which it takes its scan data.
# Every flop of the kit closes on a rising edge at its own pin, so a falling-edge
# cell sits behind an inverted clock branch. Falling-edge cells lead their
# chains. Where a chain passes from a rising-edge cell of one clock tree to a
# cell of another tree, a lockup latch (sg13g2_dllrq_1) stands between them. It
# is gated by the clock net of the cell before it, transparent while that clock
# is low, so it holds the bit through the high phase. It adds no shift cycle.
#
# Latency counts the cycles from a bit applied on the scan-in pad, in the
# window above, to the cycle in which it is strobed on the scan-out pad. A
# chain that starts with falling-edge cells takes the scan-in pad at the falling
# edge of the same cycle, so its latency is one less than its length. If the
# scan-in data changes after the falling edge instead, as in the scan shift test
# of the final netlist, the latency equals the length for every chain.
#
# Records
#
#   chain K                       opens the record of chain K, closed by end
#   scan_in PORT PAD              scan-in port and its pad instance
#   scan_out PORT PAD             scan-out port and its pad instance
#   length N                      scan cells, equal to the shift cycles of a load
#   latency N                     as above
#   lockups N                     lockup latches in the chain
#   run FIRST LAST CLOCK EDGE     cells FIRST to LAST share clock pad and edge
#   cell N NAME CLOCK EDGE        scan cell N, counted from the scan-in pad
#   lockup NAME CLOCK             lockup latch between the cells listed around
#                                 it, gated by the clock of the cell before it
#
# The file holds no positions: each latch's place is in the layout (DEF and
# GDS), so the file stays the same for every layout of one stitching.
#
# Names are those of the flat final netlist, where each is an escaped
# identifier (written with a leading backslash in Verilog).
#
# Chains
#
#   Chain  Scan-in    Scan-out   Length  Latency  Lockup after    Clocks and edges, from scan-in
}
set view $::env(CHAIN_VIEW)
set header [string map [list @FIRE_PADS@ $fire_pads] $header]
file mkdir [file dirname $view]
set stream [open $view.[pid] w]
puts -nonewline $stream [string trimleft $header]
puts $stream [join $summary "\n"]
foreach record $records {
  puts $stream ""
  puts $stream [join $record "\n"]
}
close $stream
file rename -force $view.[pid] $view
puts "chain_defs: wrote $view"
