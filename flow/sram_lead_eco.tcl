# SRAM clock lead trim on the routed layout

# Resized buffers keep their old wires in the loaded SPEF until the ECO
# reroutes them. The trim aims inside 0.72 to 0.78 ns rather than the full
# 0.70 to 0.80 ns window, to leave 20 ps each side for that reroute.
set lead_floor 0.72
set lead_ceiling 0.78

# Tap and driver sizes from the fastest rung to the slowest
# A weaker tap on the long wire moved a lead by 0.11 to 0.14 ns in run r33,
# wider than the window, so a sg13g2_buf_2 driver beside the SRAM gives a
# step between the tap sizes.
set sram_ladder {
  { sg13g2_buf_16 sg13g2_buf_16 } { sg13g2_buf_16 sg13g2_buf_8 } { sg13g2_buf_16 sg13g2_buf_4 }
  { sg13g2_buf_8 sg13g2_buf_16 } { sg13g2_buf_8 sg13g2_buf_8 } { sg13g2_buf_8 sg13g2_buf_4 }
  { sg13g2_buf_8 sg13g2_buf_2 }
  { sg13g2_buf_4 sg13g2_buf_16 } { sg13g2_buf_4 sg13g2_buf_8 } { sg13g2_buf_4 sg13g2_buf_4 }
  { sg13g2_buf_4 sg13g2_buf_2 }
  { sg13g2_buf_2 sg13g2_buf_8 } { sg13g2_buf_2 sg13g2_buf_4 } { sg13g2_buf_2 sg13g2_buf_2 }
  { sg13g2_buf_1 sg13g2_buf_8 } { sg13g2_buf_1 sg13g2_buf_4 } { sg13g2_dlygate4sd1_1 sg13g2_buf_8 }
}

