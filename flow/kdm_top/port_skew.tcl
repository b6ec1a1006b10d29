# PORT REGISTER BALANCE
# Sourced after the clock tree (cts_post.tcl) and by the top's ECO (eco.tcl).
# The plan holds the clock arrival at every register on a port path within
# 30 ps of their mean at each corner (make port-skew); the sign-off command's
# bar is 5% of the period, 57 ps. On t10 the two halves of the tree differ along the south edge: the
# branch that serves x = 200 to 345 um leaves the root westward to x = 186 um
# and comes back, and its leaves give 695 to 727 ps at SS, while the branch
# of x = 400 to 480 um gives 580 to 605 ps, against a mean of 656 ps (our
# own timing in the ECO session, with the derates of the SDC).
#
# kdm_port_skew_balance works in two steps. First the tree is walked from
# its root, and a buffer whose port registers all lie on one side of the mean
# by more than half the window, and on average by more than the window, is
# moved as a whole: an early branch gets a chain of delay buffers at its
# input, a late one is driven from its grandparent's net, plus delay buffers
# to land near the mean. Then a port register still outside the window moves
# its clock pin to the leaf net nearby whose driver brings it closest to the
# mean. Estimates use the session's parasitics, which the new nets lack, so
# the ECO measures again after its reroute and extraction and repeats the
# step in the next round. It returns the nets whose wires must be routed
# again.

# Clock pins of the registers on port paths of one clock, without the
# partitions' pins, whose arrival inside the partition the view gives.
proc kdm_port_register_pins { clock_name } {
  # In mission mode: the ECO leaves scan_en (and in its second stage
  # test_mode) free for its repairs, which would make every flop of a chain,
  # or every flop behind the reset gating, a port register.
  set pins [dict create]
  set_case_analysis 0 [get_ports $::kdm_free_test_pins]
  set data [concat [get_fanout -from [all_inputs -no_clocks] -flat -endpoints_only -trace_arcs enabled] \
              [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled]]
  unset_case_analysis [get_ports $::kdm_free_test_pins]
  foreach pin $data {
    if { [get_pins -quiet [get_full_name $pin]] eq "" } {
      continue
    }
    set inst [get_cells -of_objects $pin]
    if { [[[sta::sta_to_db_inst $inst] getMaster] isBlock] } {
      continue
    }
    foreach clock_pin [get_pins -of_objects $inst] {
      if { ![get_property $clock_pin is_clock] } {
        continue
      }
      foreach clock [get_property $clock_pin clocks] {
        if { [get_full_name $clock] eq $clock_name } {
          dict set pins [get_full_name $clock_pin] $clock_pin
        }
      }
    }
  }
  return [dict values $pins]
}

proc kdm_pin_arrival { pin } {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] } {
    utl::error FLW 970 "port skew: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

# Mean arrival and the largest distance from it
proc kdm_port_skew_report { clock_name label } {
  set pins [kdm_port_register_pins $clock_name]
  if { [llength $pins] == 0 } {
    utl::error FLW 971 "port skew: no port registers on $clock_name"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [kdm_pin_arrival $pin] }]
  }
  set mean [expr { $sum / [llength $pins] }]
  set worst 0.0
  set worst_pin ""
  foreach pin $pins {
    set distance [expr { abs([kdm_pin_arrival $pin] - $mean) }]
    if { $distance > $worst } {
      set worst $distance
      set worst_pin [get_full_name $pin]
    }
  }
  utl::info FLW 972 [format "port skew %s: %d port registers of %s, mean %.1f ps, worst %.1f ps at %s" \
                       $label [llength $pins] $clock_name $mean $worst $worst_pin]
  return [list $mean $worst $pins]
}

# Arrival at the output pin that drives a database net, or "" without one
proc kdm_net_driver_arrival { net } {
  set driver [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]
  if { [llength $driver] != 1 } {
    return ""
  }
  return [kdm_pin_arrival $driver]
}

