# Faulty scan databases

foreach name { SCAN_FAULT SCAN_ODB SCAN_BAD_ODB } {
  if { ![info exists ::env($name)] } {
    puts "bad_inputs: FAIL: $name is not set"
    exit 1
  }
}

proc find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map { [ \\[ ] \\] } $name]]
  }
  if { $inst == "NULL" } {
    puts "bad_inputs: FAIL: $name not found"
    exit 1
  }
  return $inst
}

# Return the chain definitions as a list of cell lists
proc read_cells { path } {
  set chains {}
  set stream [open $path r]
  while { [gets $stream line] >= 0 } {
    set words [regexp -all -inline {\S+} $line]
    if { [lindex $words 0] == "chain" } {
      lappend chains {}
    } elseif { [lindex $words 0] == "cell" } {
      lset chains end [linsert [lindex $chains end] end [lindex $words 2]]
    }
  }
  close $stream
  return $chains
}

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

switch $::env(SCAN_FAULT) {
  extra_flop {
    # Add a plain flop on the core clock, which stitching cannot take
    set clock_net [[[find_inst $block u_pad_clk] findITerm p2c] getNet]
    set flop [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dfrbpq_1] extra_plain_flop]
    $flop setLocation {*}[[find_inst $block u_scan_en_gate] getLocation]
    $flop setPlacementStatus PLACED
    [$flop findITerm CLK] connect $clock_net
    puts "bad_inputs: added extra_plain_flop on the core clock"
  }
  broken_chain {
    # Feed the middle flop of chain 2 straight from its scan-in pad
    set name [lindex [read_cells $::env(SCAN_CHAINS_FILE)] 2 99]
    set scan_data [[find_inst $block $name] findITerm SCD]
    $scan_data disconnect
    $scan_data connect [[[find_inst $block u_pad_adc_d_4] findITerm p2c] getNet]
    puts "bad_inputs: $name/SCD now comes from adc_d\[4\]"
  }
  sync_end {
    # End a chain early, on a synchronizer's first stage
    set chain 0
    foreach cells [read_cells $::env(SCAN_CHAINS_FILE)] {
      set stage [lsearch -regexp $cells {(^|\.)stage1}]
      if { $stage >= 0 } {
        break
      }
      incr chain
    }
    if { $stage < 0 } {
      puts "bad_inputs: FAIL: no chain holds a synchronizer stage"
      exit 1
    }
    set name [lindex $cells $stage]
    set scan_out [[find_inst $block "u_scan_out_gate\[$chain\].u_cell"] findITerm A]
    $scan_out disconnect
    $scan_out connect [[[find_inst $block $name] findITerm Q] getNet]
    puts "bad_inputs: chain $chain now ends on $name"
  }
  default {
    puts "bad_inputs: FAIL: unknown fault $::env(SCAN_FAULT)"
    exit 1
  }
}
write_db $::env(SCAN_BAD_ODB)
puts "bad_inputs: wrote $::env(SCAN_BAD_ODB)"
