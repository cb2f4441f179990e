# Scan chain check

namespace eval ::scan_check {
  variable chain_count 16
  variable root_domains { u_pad_clk core u_pad_adc_clk adc u_pad_host_clk host u_pad_tck tck }
  variable clock_memo [dict create]
  variable upstream_memo [dict create]
  variable failures {}
}

proc ::scan_check::fail { message } {
  variable failures
  puts "scan_chains_check: FAIL: $message"
  lappend failures $message
}

proc ::scan_check::find_inst { block name } {
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map { [ \\[ ] \\] } $name]]
  }
  return $inst
}

proc ::scan_check::driver { net } {
  if { $net == "NULL" } {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if { [$iterm getIoType] == "OUTPUT" } {
      return $iterm
    }
  }
  return "NULL"
}

proc ::scan_check::is_buffer { master } {
  return [expr { [string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master] }]
}

# Step back over buffers and delay cells that repair may have added
proc ::scan_check::upstream { net } {
  variable upstream_memo
  if { $net == "NULL" } {
    return $net
  }
  set key [$net getName]
  if { ![dict exists $upstream_memo $key] } {
    set iterm [driver $net]
    if { $iterm == "NULL" || ![is_buffer [[[$iterm getInst] getMaster] getName]] } {
      dict set upstream_memo $key $net
    } else {
      dict set upstream_memo $key [upstream [[[$iterm getInst] findITerm A] getNet]]
    }
  }
  return [dict get $upstream_memo $key]
}

# Follow a clock back to its pad, and return the domain and the active edge
proc ::scan_check::trace_clock { net } {
  variable clock_memo
  variable root_domains
  if { $net == "NULL" } {
    return { none rise }
  }
  set key [$net getName]
  if { [dict exists $clock_memo $key] } {
    return [dict get $clock_memo $key]
  }
  set result { unknown rise }
  set iterm [driver $net]
  if { $iterm != "NULL" } {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { $master == "sg13g2_IOPadIn" && [dict exists $root_domains [$inst getName]] } {
      set result [list [dict get $root_domains [$inst getName]] rise]
    } elseif { [string match sg13g2_inv_* $master] } {
      lassign [trace_clock [[$inst findITerm A] getNet]] domain edge
      set result [list $domain [expr { $edge == "rise" ? "fall" : "rise" }]]
    } elseif { [is_buffer $master] } {
      set result [trace_clock [[$inst findITerm A] getNet]]
    } elseif { [string match sg13g2_*lgcp_* $master] } {
      set result [trace_clock [[$inst findITerm CLK] getNet]]
    }
  }
  dict set clock_memo $key $result
  return $result
}

proc ::scan_check::clock_pin { master } {
  if { [string match sg13g2_dll* $master] } {
    return GATE_N
  } elseif { [string match sg13g2_dlh* $master] } {
    return GATE
  }
  return CLK
}

proc ::scan_check::read_chains { path } {
  if { ![file readable $path] } {
    fail "chain definitions $path cannot be read"
    return {}
  }
  set stream [open $path r]
  set chains {}
  set current {}
  set number 0
  while { [gets $stream line] >= 0 } {
    incr number
    set line [string trim $line]
    if { $line == "" || [string match "#*" $line] } {
      continue
    }
    set words [regexp -all -inline {\S+} $line]
    set keyword [lindex $words 0]
    if { $keyword == "chain" && [llength $words] == 2 && [string is integer [lindex $words 1]] } {
      set current [dict create index [lindex $words 1] items {} cells 0 latches 0]
    } elseif { $current == "" } {
      fail "$path:$number: '$line' stands outside a chain block"
    } elseif { $keyword in { scan_in scan_out } && [llength $words] == 2 } {
      dict set current $keyword [lindex $words 1]
    } elseif { $keyword in { length lockups } && [llength $words] == 2
               && [string is integer [lindex $words 1]] } {
      dict set current $keyword [lindex $words 1]
    } elseif { $keyword == "cell" && [llength $words] == 5 } {
      dict incr current cells
      if { [lindex $words 1] != [dict get $current cells] } {
        fail "$path:$number: cell position [lindex $words 1] out of sequence"
      }
      dict lappend current items [list cell {*}[lrange $words 2 4]]
    } elseif { $keyword == "lockup" && [llength $words] == 4 } {
      dict incr current latches
      dict lappend current items [list lockup {*}[lrange $words 1 3]]
    } elseif { $keyword == "end" && [llength $words] == 1 } {
      lappend chains $current
      set current {}
    } else {
      fail "$path:$number: unparsed line '$line'"
    }
  }
  close $stream
  if { $current != "" } {
    fail "$path: chain [dict get $current index] has no end line"
  }
  return $chains
}