# Whether a name matches one of a list of glob patterns
proc kdm_name_matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

# Centre of an instance in DBU
proc kdm_inst_centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Driver and sinks of a database net
proc kdm_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

# A chain of count delay buffers from net source to a new net, placed at
# x, y (DBU); returns the chain's last net
proc kdm_delay_chain { source count x y touched_var } {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::kdm_skew_buffer_master]
  set from_net $source
  for { set i 0 } { $i < $count } { incr i } {
    # Names left by an earlier stage are skipped.
    set name "port_skew_buf_[incr ::kdm_port_skew_count]"
    while { [$block findInst $name] ne "NULL" || [$block findNet "${name}_net"] ne "NULL" } {
      set name "port_skew_buf_[incr ::kdm_port_skew_count]"
    }
    set buffer [odb::dbInst_create $block $master $name]
    set new_net [odb::dbNet_create $block "${name}_net"]
    $new_net setSigType CLOCK
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation [expr { $x - 600 * ($i + 1) }] $y
    $buffer setPlacementStatus PLACED
    dict set touched [$new_net getName] $new_net
    set from_net $new_net
  }
  return $from_net
}

# Walks the tree below a net. Fills ports (buffer name -> deviations of the
# port registers below it, from the dict devs keyed by the register's
# instance name) and order (buffers from the root down), and returns the
# deviations below the net.
proc kdm_tree_walk { net devs ports_var order_var } {
  upvar $ports_var ports $order_var order
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if { [dict exists $devs $name] } {
      lappend found [dict get $devs $name]
      continue
    }
    if { ![string match BUF* [[$inst getMaster] getName]] } {
      # A clock pin of another register or of a partition: the branch
      # above it serves more than port registers.
      if { [[$iterm getMTerm] getSigType] eq "CLOCK" || [[$inst getMaster] isBlock] } {
        set ::kdm_tree_mixed 1
      }
      continue
    }
    set output "NULL"
    foreach term [$inst getITerms] {
      if { [$term isOutputSignal] } {
        set output [$term getNet]
      }
    }
    if { $output eq "NULL" || [$output getSigType] ne "CLOCK" } {
      continue
    }
    lappend order $name
    set outer $::kdm_tree_mixed
    set ::kdm_tree_mixed 0
    set below [kdm_tree_walk $output $devs ports order]
    dict set ports $name $below
    if { $::kdm_tree_mixed } {
      dict set ::kdm_tree_mixed_buffers $name 1
    }
    set ::kdm_tree_mixed [expr { $outer || $::kdm_tree_mixed }]
    set found [concat $found $below]
  }
  return $found
}

