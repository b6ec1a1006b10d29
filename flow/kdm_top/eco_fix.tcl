# Routed fix of the top's last slew misses, run by flow/kdm_top/back.mk
# after eco.tcl and before the threshold-voltage ECO, in the ECO's work
# area. It reads the plan of eco_fix_find.tcl (KDM_FIX_PLAN) and edits
# 6_0_eco.odb:
#   split   a copy of a clock leaf's driver, fed from the leaf net and
#           placed at the centre of the slow sinks, takes them over
#   repeat  a buffer half-way between a driver and its slow sinks takes
#           them over
# Only the new cells are placed (every other cell is locked while the
# detailed placer runs). The nets whose pins changed get new guides from an
# incremental global route, and every signal net is routed again in detail
# on its guides, while the clock nets other than the changed leaves keep
# their wires (see ROUTE). The block
# is written (6_0_eco.odb) and extracted (eco_roundfix.spef), and the
# threshold-voltage ECO that follows times it on that extraction.
#
# The first form of this stage (t16) fed each new leaf buffer from the
# leaf's parent net and routed again the nets of every cell within 0.3 um
# of a new one. The parent nets are branch nets of the tree over 190 um
# of the strip, and among the neighbours' nets were scan-enable nets of
# many flops; the detailed router then stopped twice on scan-enable pins
# without access (DRT-1231), routed 522 nets again in all, and ended with
# 1,093 violations (571 shorts) in the crowded rows along the south edge,
# unchanged over its last 57 iterations. So no branch net is touched here:
# the new leaf buffer hangs on the leaf net itself, which puts one buffer
# delay (some 15 ps) on the slow sinks' clock, within the port skew that
# they have (the 14 sinks of clkbuf_leaf_181 lie within 3 ps of the mean
# port register arrival at TT in t14bw's whole signoff run).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 5_route.sdc

set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]

set here [file dirname [file normalize [info script]]]
source [file join $here .. scripts eco_rounds.tcl]
source [file join $here grt_pre.tcl]

set block [ord::get_db_block]

proc kdm_fix_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 950 "eco fix: no instance $name"
  }
  return $inst
}

# The instance's pin that a sink name of the plan gives (instance/pin)
proc kdm_fix_iterm { name } {
  set slash [string last / $name]
  set inst [kdm_fix_inst [string range $name 0 [expr { $slash - 1 }]]]
  set iterm [$inst findITerm [string range $name [expr { $slash + 1 }] end]]
  if { $iterm eq "NULL" } {
    utl::error FLW 951 "eco fix: no pin $name"
  }
  return $iterm
}

proc kdm_fix_centre { insts } {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set n [llength $insts]
  return [list [expr { $x / $n }] [expr { $y / $n }]]
}

# The centre of some pins: a partition's pin lies on its south edge, far
# from the partition's centre.
proc kdm_fix_pin_centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr { $x + ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { $y + ([$box yMin] + [$box yMax]) / 2 }]
  }
  set n [llength $iterms]
  return [list [expr { $x / $n }] [expr { $y / $n }]]
}