proc ::scan_check::run { block chains_file } {
  variable chain_count
  variable failures
  variable clock_memo
  variable upstream_memo
  set failures {}
  set clock_memo [dict create]
  set upstream_memo [dict create]
  puts "scan_chains_check: reading $chains_file"
  set chains [read_chains $chains_file]

  # Check each block against itself and its place in the chip
  set lengths {}
  set defined [dict create]
  foreach chain $chains {
    set index [dict get $chain index]
    foreach key { scan_in scan_out length lockups } {
      if { ![dict exists $chain $key] } {
        fail "chain $index has no $key line"
        dict set chain $key -1
      }
    }
    if { [dict exists $defined $index] } {
      fail "chain $index is defined twice"
    }
    dict set defined $index $chain
    if { [dict get $chain scan_in] != "adc_d\[[expr { 2 * $index }]\]"
         || [dict get $chain scan_out] != "fire\[$index\]" } {
      fail "chain $index runs from [dict get $chain scan_in] to [dict get $chain scan_out]"
    }
    if { [dict get $chain length] != [dict get $chain cells] } {
      fail "chain $index declares length [dict get $chain length] but lists [dict get $chain cells] cells"
    }
    if { [dict get $chain lockups] != [dict get $chain latches] } {
      fail "chain $index declares [dict get $chain lockups] lockups but lists [dict get $chain latches]"
    }
    lappend lengths [dict get $chain length]
  }
  for { set index 0 } { $index < $chain_count } { incr index } {
    if { ![dict exists $defined $index] } {
      fail "chain $index is not defined"
    }
  }
  if { [llength $lengths] > 0 && [tcl::mathfunc::min {*}$lengths] > 0 } {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    set spread [expr { 100.0 * ($longest - $shortest) / $shortest }]
    puts [format "scan_chains_check: lengths %d to %d, spread %.2f%%" $shortest $longest $spread]
    if { $spread > 2.0 } {
      fail [format "the longest chain (%d) is %.2f%% longer than the shortest (%d)" $longest $spread $shortest]
    }
  } else {
    fail "no chain has a positive length"
  }

  # Find the scan enable and the sequential cells
  set scan_en_net "NULL"
  set gate [find_inst $block u_scan_en_gate]
  if { $gate == "NULL" } {
    fail "u_scan_en_gate is missing"
  } else {
    set scan_en_net [[$gate findITerm X] getNet]
  }
  set flops [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [regexp {^sg13g2_(s?df|dl[hl])} $master] && ![string match scan_lockup_* [$inst getName]] } {
      dict set flops [$inst getName] $master
    }
  }

  # Walk each chain back from its scan-out pin and compare it with its definition
  set placed [dict create]
  set latch_total 0
  dict for {index chain} $defined {
    set gate [find_inst $block "u_scan_out_gate\[$index\].u_cell"]
    set pad [find_inst $block u_pad_adc_d_[expr { 2 * $index }]]
    if { $gate == "NULL" || $pad == "NULL" } {
      fail "chain $index has no scan-out gate or no scan-in pad"
      continue
    }
    set scan_in [[$pad findITerm p2c] getNet]
    set net [upstream [[$gate findITerm A] getNet]]
    set walked {}
    set steps 0
    while { $net != $scan_in } {
      set iterm [driver $net]
      if { $iterm == "NULL" || [incr steps] > [dict size $flops] + 1000 } {
        fail "chain $index breaks at net [expr { $net == "NULL" ? "(none)" : [$net getName] }]"
        break
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      lassign [trace_clock [[$inst findITerm [clock_pin $master]] getNet]] domain edge
      if { [string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] == "Q" } {
        set walked [linsert $walked 0 [list cell [$inst getName] $domain $edge]]
        set net [[$inst findITerm SCD] getNet]
      } elseif { $master == "sg13g2_dllrq_1" } {
        set walked [linsert $walked 0 [list lockup [$inst getName] $domain $edge]]
        set net [[$inst findITerm D] getNet]
      } else {
        fail "chain $index passes [$inst getName] ($master)"
        break
      }
      set net [upstream $net]
    }

    # Compare step by step
    set listed [dict get $chain items]
    for { set step 0 } { $step < max([llength $walked], [llength $listed]) } { incr step } {
      if { [lindex $walked $step] != [lindex $listed $step] } {
        fail "chain $index differs at step [expr { $step + 1 }]: netlist '[lindex $walked $step]',\
          definition '[lindex $listed $step]'"
        break
      }
    }

    # Check clock order, lockups, scan enable and the chain's end
    set previous {}
    set pending {}
    set cells 0
    set latches 0
    foreach item $walked {
      lassign $item kind name domain edge
      if { $domain ni { core adc host } } {
        fail "chain $index: $name is clocked from $domain"
      }
      if { $kind == "lockup" } {
        incr latches
        if { $pending != "" } {
          fail "chain $index: two lockup latches in a row at $name"
        }
        set pending $item
        continue
      }
      incr cells
      if { [dict exists $placed $name] } {
        fail "$name is in chains [dict get $placed $name] and $index"
      }
      dict set placed $name $index
      set scan_enable [upstream [[[$block findInst $name] findITerm SCE] getNet]]
      if { $scan_en_net == "NULL" || $scan_enable != $scan_en_net } {
        fail "chain $index: $name/SCE is not driven from u_scan_en_gate"
      }
      if { $previous != "" } {
        lassign $previous - previous_name previous_domain previous_edge
        if { $previous_edge == "rise" && $edge == "fall" } {
          fail "chain $index: falling-edge $name follows rising-edge $previous_name"
        }
        set half_cycle [expr { $previous_edge == "fall" && $edge == "rise" }]
        if { $pending != "" } {
          if { $half_cycle } {
            fail "chain $index: lockup [lindex $pending 1] between a falling and a rising edge adds a stage"
          } elseif { $domain == $previous_domain } {
            fail "chain $index: lockup [lindex $pending 1] stands inside one clock tree"
          } elseif { [lrange $pending 2 3] != [list $previous_domain $previous_edge] } {
            fail "chain $index: lockup [lindex $pending 1] is clocked [lrange $pending 2 3],\
              not like $previous_name ($previous_domain $previous_edge)"
          }
        } elseif { $domain != $previous_domain && !$half_cycle } {
          fail "chain $index: no lockup between $previous_name ($previous_domain) and $name ($domain)"
        }
      } elseif { $pending != "" } {
        fail "chain $index starts with lockup [lindex $pending 1]"
      }
      set previous $item
      set pending {}
    }
    if { $pending != "" } {
      fail "chain $index ends on lockup [lindex $pending 1]"
    }
    if { $previous != "" && [regexp {(^|\.)stage1} [lindex $previous 1]] } {
      fail "chain $index ends on the synchronizer stage [lindex $previous 1]"
    }
    incr latch_total $latches
    puts "scan_chains_check: chain $index: $cells flops, $latches lockups in the netlist"
  }

  # Check that every flop outside the TCK domain is in a chain
  set outside 0
  dict for {name master} $flops {
    lassign [trace_clock [[[$block findInst $name] findITerm [clock_pin $master]] getNet]] domain edge
    if { $domain == "tck" } {
      incr outside
      if { [dict exists $placed $name] } {
        fail "$name of the TCK domain is in chain [dict get $placed $name]"
      }
    } elseif { ![dict exists $placed $name] } {
      fail "$name ($master, $domain $edge) is left unstitched"
    }
  }
  puts "scan_chains_check: [dict size $placed] flops in chains, $latch_total lockups,\
    $outside TCK flops left out"
  return $failures
}

# Run on a database when started on its own
if { [ord::get_db_block] == "NULL" } {
  set project_root [file dirname [file dirname [file normalize [info script]]]]
  if { ![info exists ::env(SCAN_ODB)] } {
    puts "scan_chains_check: FAIL: set SCAN_ODB to the stitched database"
    exit 1
  }
  set chains_file $project_root/build/scan/armyworm.chains
  if { [info exists ::env(SCAN_CHAINS_FILE)] } {
    set chains_file $::env(SCAN_CHAINS_FILE)
  }
  if { ![file exists $::env(SCAN_ODB)] } {
    puts "scan_chains_check: FAIL: $::env(SCAN_ODB) does not exist"
    exit 1
  }
  puts "scan_chains_check: reading $::env(SCAN_ODB)"
  read_db $::env(SCAN_ODB)
  set failures [::scan_check::run [ord::get_db_block] $chains_file]
  if { [llength $failures] > 0 } {
    puts "scan_chains_check: FAIL: [llength $failures] problems"
    exit 1
  }
  puts "scan_chains_check: PASS"
  exit 0
}