# Moves whole branches (first step of kdm_port_skew_balance)
proc kdm_branch_balance { clock_name mean window pins touched_var } {
  upvar $touched_var touched
  set block [ord::get_db_block]
  set devs [dict create]
  foreach pin $pins {
    dict set devs [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] \
      [expr { [kdm_pin_arrival $pin] - $mean }]
  }
  set root [[$block findBTerm $clock_name] getNet]
  set ports [dict create]
  set order {}
  set ::kdm_tree_mixed 0
  set ::kdm_tree_mixed_buffers [dict create]
  kdm_tree_walk $root $devs ports order
  set done {}
  set moved 0
  # Nets that took a moved branch already: one each, so that no trunk net
  # gathers the extra loads (t10e2 hung two more leaf buffers on one trunk
  # net, whose slew then reached 0.63 ns).
  set sources {}
  foreach name $order {
    set buffer [$block findInst $name]
    # Not below a branch moved already
    set net [[$buffer findITerm A] getNet]
    set skip 0
    set driver [kdm_net_driver $net]
    while { $driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]] } {
      if { [lsearch -exact $done [[$driver getInst] getName]] >= 0 } {
        set skip 1
        break
      }
      set up [[[$driver getInst] findITerm A] getNet]
      if { $up eq "NULL" } {
        break
      }
      set driver [kdm_net_driver $up]
      if { $driver ne "" && ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
    }
    if { $skip } {
      continue
    }
    set below [dict get $ports $name]
    if { [llength $below] < 4 } {
      continue
    }
    # With ::kdm_skew_pure_branches set (the ECO), only branches that serve
    # port registers alone move: delaying a branch that also clocks other
    # registers or a partition shifts their paths too (on t11e's first try a
    # trunk branch of 4 port registers and hundreds of others). After the
    # tree the repair that follows takes those paths up, and leaf buffers
    # may move there.
    if { $::kdm_skew_pure_branches && [dict exists $::kdm_tree_mixed_buffers $name] } {
      continue
    }
    set low [tcl::mathfunc::min {*}$below]
    set high [tcl::mathfunc::max {*}$below]
    set sum 0.0
    foreach dev $below {
      set sum [expr { $sum + $dev }]
    }
    set average [expr { $sum / [llength $below] }]
    set early [expr { $high < -0.5 * $window && $average < -$window }]
    set late [expr { $low > 0.5 * $window && $average > $window }]
    if { !$early && !$late } {
      continue
    }
    lassign [kdm_inst_centre $buffer] x y
    set input [$buffer findITerm A]
    set source $net
    set shift 0.0
    if { $late } {
      # From the grandparent's net: the parent's delay and its wire are left
      # out, the wire from the grandparent's driver comes in.
      set parent [kdm_net_driver $net]
      if { $parent eq "" || ![string match BUF* [[[$parent getInst] getMaster] getName]] } {
        continue
      }
      set grand_net [[[$parent getInst] findITerm A] getNet]
      set grand [kdm_net_driver $grand_net]
      if { $grand eq "" || ![string match BUF* [[[$grand getInst] getMaster] getName]] } {
        continue
      }
      lassign [kdm_inst_centre [$grand getInst]] gx gy
      set distance [expr { (abs($gx - $x) + abs($gy - $y)) / double([$block getDbUnitsPerMicron]) }]
      set now [kdm_pin_arrival [get_pins $name/A]]
      set then [expr { [kdm_net_driver_arrival $grand_net] + $::kdm_skew_wire_ps_um * $distance }]
      set shift [expr { $then - $now }]
      if { $shift > -0.3 * $average } {
        continue
      }
      if { [lsearch -exact $sources [$grand_net getName]] >= 0 } {
        continue
      }
      lappend sources [$grand_net getName]
      set source $grand_net
    }
    set count [expr { max(0, min(4, round((-$average - $shift) / $::kdm_skew_buffer_ps))) }]
    if { $source eq $net && $count == 0 } {
      continue
    }
    dict set touched [$net getName] $net
    $input disconnect
    set last [kdm_delay_chain $source $count $x $y touched]
    $input connect $last
    dict set touched [$source getName] $source
    lappend done $name
    incr moved
    utl::info FLW 974 [format "port skew: branch %s (%d port registers, %.1f to %.1f ps, mean %.1f) %s, %d delay buffers" \
                         $name [llength $below] $low $high $average \
                         [expr { $late ? "driven from [$source getName], about [format %.0f $shift] ps" : "delayed" }] $count]
  }
  return $moved
}

