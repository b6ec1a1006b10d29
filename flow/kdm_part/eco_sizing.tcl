# ECO SIZING
# Procedures of the partition's ECO rounds (eco.tcl, eco_late.tcl): the
# drivers of nets still over the slew limit are sized up, and buffers and
# inverters with ample slack are sized down until the partition's cells,
# taps and macros fill no more than the utilization goal of its core.
#
# The requirements hold the routed partition to 54% of its core, and the
# routed floorplan check fails above it. A round sizes down to 53.8%
# before its hold repair, which in p10 added 168 and 32 buffers (about
# 0.07% of the core). A cell is sized down only with 60 ps of setup slack
# on every pin and 15 ps of hold slack on its input net; a step that
# leaves it under 30 ps, or puts a pin of its output net over 256 ps of
# slew (80% of the cells' 320 ps limit), is taken back.
set ::kdm_util_bound 54.0
set ::kdm_util_goal 53.8
set ::kdm_recover_setup_ps 60
set ::kdm_recover_hold_ps 15
set ::kdm_recover_slew_ps 256
# Setup is repaired to this margin in each round, since every net is
# routed again after the repair (p10 signed off at +0.3 ps at SS).
set ::kdm_setup_margin_ps 5

# SLEW VIOLATORS
# Pins over their slew limit and their limits, from the timer's report.
# Every row of the report is parsed, and their number must be the timer's
# count.
proc kdm_slew_violators { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if { $line eq "" || $line eq "max slew" || [string match "Pin *Limit*" $line]
         || [regexp {^-+$} $line] } {
      continue
    }
    if { ![regexp {^(\S+)\s+([0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)$} $line -> pin limit] } {
      utl::error FLW 986 "eco: unparsed line in the slew report: $line"
    }
    dict set pins $pin $limit
  }
  set count [sta::max_slew_violation_count]
  if { [dict size $pins] != $count } {
    utl::error FLW 987 "eco: the slew report lists [dict size $pins] pins, the timer counts $count"
  }
  return $pins
}

# DRIVERS OF CONSTANT NETS
# Synthesis left in each of lanes 0 to 6 an INVx1 fed by a tie cell whose
# output, a constant 1, reaches 33 gates of u_quotient over about 40 um.
# repair_design leaves such a net alone, since no transition passes along
# it, but its pins stay over the slew limit (p10: 470 to 570 ps against
# 320 ps after round 1). The driver of every net that still has a pin over
# its limit, when it is an inverter or a buffer, is sized up to the
# smallest cell of its kind and threshold voltage that brings every pin of
# the net within 80% of the limit on the round's parasitics, the margin
# that repair_design keeps.
proc kdm_find_pin { name } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] == 0 } {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if { [llength $pin] != 1 } {
    utl::error FLW 990 "eco: pin $name of the slew report not found"
  }
  return $pin
}

# Cells of one kind (BUF or INV) and threshold voltage by drive strength;
# the f (fast) and plain buffers of one strength are both listed, plain
# first.
proc kdm_sizes { kind vt } {
  set sizes {}
  foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_${vt}] {
    set name [get_name $cell]
    if { [regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> size fast] } {
      dict lappend sizes $size $name
    }
  }
  set result {}
  foreach size [lsort -integer [dict keys $sizes]] {
    foreach name [lsort -unique [dict get $sizes $size]] {
      lappend result $size $name
    }
  }
  return $result
}

proc kdm_net_worst_slew { net } {
  set worst 0
  foreach net_pin [get_pins -of_objects $net] {
    set slew [get_property $net_pin slew_max]
    if { ![string is double -strict $slew] } {
      utl::error FLW 991 "eco: no slew for [get_full_name $net_pin]: $slew"
    }
    set worst [expr { max($worst, $slew) }]
  }
  return $worst
}