# The tap and driver buffers in front of an SRAM's clock pins
proc ::armyworm::sram_branch { sram } {
  set nets [lsort -unique [lmap iterm [sram_clock_pins $sram] { $iterm getNet }]]
  if { [llength $nets] != 1 || [lindex $nets 0] == "NULL" } {
    utl::error FLW 260 "[$sram getName]: clock pins are not on one net"
  }
  set driver [[lindex $nets 0] getFirstOutput]
  set driver_name [expr { $driver == "NULL" ? "nothing" : [[$driver getInst] getName] }]
  if { ![regexp {^clkbuf_sram_(\d+)$} $driver_name -> index] } {
    utl::error FLW 261 "[$sram getName]: no SRAM branch, its clock pins are driven by $driver_name"
  }
  set tap [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  set tap_name [expr { $tap == "NULL" ? "nothing" : [[$tap getInst] getName] }]
  # Step over the repeater that the tree stage puts in a long branch
  if { $tap_name == "clkbuf_sram_${index}_mid" } {
    set tap [[[[$tap getInst] findITerm A] getNet] getFirstOutput]
    set tap_name [expr { $tap == "NULL" ? "nothing" : [[$tap getInst] getName] }]
  }
  if { $tap_name != "clkbuf_sram_${index}_tap" } {
    utl::error FLW 262 "[$sram getName]: $driver_name is driven by $tap_name, not by clkbuf_sram_${index}_tap"
  }
  return [list $tap_name $driver_name]
}

proc ::armyworm::branch_lead { pins registers } {
  return [expr { [mean [lmap pin $registers { slow_arrival $pin }]] - [mean [lmap pin $pins { slow_arrival $pin }]] }]
}

proc ::armyworm::set_rung { buffers ladder rung } {
  foreach name $buffers master [lindex $ladder $rung] {
    replace_cell $name $master
  }
}

# Find every branch before anything is resized
set lead_branches [dict create]
foreach sram [::armyworm::srams] {
  set buffers [::armyworm::sram_branch $sram]
  set sizes [lmap name $buffers { [[[ord::get_db_block] findInst $name] getMaster] getName }]
  set rung [lsearch -exact [lmap rung $sram_ladder { join $rung }] [join $sizes]]
  if { $rung < 0 } {
    utl::error FLW 263 "[$sram getName]: branch sizes $sizes are not on the ladder"
  }
  set pins [lmap iterm [::armyworm::sram_clock_pins $sram] { ::armyworm::pin_of $iterm }]
  set registers [lmap iterm [::armyworm::neighbours $sram] { ::armyworm::pin_of $iterm }]
  dict set lead_branches [$sram getName] [dict create buffers $buffers pins $pins registers $registers \
    rung $rung start_rung $rung start_lead [::armyworm::branch_lead $pins $registers]]
}
if { [dict size $lead_branches] != 12 } {
  utl::error FLW 264 "found [dict size $lead_branches] SRAM branches, expected 12"
}

# Step each branch along the ladder until its lead is inside the window
# Rungs are not evenly spaced, so a branch that steps past the window goes
# back to the best rung seen. Branches that share a tap net shift each
# other's registers by some 10 ps, so the rounds repeat until none moves.
proc ::armyworm::trim_leads { lead_branches ladder floor ceiling } {
  variable lead_goal
  for { set round 1 } { $round <= 3 } { incr round } {
    set moved 0
    dict for {name branch} $lead_branches {
      dict with branch {
        set lead [branch_lead $pins $registers]
        set first_rung $rung
        set best [list [expr { abs($lead - $lead_goal) }] $rung]
        set direction [expr { $lead < $lead_goal ? -1 : 1 }]
        while { $lead < $floor || $lead > $ceiling } {
          if { ($lead < $lead_goal ? -1 : 1) != $direction } { break }
          set next [expr { $rung + $direction }]
          if { $next < 0 || $next >= [llength $ladder] } { break }
          set rung $next
          set_rung $buffers $ladder $rung
          set lead [branch_lead $pins $registers]
          puts [format "sram lead: round %d %s rung %d (%s) lead %.3f ns" $round $name $rung \
            [join [lindex $ladder $rung]] $lead]
          if { abs($lead - $lead_goal) < [lindex $best 0] } {
            set best [list [expr { abs($lead - $lead_goal) }] $rung]
          }
        }
        if { [lindex $best 1] != $rung } {
          set rung [lindex $best 1]
          set_rung $buffers $ladder $rung
        }
        if { $rung != $first_rung } { incr moved }
      }
      dict set lead_branches $name $branch
    }
    puts "sram lead: round $round, $moved branches resized"
    if { $moved == 0 } { break }
  }
  return $lead_branches
}
set lead_branches [::armyworm::trim_leads $lead_branches $sram_ladder $lead_floor $lead_ceiling]

# Start a branch that still lags one level higher up the tree
# Some branches lag their registers even on the fastest rung, since the tree
# stage judged them on placement estimates. The tap buffer stays, and its
# input moves to the net that drives the tap net's driver, if that net has
# room under the fanout limit. The extraction does not hold the new wire
# yet, so the branch is trimmed again from the middle rung.
proc ::armyworm::retap_up { tap_name } {
  set tap [[ord::get_db_block] findInst $tap_name]
  forget_walks
  lassign [clock_walk [$tap findITerm A]] steps tappable
  set tappable [tree_steps $tappable]
  if { [llength $tappable] < 2 || [lindex $tappable 0 0] ne [[$tap findITerm A] getNet] } {
    return ""
  }
  set next [free_tap $tappable 0 1]
  if { $next < 0 } { return "" }
  set step [lindex $tappable $next]
  retap $tap $step
  return [[lindex $step 0] getName]
}
# Move only a branch outside the window
# A branch goes back to its old tap and rung if the higher tap leaves it
# further from the goal, since its load makes that net's registers later.
set retapped [dict create]
dict for {name branch} $lead_branches {
  dict with branch {
    set lead [::armyworm::branch_lead $pins $registers]
    if { $lead >= $::armyworm::lead_low } { continue }
    # A branch on the fastest rung has no other way to an earlier clock
    if { !$::eco_tap_moves && $rung > 0 } {
      puts [format "sram lead: %s lags at %.3f ns after the trim; this round moves no tap" $name $lead]
      continue
    }
    set old_net [[[[ord::get_db_block] findInst [lindex $buffers 0]] findITerm A] getNet]
    set net [::armyworm::retap_up [lindex $buffers 0]]
    if { $net eq "" } {
      puts [format "sram lead: %s lags at %.3f ns on its best rung, and no level above has room" $name $lead]
      continue
    }
    dict set retapped $name [list $old_net $rung $lead]
    set rung [expr { [llength $sram_ladder] / 2 }]
    ::armyworm::set_rung $buffers $sram_ladder $rung
    puts [format "sram lead: %s lagged at %.3f ns on its best rung; tap moved up to %s, lead %.3f ns at rung %d" \
      $name $lead $net [::armyworm::branch_lead $pins $registers] $rung]
  }
  dict set lead_branches $name $branch
}
puts "sram lead: [dict size $retapped] branches tapped one level higher"
if { [dict size $retapped] > 0 } {
  set lead_branches [::armyworm::trim_leads $lead_branches $sram_ladder $lead_floor $lead_ceiling]
}
dict for {name old} $retapped {
  lassign $old old_net old_rung old_lead
  set branch [dict get $lead_branches $name]
  dict with branch {
    set lead [::armyworm::branch_lead $pins $registers]
    set inside [expr { $lead >= $::armyworm::lead_low && $lead <= $::armyworm::lead_high }]
    if { !$inside && abs($lead - $::armyworm::lead_goal) > abs($old_lead - $::armyworm::lead_goal) } {
      ::armyworm::retap [[ord::get_db_block] findInst [lindex $buffers 0]] [list $old_net]
      set rung $old_rung
      ::armyworm::set_rung $buffers $sram_ladder $rung
      puts [format "sram lead: %s back on its old tap, lead %.3f ns (%.3f ns on the higher tap)" $name \
        [::armyworm::branch_lead $pins $registers] $lead]
    }
  }
  dict set lead_branches $name $branch
}

# Report every lead once all branches are set
set lead_outside 0
dict for {name branch} $lead_branches {
  dict with branch {
    set lead [::armyworm::branch_lead $pins $registers]
    set verdict ok
    if { $lead < $::armyworm::lead_low || $lead > $::armyworm::lead_high } {
      set verdict MISS
      incr lead_outside
    }
    ::armyworm::note [format "sram lead %-50s %.3f -> %.3f ns  rung %2d -> %2d, tap %s driver %s  %s" $name $start_lead \
      $lead $start_rung $rung {*}[lindex $sram_ladder $rung] $verdict]
  }
}
::armyworm::note "sram lead: $lead_outside of [dict size $lead_branches] SRAMs outside\
 $::armyworm::lead_low to $::armyworm::lead_high ns, on the old wires of the resized buffers"
