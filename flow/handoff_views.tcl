# Hand-off views from the final database

proc fail { message } {
  puts "handoff: FAIL: $message"
  exit 1
}

# Check that every port of the design is a pin of a written view
proc check_ports { path pattern { supplies 1 } } {
  if { ![file exists $path] || [file size $path] == 0 } {
    fail "$path was not written"
  }
  set stream [open $path]
  set text [read $stream]
  close $stream
  set missing {}
  set ports 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { !$supplies && [$bterm getSigType] in { POWER GROUND } } {
      continue
    }
    incr ports
    set name [$bterm getName]
    if { [string first [string map [list NAME $name] $pattern] $text] < 0 } {
      lappend missing $name
    }
  }
  if { [llength $missing] > 0 } {
    fail "$path lacks [llength $missing] ports, such as [lrange $missing 0 4]"
  }
  puts "handoff: wrote $path ([file size $path] bytes, $ports ports)"
}

foreach name { HANDOFF_STEP HANDOFF_ODB HANDOFF_DIR } {
  if { ![info exists ::env($name)] || $::env($name) == "" } {
    fail "set $name"
  }
}
set step $::env(HANDOFF_STEP)
set corner typ_1p20V_25C
if { [info exists ::env(HANDOFF_CORNER)] && $::env(HANDOFF_CORNER) != "" } {
  set corner $::env(HANDOFF_CORNER)
}
set out_dir $::env(HANDOFF_DIR)

# Pick the corner's libraries
# The kit characterizes the SRAMs at -55 C for the fast corner, the cells at -40 C.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
switch $corner {
  slow_1p08V_125C { lassign { slow_1p08V_3p0V_125C slow_1p08V_125C } io_corner sram_corner }
  typ_1p20V_25C { lassign { typ_1p2V_3p3V_25C typ_1p20V_25C } io_corner sram_corner }
  fast_1p32V_m40C { lassign { fast_1p32V_3p6V_m40C fast_1p32V_m55C } io_corner sram_corner }
  default { fail "HANDOFF_CORNER is $corner, not slow_1p08V_125C, typ_1p20V_25C or fast_1p32V_m40C" }
}
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib $kit/sg13g2_io/lib/sg13g2_io_$io_corner.lib]
foreach macro { RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist } {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_$sram_corner.lib
}
foreach path [concat $libraries [list $::env(HANDOFF_ODB)]] {
  if { ![file exists $path] } {
    fail "$path does not exist"
  }
}

# Load the design
puts "handoff: $step at $corner, $::env(HANDOFF_ODB)"
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
file mkdir $out_dir

if { $step == "netlist" } {

  # Leave out the cells that only the layout needs
  # These are the masters that the flow leaves out of 6_final.v: fillers, tap
  # and antenna cells, bond pads and pad spacers, and any cell that has neither
  # a timing view nor a signal pin.
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if { [regexp {^(COVER|COVER_BUMP|RING|PAD_SPACER|CORE_FEEDTHROUGH|CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*)$} \
              [$master getType]] } {
        lappend physical $name
      } elseif { [get_lib_cells -quiet */$name] == {} } {
        foreach mterm [$master getMTerms] {
          if { [$mterm getSigType] ni { POWER GROUND } } {
            fail "$name has signal pins but no timing view"
          }
        }
        lappend physical $name
      }
    }
  }
  puts "handoff: leaving out [llength $physical] physical-only masters"

  # Write the netlists and the abstract
  foreach view { armyworm.v armyworm_pg.v armyworm.lef } {
    file delete -force $out_dir/$view
  }
  write_verilog -remove_cells $physical $out_dir/armyworm.v
  check_ports $out_dir/armyworm.v NAME 0
  write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/armyworm_pg.v
  check_ports $out_dir/armyworm_pg.v NAME
  write_abstract_lef $out_dir/armyworm.lef
  check_ports $out_dir/armyworm.lef "PIN NAME\n"

} elseif { $step == "constraints" } {

  # Read every mode's constraints in its own mode, and stop on any message
  foreach name { HANDOFF_SDC_DIR HANDOFF_MODES } {
    if { ![info exists ::env($name)] || $::env($name) == "" } {
      fail "set $name"
    }
  }
  foreach mode $::env(HANDOFF_MODES) {
    set sdc $::env(HANDOFF_SDC_DIR)/armyworm_$mode.sdc
    if { ![file exists $sdc] } {
      fail "$sdc does not exist"
    }
    sta::redirect_string_begin
    set status [catch { read_sdc -mode $mode $sdc } message]
    set output [sta::redirect_string_end]
    puts -nonewline $output
    if { $status } {
      fail "$sdc: $message"
    }
    if { [regexp -line {^\[(WARNING|ERROR) .*$} $output line] } {
      fail "$sdc: $line"
    }
    puts "handoff: $sdc reads without a message"
  }

} elseif { $step == "model" } {

  foreach name { HANDOFF_SDC HANDOFF_SPEF } {
    if { ![info exists ::env($name)] || ![file exists $::env($name)] } {
      fail "set $name to an existing file"
    }
  }

  # Read the functional constraints and the corner's parasitics
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(HANDOFF_SPEF)

  # Fail on a driver without parasitics, except where no wire can be
  # A port and the pad pin joined to it meet inside the pad cell, and the clock
  # tree's dummy loads (clkload*) drive nothing.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] } {
    fail "unparsed annotation report: [string range $annotation 0 200]"
  }
  set ports 0
  set dangling 0
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if { $name == "" || [string match "* *" $name] } {
      continue
    }
    set found 0
    set net "NULL"
    if { [$block findBTerm $name] != "NULL" } {
      set found 1
      set net [[$block findBTerm $name] getNet]
    } elseif { [regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name] && [$block findInst $inst_name] != "NULL" } {
      set iterm [[$block findInst $inst_name] findITerm $pin_name]
      if { $iterm != "NULL" } {
        set found 1
        set net [$iterm getNet]
      }
    }
    if { $net != "NULL" && [llength [$net getBTerms]] > 0 && [$net getWire] == "NULL" } {
      incr ports
    } elseif { $found && ($net == "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1) } {
      incr dangling
    } else {
      lappend missing $name
    }
  }
  puts "handoff: $unannotated drivers without parasitics: $ports at ports, $dangling dangling, [llength $missing] others"
  if { $ports + $dangling + [llength $missing] != $unannotated } {
    fail "read [expr { $ports + $dangling + [llength $missing] }] of $unannotated unannotated drivers"
  }
  if { [llength $missing] > 0 } {
    fail "$::env(HANDOFF_SPEF) leaves [llength $missing] drivers without parasitics, such as [lrange $missing 0 4]"
  }

  # Write the model
  set target $out_dir/armyworm_func_$corner.lib
  file delete -force $target
  write_timing_model -library_name armyworm_func_$corner -cell_name armyworm $target
  check_ports $target "pin(\"NAME\")"

} else {
  fail "HANDOFF_STEP is $step, not netlist, constraints or model"
}