proc kdm_port_skew_balance { clock_name window reach_um } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr { $reach_um * $dbu }]
  lassign [kdm_port_skew_report $clock_name before] mean worst pins
  set touched [dict create]
  if { $worst <= $window } {
    return $touched
  }

  set branches [kdm_branch_balance $clock_name $mean $window $pins touched]
  if { $branches > 0 } {
    kdm_skew_estimate
    lassign [kdm_port_skew_report $clock_name branches] mean worst pins
  }

  # Leaf nets of the clock: driven by a buffer and loading register clock pins.
  set leaves {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set driver ""
    set sinks 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } elseif { [[$iterm getMTerm] getSigType] eq "CLOCK" && ![[[$iterm getInst] getMaster] isBlock] } {
        incr sinks
      }
    }
    if { $driver eq "" || $sinks == 0 } {
      continue
    }
    set sta_driver [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == output"]
    if { [llength $sta_driver] != 1 } {
      continue
    }
    set clocks [get_property $sta_driver clocks]
    if { [lsearch -exact [lmap clock $clocks { get_full_name $clock }] $clock_name] < 0 } {
      continue
    }
    set leaf_name [[$driver getInst] getName]
    if { ![kdm_name_matches $leaf_name $::kdm_skew_leaf_patterns] } {
      continue
    }
    lassign [kdm_inst_centre [$driver getInst]] x y
    lappend leaves [list $net [kdm_pin_arrival $sta_driver] $x $y]
  }

  set moved 0
  set buffered 0
  foreach pin $pins {
    set arrival [kdm_pin_arrival $pin]
    if { abs($arrival - $mean) <= $window } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    set old_net [$iterm getNet]
    set old_driver_arrival [kdm_net_driver_arrival $old_net]
    if { $old_driver_arrival eq "" } {
      continue
    }
    # The register's own wire delay is assumed to stay as it is.
    set wire [expr { $arrival - $old_driver_arrival }]
    lassign [kdm_inst_centre $inst] x y
    set best ""
    set best_error [expr { abs($arrival - $mean) }]
    foreach leaf $leaves {
      lassign $leaf net driver_arrival leaf_x leaf_y
      if { abs($leaf_x - $x) + abs($leaf_y - $y) > $reach } {
        continue
      }
      set error [expr { abs($driver_arrival + $wire - $mean) }]
      if { $error < $best_error - 5 } {
        set best $net
        set best_error $error
      }
    }
    if { $best ne "" && $best_error <= 0.6 * $window } {
      $iterm disconnect
      $iterm connect $best
      dict set touched [$old_net getName] $old_net
      dict set touched [$best getName] $best
      incr moved
    } elseif { $arrival < $mean - $window } {
      set count [expr { min(3, max(1, round(($mean - $arrival) / $::kdm_skew_buffer_ps))) }]
      dict set touched [$old_net getName] $old_net
      $iterm disconnect
      $iterm connect [kdm_delay_chain $old_net $count $x [[$inst getBBox] yMin] touched]
      incr buffered $count
    }
  }
  utl::info FLW 973 "port skew: $moved clock pins moved to another leaf, $buffered buffered"
  kdm_skew_estimate
  kdm_port_skew_report $clock_name after
  return $touched
}

# The new nets have no parasitics until they are estimated again. The caller
# names the command in ::kdm_skew_estimate_cmd (the clock tree stage
# estimates from placement); the ECO, which works on extracted parasitics,
# names none.
proc kdm_skew_estimate {} {
  if { [info exists ::kdm_skew_estimate_cmd] && $::kdm_skew_estimate_cmd ne "" } {
    {*}$::kdm_skew_estimate_cmd
  }
}

set ::kdm_port_skew_count 0
if { ![info exists ::kdm_skew_pure_branches] } {
  set ::kdm_skew_pure_branches 0
}
# Leaf drivers (instance name patterns) to which a port register's clock pin
# may move; the caller narrows them to the port registers' own tree.
if { ![info exists ::kdm_skew_leaf_patterns] } {
  set ::kdm_skew_leaf_patterns {*}
}
# Test pins that the caller leaves without case analysis
if { ![info exists ::kdm_free_test_pins] } {
  set ::kdm_free_test_pins {scan_en}
}
# Delay of a wire in the strip at SS, ps per um, about
set ::kdm_skew_wire_ps_um 1.5
# Delay of one BUFx2 driving one clock pin at SS, about
set ::kdm_skew_buffer_ps 18
set ::kdm_skew_buffer_master BUFx2_ASAP7_75t_L