# A new cell of the given master, its input on input_net, its output on a
# new net that takes over the given sink pins of from_net. The cell is put
# with its centre at (x, y) and legalised later.
proc kdm_fix_add { master name input_net from_net sinks x y net_name sig_type } {
  set block [ord::get_db_block]
  if { [$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL" } {
    utl::error FLW 952 "eco fix: $name or $net_name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  set x [expr { $x - [$master getWidth] / 2 }]
  set y [expr { $y - [$master getHeight] / 2 }]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  $net setSigType $sig_type
  set in ""
  set out ""
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ne "SIGNAL" } {
      continue
    }
    if { [$mterm getIoType] eq "INPUT" } {
      set in [$mterm getName]
    } elseif { [$mterm getIoType] eq "OUTPUT" } {
      set out [$mterm getName]
    }
  }
  [$inst findITerm $in] connect $input_net
  [$inst findITerm $out] connect $net
  foreach iterm $sinks {
    if { [[$iterm getNet] getName] ne [$from_net getName] } {
      utl::error FLW 953 "eco fix: [[$iterm getInst] getName] is not on [$from_net getName]"
    }
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# PLAN
set plan {}
set handle [open $::env(KDM_FIX_PLAN)]
while { [gets $handle line] >= 0 } {
  if { [string trim $line] ne "" } {
    lappend plan [split $line "\t"]
  }
}
close $handle
if { [llength $plan] == 0 } {
  utl::error FLW 954 "eco fix: the plan $::env(KDM_FIX_PLAN) is empty"
}

global_route -start_incremental
set touched [dict create]
set added {}
foreach edit $plan {
  set kind [lindex $edit 0]
  if { $kind eq "split" } {
    set driver [kdm_fix_inst [lindex $edit 1]]
    set leaf_net [[$driver findITerm Y] getNet]
    set sinks {}
    set sink_insts {}
    foreach name [lrange $edit 2 end] {
      set inst [kdm_fix_inst $name]
      set pins {}
      foreach iterm [$inst getITerms] {
        if { [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq [$leaf_net getName] } {
          lappend pins $iterm
        }
      }
      if { [llength $pins] != 1 } {
        utl::error FLW 955 "eco fix: $name has [llength $pins] pins on [$leaf_net getName]"
      }
      lappend sinks [lindex $pins 0]
      lappend sink_insts $inst
    }
    lassign [kdm_fix_centre $sink_insts] x y
    set inst [kdm_fix_add [$driver getMaster] [$driver getName]_eco $leaf_net $leaf_net $sinks $x $y \
                [$leaf_net getName]_eco CLOCK]
    # The leaf net keeps its other sinks and gains the new cell's input;
    # its wire reached the sinks that left, so it is routed again, as is the
    # new cell's output net.
    dict set touched [$leaf_net getName] $leaf_net
    dict set touched [$leaf_net getName]_eco [[$inst findITerm Y] getNet]
    utl::info FLW 956 "eco fix: [$inst getName] takes [llength $sinks] sinks of [$leaf_net getName]"
  } elseif { $kind eq "repeat" } {
    set driver_pin [kdm_fix_iterm [lindex $edit 1]]
    set net [$driver_pin getNet]
    set sinks [lmap name [lrange $edit 2 end] { kdm_fix_iterm $name }]
    lassign [kdm_fix_pin_centre $sinks] x1 y1
    lassign [kdm_fix_pin_centre [list $driver_pin]] x0 y0
    # A BUFx6f of the driver's flavour (L where the driver has none)
    set flavour L
    regexp {_ASAP7_75t_(SL|L|R)$} [[[$driver_pin getInst] getMaster] getName] -> flavour
    set master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_$flavour]
    if { $master eq "NULL" } {
      utl::error FLW 957 "eco fix: no master BUFx6f_ASAP7_75t_$flavour"
    }
    set inst [kdm_fix_add $master "eco_repeat_[llength $added]" $net $net $sinks \
                [expr { ($x0 + $x1) / 2 }] [expr { ($y0 + $y1) / 2 }] \
                "eco_repeat_[llength $added]_net" SIGNAL]
    dict set touched [$net getName] $net
    dict set touched [[[$inst findITerm Y] getNet] getName] [[$inst findITerm Y] getNet]
    utl::info FLW 956 "eco fix: [$inst getName] takes [llength $sinks] sinks of [$net getName]"
  } else {
    utl::error FLW 958 "eco fix: unknown edit $kind"
  }
  lappend added $inst
}

# PLACEMENT
# Every other cell is locked, so that the detailed placer moves only the
# new ones (into the gaps that the removed fill left).
set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  utl::info FLW 959 [format "eco fix: %s (%s) at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
                       [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# ROUTE
# The touched nets lose their wires and get new guides. If the router stops
# on a pin without access (DRT-1231), the pin's own net (unless a clock
# net) and the nets of at most KDM_FIX_RETRY_PINS pins (8 by default) on
# the cells within 2 um of the pin lose their wires and the router runs
# again, at most five times; other large nets keep theirs. In t17, the
# first try of this stage, the router stopped on
# u_gather.out_data[57]/SE, 80 um from the nearest new cell, and again
# after its small neighbours' nets were routed again, since its own
# scan-enable net kept its wires.
set retry_pins [expr { [info exists ::env(KDM_FIX_RETRY_PINS)] ? $::env(KDM_FIX_RETRY_PINS) : 8 }]
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# Every other signal net then loses its wires too and is routed again on
# its guides, while the clock nets keep theirs (KDM_FIX_ALL_SIGNALS=1, the
# default). Routing only the changed nets did not converge in the strip:
# t18 stopped twice on scan-enable pins without access, 80 um and more
# from any new cell, routed 361 nets again for them, and its violations
# fell from 1,324 to 334 and stayed there for 12 iterations. The guides of
# the first route are kept, so the nets take the routes that they had, and
# the tree keeps its wires and latencies.
set all_signals [expr { [info exists ::env(KDM_FIX_ALL_SIGNALS)] ? $::env(KDM_FIX_ALL_SIGNALS) : 1 }]
if { $all_signals } {
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getSigType] eq "CLOCK" } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      dict set touched [$net getName] $net
    }
  }
}
utl::info FLW 982 "eco: [llength $added] cells added, [dict size $touched] nets to route again"