proc kdm_size_slew_drivers { } {
  set sized 0
  set done {}
  set violators [kdm_slew_violators]
  foreach pin_name [dict keys $violators] {
    set pin [kdm_find_pin $pin_name]
    set net [get_nets -quiet -of_objects $pin]
    if { [llength $net] == 0 || [dict exists $done [get_full_name $net]] } {
      continue
    }
    dict set done [get_full_name $net] 1
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if { [llength $driver] != 1 } {
      continue
    }
    set inst [get_cells -of_objects $driver]
    set master [get_property $inst ref_name]
    if { ![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_([LRS]L?)$} $master -> kind size - vt] } {
      continue
    }
    set sizes {}
    foreach {bigger name} [kdm_sizes $kind $vt] {
      if { $bigger > $size && ![dict exists $sizes $bigger] } {
        dict set sizes $bigger $name
      }
    }
    set target [expr { 0.8 * [dict get $violators $pin_name] }]
    set fixed 0
    set worst 0
    foreach bigger [lsort -integer [dict keys $sizes]] {
      replace_cell $inst [dict get $sizes $bigger]
      set worst [kdm_net_worst_slew $net]
      if { $worst <= $target } {
        set fixed 1
        break
      }
    }
    utl::info FLW 988 "eco: [get_full_name $inst] $master -> [get_property $inst ref_name], worst slew $worst ps ([expr { $fixed ? {within 80% of the limit} : {over 80% of the limit} }])"
    incr sized
  }
  utl::info FLW 989 "eco: $sized net drivers sized up for slew"
}

# UTILIZATION
# Cells, taps and macros over the core, in percent, as the project's
# routed floorplan check counts them (scripts/check_floorplan.py): fill and
# decap (LEF class CORE SPACER) are left out.
proc kdm_utilization { } {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE_SPACER" } {
      continue
    }
    set used [expr { $used + double([$master getWidth]) * [$master getHeight] }]
  }
  return [expr { 100.0 * $used / $core_area }]
}

# SETUP
# Worst setup slack over both corners, in ps; the round reads its
# extraction before this is asked.
proc kdm_setup_wns { } {
  set wns [sta::worst_slack -max]
  if { ![string is double -strict $wns] } {
    utl::error FLW 931 "eco: no worst setup slack: $wns"
  }
  return $wns
}

# AREA RECOVERY
# The ECO's repairs add hold buffers and repeaters to a partition that
# routes at its utilization goal (p10: 54.01% after its ECO, against 54%).
# Buffers and inverters with ample slack are sized down by one step of
# their kind and threshold voltage (the largest cell that is smaller in
# area), largest slack first, until the core's
# utilization reaches goal_pct. A cell is a candidate when none of its
# pins is on a clock net, it is neither a spare cell nor marked don't
# touch, every pin of it has at least min_slack ps of setup slack, and
# every pin of the net that drives it has at least hold_slack ps of hold
# slack (a lighter load makes that driver faster). A step is kept only if
# afterwards every pin of the cell still has min_slack/2 of setup slack
# and every pin of its output net is within slew_max_ps (the caller gives
# 80% of the cells' 320 ps limit, the margin that repair_design keeps);
# otherwise the cell goes back. A cell that drives a macro pin stays. Passes
# repeat while a pass sizes something down and the goal is not reached.
proc kdm_pin_slack { pin which } {
  set slack [get_property $pin $which]
  if { $slack eq "" || $slack eq "INF" } {
    return 1e9
  }
  if { ![string is double -strict $slack] } {
    utl::error FLW 932 "eco: unreadable $which at [get_full_name $pin]: $slack"
  }
  return $slack
}

proc kdm_cell_setup_slack { inst } {
  set worst 1e9
  foreach pin [get_pins -of_objects $inst] {
    if { [get_property $pin direction] in {input output} } {
      set worst [expr { min($worst, [kdm_pin_slack $pin slack_max]) }]
    }
  }
  return $worst
}

