# CLOCK LEAF SPLIT
# Sourced by grt_repair.tcl on the first global route's parasitics, before
# the repair. The leaf nets of the register tree run along the strip, and on
# t11w two register clock pins of one leaf (clkbuf_leaf_30, 19 pins over
# some 80 um) read 75.8 ps at TT against the 60 ps limit, after the router
# took the leaf's west end up to M7 over a partition and back; the next
# leaves read 60.0, 53.6, 51.2, 50.9 and 50.2 ps. On t11r's second global
# route those six leaves were among the twelve whose farthest pin read over
# 55 ps at SS, the highest 88.1 ps (leaf_30).
#
# Each leaf whose slowest sink pin reads over KDM_GRT_CLOCK_SLEW ps on the
# estimate is split in two: its sinks are halved by position along the
# strip, a twin of the leaf buffer (same master) is placed at the centroid of
# the half that lies farther from the buffer and drives that half from the
# leaf's own input net, and the leaf buffer moves to the centroid of the
# other half. Both halves keep the leaf's depth in the tree, so the pins'
# clock arrival moves by the difference of two shorter wires only; the port
# registers' balance is measured again by the ECO on the routed top.
# KDM_GRT_CLOCK_SLEW = 0 splits nothing.

proc kdm_split_centroid { iterms } {
  set sx 0
  set sy 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    if { !$ok } {
      lassign [[$iterm getInst] getLocation] x y
    }
    set sx [expr { $sx + $x }]
    set sy [expr { $sy + $y }]
  }
  set n [llength $iterms]
  return [list [expr { round($sx / double($n)) }] [expr { round($sy / double($n)) }]]
}

# Lower-left corner for a cell of the given master centred on (x, y), on the
# row grid; detailed_placement legalizes it afterwards.
proc kdm_split_place { inst x y } {
  set master [$inst getMaster]
  set lx [expr { $x - [$master getWidth] / 2 }]
  set ly [expr { $y - [$master getHeight] / 2 }]
  $inst setLocation $lx $ly
  $inst setPlacementStatus PLACED
}

proc kdm_clock_leaf_split { limit } {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_leaf_* [$inst getName]] } {
      continue
    }
    set out [$inst findITerm Y]
    set net [$out getNet]
    if { $net eq "NULL" } {
      continue
    }
    set worst 0
    foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==input"] {
      set slew [get_property $pin slew_max_rise]
      if { $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $limit } {
      lappend leaves [list $inst $worst]
    }
  }

  set count 0
  foreach entry $leaves {
    lassign $entry inst worst
    set out [$inst findITerm Y]
    set net [$out getNet]
    set in_net [[$inst findITerm A] getNet]
    # A leaf behind one of the tree stage's port-skew delay buffers (BUFx2,
    # port_skew.tcl) is left whole: its twin would hang a second BUFx12 on
    # that buffer's output, and on t14c and t14f the port registers behind
    # port_skew_buf_3 then came 136 and 186 ps after the mean.
    set source ""
    foreach iterm [$in_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set source [[$iterm getInst] getName]
      }
    }
    if { ![string match clkbuf_* $source] } {
      utl::info FLW 982 "clock leaf split: [$inst getName] ([format %.1f $worst] ps) left whole, driven by $source"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] && [$iterm getInst] ne $inst } {
        lappend sinks $iterm
      }
    }
    if { [llength $sinks] < 4 } {
      continue
    }
    # Halve by position along the strip (x), then by y within equal x
    set keyed {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] ok x y
      if { !$ok } {
        lassign [[$iterm getInst] getLocation] x y
      }
      lappend keyed [list $x $y $iterm]
    }
    set keyed [lsort -integer -index 0 $keyed]
    set half [expr { [llength $keyed] / 2 }]
    set west {}
    set east {}
    foreach item [lrange $keyed 0 [expr { $half - 1 }]] {
      lappend west [lindex $item 2]
    }
    foreach item [lrange $keyed $half end] {
      lappend east [lindex $item 2]
    }
    lassign [$out getAvgXY] ok bx by
    lassign [kdm_split_centroid $west] wx wy
    lassign [kdm_split_centroid $east] ex ey
    # The twin takes the half farther from the leaf buffer
    if { abs($wx - $bx) + abs($wy - $by) > abs($ex - $bx) + abs($ey - $by) } {
      set moved $west
      set kept_xy [list $ex $ey]
      set moved_xy [list $wx $wy]
    } else {
      set moved $east
      set kept_xy [list $wx $wy]
      set moved_xy [list $ex $ey]
    }

    set name [$inst getName]
    regsub {^clkbuf_leaf_} $name clkbuf_leaf_split_ twin_name
    set twin [odb::dbInst_create $block [$inst getMaster] $twin_name]
    set twin_net [odb::dbNet_create $block "[$net getName]_split"]
    $twin_net setSigType CLOCK
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" } {
      $twin_net setNonDefaultRule $rule
    }
    [$twin findITerm A] connect $in_net
    [$twin findITerm Y] connect $twin_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $twin_net
    }
    kdm_split_place $twin {*}$moved_xy
    kdm_split_place $inst {*}$kept_xy
    utl::info FLW 980 "clock leaf split: $name ([format %.1f $worst] ps) keeps\
      [expr { [llength $sinks] - [llength $moved] }] pins, $twin_name takes [llength $moved]"
    incr count
  }
  utl::info FLW 981 "clock leaf split: $count leaves over $limit ps split"
  return $count
}