set report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
set capture $::env(LOG_DIR)/detailed_route_try.log
for { set try 1 } { 1 } { incr try } {
  file delete $capture
  set route [list detailed_route -output_drc $report -droute_end_iter 64 -verbose 1]
  if { ![catch { tee -file $capture $route } message] } {
    break
  }
  if { $try > 5 || $message ne "DRT-1231" || ![file readable $capture] } {
    error $message
  }
  set handle [open $capture]
  set text [read $handle]
  close $handle
  set freed 0
  set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
  foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
    set name [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      set inst [$block findInst [string map [list "\\" ""] $name]]
    }
    if { $inst eq "NULL" } {
      continue
    }
    # The pin's own net loses its wires whatever its size (as in the ECO
    # rounds: the router's access to a pin of an untouched net can fail on
    # a routed block), unless it is a clock net.
    set own_iterm [$inst findITerm [string range $pin [expr { [string last / $pin] + 1 }] end]]
    if { $own_iterm ne "NULL" && [$own_iterm getNet] ne "NULL" } {
      set own_net [$own_iterm getNet]
      if { [$own_net getSigType] ne "CLOCK" && [$own_net getWire] ne "NULL" } {
        odb::dbWire_destroy [$own_net getWire]
        utl::info FLW 988 "eco fix: [$own_net getName] ([expr { [$own_net getITermCount] + [$own_net getBTermCount] }] pins) of $pin routed again"
        incr freed
      }
    }
    set box [$inst getBBox]
    foreach near [$block getInsts] {
      set near_box [$near getBBox]
      if { [$near_box xMax] < [$box xMin] - $reach || [$near_box xMin] > [$box xMax] + $reach ||
           [$near_box yMax] < [$box yMin] - $reach || [$near_box yMin] > [$box yMax] + $reach ||
           [[$near getMaster] isBlock] } {
        continue
      }
      foreach iterm [$near getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL" ||
             [$net getITermCount] + [$net getBTermCount] > $retry_pins } {
          continue
        }
        odb::dbWire_destroy [$net getWire]
        incr freed
      }
    }
  }
  if { $freed == 0 } {
    error "$message: no net of at most $retry_pins pins with wires at or near the instances of the message"
  }
  utl::warn FLW 985 "eco: detailed route try $try stopped on a pin without access; $freed nets routed again"
}

# The router's count of violations left, from its report
set handle [open $report]
set violations [regexp -all {violation type:} [read $handle]]
close $handle
utl::info FLW 986 "eco fix: $violations routing violations left"
if { $violations > 0 } {
  utl::error FLW 987 "eco fix: the detailed route left $violations violations (see $report)"
}

# EXTRACTION, and the slews left at the flow's corners
kdm_eco_extract fix