proc kdm_recover_area { goal_pct min_slack hold_slack slew_max_ps } {
  set block [ord::get_db_block]
  set dbu2 [expr { double([$block getDbUnitsPerMicron]) ** 2 }]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set core_area [expr { double([$core dx]) * [$core dy] }]
  set start [kdm_utilization]
  set now $start
  set steps 0
  set saved 0.0
  set pass 0
  while { $now > $goal_pct } {
    incr pass
    set candidates {}
    set cells [get_cells *]
    if { [llength $cells] != [llength [$block getInsts]] } {
      utl::error FLW 935 "eco: the timer lists [llength $cells] cells, the database [llength [$block getInsts]]"
    }
    foreach inst $cells {
      set master [get_property $inst ref_name]
      if { ![regexp {^(INV|BUF)x(\d+)(f?)_ASAP7_75t_([LRS]L?)$} $master -> kind size fast vt] } {
        continue
      }
      set db_inst [sta::sta_to_db_inst $inst]
      if { [string first spare_ [$db_inst getName]] == 0 } {
        continue
      }
      if { [$db_inst isDoNotTouch] || [$db_inst getPlacementStatus] eq "FIRM"
           || [$db_inst getPlacementStatus] eq "LOCKED" } {
        continue
      }
      set on_clock 0
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } {
          set on_clock 1
        }
      }
      if { $on_clock } {
        continue
      }
      set slack [kdm_cell_setup_slack $inst]
      if { $slack < $min_slack } {
        continue
      }
      set drives_macro 0
      foreach iterm [$db_inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || ![$iterm isOutputSignal] } {
          continue
        }
        foreach load [$net getITerms] {
          if { [[[$load getInst] getMaster] isBlock] } {
            set drives_macro 1
          }
        }
      }
      if { $drives_macro } {
        continue
      }
      lappend candidates [list $slack $inst $kind $size $fast $vt]
    }
    set pass_steps 0
    foreach candidate [lsort -real -decreasing -index 0 $candidates] {
      if { $now <= $goal_pct } {
        break
      }
      lassign $candidate - inst kind size fast vt
      set master [get_property $inst ref_name]
      # One step down: the largest cell of the kind and threshold voltage
      # that is smaller in area (of two with one area, the weaker).
      set old_master [$db findMaster $master]
      set area [expr { [$old_master getWidth] * [$old_master getHeight] }]
      set smaller ""
      set smaller_area 0
      foreach {other other_name} [kdm_sizes $kind $vt] {
        set other_master [$db findMaster $other_name]
        set other_area [expr { [$other_master getWidth] * [$other_master getHeight] }]
        if { $other_area < $area && $other_area > $smaller_area } {
          set smaller $other_name
          set smaller_area $other_area
        }
      }
      if { $smaller eq "" } {
        continue
      }
      set input_ok 1
      foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
        set net [get_nets -quiet -of_objects $pin]
        if { [llength $net] == 0 } {
          continue
        }
        foreach net_pin [get_pins -of_objects $net] {
          if { [kdm_pin_slack $net_pin slack_min] < $hold_slack } {
            set input_ok 0
          }
        }
      }
      if { !$input_ok || [kdm_cell_setup_slack $inst] < $min_slack } {
        continue
      }
      set new_master [$db findMaster $smaller]
      replace_cell $inst $smaller
      set out [get_pins -of_objects $inst -filter "direction==output"]
      set ok [expr { [kdm_cell_setup_slack $inst] >= 0.5 * $min_slack }]
      if { $ok } {
        foreach pin $out {
          set net [get_nets -quiet -of_objects $pin]
          if { [llength $net] == 0 } {
            continue
          }
          foreach net_pin [get_pins -of_objects $net] {
            if { [get_property $net_pin slew_max] > $slew_max_ps } {
              set ok 0
            }
          }
        }
      }
      if { !$ok } {
        replace_cell $inst $master
        continue
      }
      set delta [expr { (double([$old_master getWidth]) * [$old_master getHeight]
                         - double([$new_master getWidth]) * [$new_master getHeight]) }]
      set saved [expr { $saved + $delta / $dbu2 }]
      set now [expr { $now - 100.0 * $delta / $core_area }]
      incr steps
      incr pass_steps
    }
    set now [kdm_utilization]
    utl::info FLW 933 [format "eco: area recovery pass %d: %d cells sized down, utilization %.3f%%" \
      $pass $pass_steps $now]
    if { $pass_steps == 0 } {
      break
    }
  }
  utl::info FLW 934 [format "eco: area recovery: %d steps down, %.1f um2 saved, utilization %.3f%% to %.3f%% (goal %.2f%%)" \
    $steps $saved $start $now $goal_pct]
  return $now
}

# The repairs of one round, in order, on the round's parasitics: slew and
# capacitance, the drivers of constant nets, setup, area, hold.
proc kdm_round_repairs { } {
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  kdm_size_slew_drivers
  repair_timing -setup -setup_margin $::kdm_setup_margin_ps -verbose
  kdm_recover_area $::kdm_util_goal $::kdm_recover_setup_ps $::kdm_recover_hold_ps $::kdm_recover_slew_ps
  repair_timing -hold -hold_margin 10 -verbose
  utl::info FLW 936 [format "eco: utilization %.3f%% after the round's repairs" [kdm_utilization]]
}

# What a round leaves for the next: slew and capacitance violations (the
# caller's count), setup below zero, utilization over the bound.
proc kdm_round_left { violations round } {
  set wns [kdm_setup_wns]
  set util [kdm_utilization]
  utl::info FLW 937 [format "eco: after round %d, %d slew and capacitance violations, worst setup slack %.1f ps, utilization %.3f%%" \
    $round $violations $wns $util]
  return [expr { $violations > 0 || $wns < 0 || $util > $::kdm_util_bound }]
}
