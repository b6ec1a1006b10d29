# Finds the slew misses that the threshold-voltage ECO cannot mend on the
# routed top, and writes the plan of the routed fix (eco_fix.tcl), run by
# flow/kdm_top/back.mk in a session of its own, one corner a session:
#   TT: register clock pins over the clock pin slew limit (60 ps at TT in
#       signoff's clock checks) less KDM_FIX_CLOCK_MARGIN ps (4 by default:
#       clkbuf_leaf_158's slowest pin read 57.5 ps in t14bw's signoff run
#       and 59.99 ps in t19's, after the fix had routed every signal net
#       again, so a margin of 1 ps left it alone; with 4 ps, t14b's route
#       gives leaves 181, 44 and 158)
#   SS: any other input pin of a standard cell or a partition over the
#       Liberty's 320 ps less KDM_FIX_DATA_MARGIN ps (slews are largest at SS)
#
# Plan lines (tab-separated), read by eco_fix.tcl:
#   split    <leaf driver> <sink instance>...
#       the sinks of one clock net whose slew is over 75% of the limit get a
#       copy of the net's driver of their own, at their centre, fed from the
#       leaf net
#   repeat   <driver pin> <sink pin>...
#       the sinks over the limit get a buffer of their own, half-way between
#       the driver and their centre
#
# On t14bw both kinds were long wires on M2 and M3 in the crowded rows
# along the south edge: clkbuf_leaf_181 drives 27 registers over 16 um of
# the edge with 65 um of M2 wire (69.6 ps at TT at its far end), and a scan
# link from a BUFx16f to u_selector.class_size[1][110]/SI, 38 um apart,
# was routed over 209 um (0.3395 ns at SS). Their drivers are already as
# fast as a flavour swap can make them.
#
# Inputs (environment): KDM_FIX_CORNER (TT or SS), KDM_FIX_ODB, KDM_FIX_SPEF,
# KDM_FIX_SDC, KDM_FIX_LIBS, KDM_FIX_PLAN (written).

set corner $::env(KDM_FIX_CORNER)
foreach lib $::env(KDM_FIX_LIBS) {
  read_liberty $lib
}
read_db $::env(KDM_FIX_ODB)
read_spef $::env(KDM_FIX_SPEF)
set ::clock_tree_built 1
source $::env(KDM_FIX_SDC)
set_propagated_clock [all_clocks]
# Both modes' nets: scan links are timed with the test pins free.
unset_case_analysis [get_ports {scan_en test_mode}]

set block [ord::get_db_block]
set clock_limit 60.0
set data_limit 320.0
set clock_margin [expr { [info exists ::env(KDM_FIX_CLOCK_MARGIN)] ? $::env(KDM_FIX_CLOCK_MARGIN) : 4.0 }]
set data_margin [expr { [info exists ::env(KDM_FIX_DATA_MARGIN)] ? $::env(KDM_FIX_DATA_MARGIN) : 10.0 }]

proc kdm_fix_slew { pin } {
  set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
  if { ![string is double -strict $slew] } {
    utl::error FLW 960 "eco fix: no slew at [get_full_name $pin]"
  }
  return $slew
}

# Pins of a net, from the timing graph, so that no escaped name is parsed:
# the driver and the input pins as lists of {pin instance-name}
proc kdm_fix_net_pins { net } {
  set driver {}
  set loads {}
  foreach pin [get_pins -of_objects $net] {
    set iterm [sta::sta_to_db_pin $pin]
    set entry [list $pin [[$iterm getInst] getName]]
    if { [get_property $pin direction] eq "output" } {
      lappend driver $entry
    } else {
      lappend loads $entry
    }
  }
  return [list $driver $loads]
}

set plan {}
if { $corner eq "TT" } {
  # Clock nets that drive a register clock pin over the limit
  set nets [dict create]
  set checked 0
  foreach pin [all_registers -clock_pins] {
    # The partitions' clock pins have the limits of their own views.
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    incr checked
    if { [kdm_fix_slew $pin] > $clock_limit - $clock_margin } {
      set net [get_nets -of_objects $pin]
      dict set nets [get_full_name $net] $net
    }
  }
  if { $checked == 0 } {
    utl::error FLW 961 "eco fix: no register clock pins"
  }
  dict for {name net} $nets {
    lassign [kdm_fix_net_pins $net] driver loads
    set sinks {}
    foreach load $loads {
      lassign $load pin inst
      if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
        continue
      }
      if { [kdm_fix_slew $pin] > 0.75 * $clock_limit } {
        lappend sinks $inst
      }
    }
    if { [llength $driver] != 1 || [llength $sinks] == 0 || [llength $sinks] == [llength $loads] } {
      utl::error FLW 962 "eco fix: clock net $name over the limit cannot be split ([llength $loads] sinks, [llength $sinks] slow)"
    }
    set driver [lindex $driver 0 1]
    utl::info FLW 963 "eco fix: split $name of $driver, [llength $sinks] of [llength $loads] sinks"
    lappend plan [join [concat split [list $driver] $sinks] "\t"]
  }
} elseif { $corner eq "SS" } {
  set drivers [dict create]
  set checked 0
  foreach pin [get_pins -hierarchical *] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    # The partitions' views limit their data inputs to the standard cells'
    # 320 ps (flow/scripts/views.tcl), so their pins are held to the same
    # limit here; the memories' pins have the limits of their own views.
    set master [[$iterm getInst] getMaster]
    if { [$master isBlock] && [$master getName] ne "kdm_part" } {
      continue
    }
    set db_net [$iterm getNet]
    if { [$db_net getSigType] eq "CLOCK" || [$db_net isSpecial] } {
      continue
    }
    incr checked
    if { [kdm_fix_slew $pin] > $data_limit - $data_margin } {
      lassign [kdm_fix_net_pins [get_nets -of_objects $pin]] driver loads
      if { [llength $driver] != 1 } {
        utl::error FLW 964 "eco fix: [get_full_name $pin] over the slew limit has no single driver"
      }
      set key [lindex $driver 0 1]/[get_property [lindex $driver 0 0] lib_pin_name]
      dict lappend drivers $key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if { $checked == 0 } {
    utl::error FLW 965 "eco fix: no input pins checked"
  }
  dict for {driver sinks} $drivers {
    utl::info FLW 966 "eco fix: repeat from $driver to [llength $sinks] sinks"
    lappend plan [join [concat repeat [list $driver] $sinks] "\t"]
  }
} else {
  utl::error FLW 967 "eco fix: corner $corner is neither TT nor SS"
}

set handle [open $::env(KDM_FIX_PLAN) w]
foreach line $plan {
  puts $handle $line
}
close $handle
utl::info FLW 968 "eco fix: [llength $plan] edits planned at $corner"
