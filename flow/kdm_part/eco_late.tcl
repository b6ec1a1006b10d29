# ECO on the routed partition, rounds 2 and 3, run by flow/kdm_part_back.mk
# part-eco after round 1 (eco.tcl). It reads round 1's routed block and
# extraction. While any pin is over its slew or capacitance limit, up to
# round 3, a round repairs them and hold, legalizes and routes every
# signal net again. The last routed
# block is 6_0_eco.odb, written before its extraction; fill and the final
# database come from eco_fill.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_round1.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/eco_round1.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_round1.spef

# The shift paths stay in the repair, as in the flow (cts_post.tcl).
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] .. scripts eco_rounds.tcl]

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
    foreach cell [get_lib_cells -quiet */${kind}x*_ASAP7_75t_${vt}] {
      set name [get_name $cell]
      if { [regexp "^${kind}x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> bigger]
           && $bigger > $size && ![dict exists $sizes $bigger] } {
        dict set sizes $bigger $name
      }
    }
    set target [expr { 0.8 * [dict get $violators $pin_name] }]
    set fixed 0
    foreach bigger [lsort -integer [dict keys $sizes]] {
      replace_cell $inst [dict get $sizes $bigger]
      set worst 0
      foreach net_pin [get_pins -of_objects $net] {
        set slew [get_property $net_pin slew_max]
        if { ![string is double -strict $slew] } {
          utl::error FLW 991 "eco: no slew for [get_full_name $net_pin]: $slew"
        }
        set worst [expr { max($worst, $slew) }]
      }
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

# ROUNDS
define_process_corner -ext_model_index 0 X
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
utl::info FLW 983 "eco: after round 1, $slews slew and $caps capacitance violations"
set round 1
set left [expr { $slews + $caps }]
if { $left == 0 } {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
}
while { $left > 0 && $round < 3 } {
  incr round
  set before [kdm_eco_snapshot]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20 -verbose
  kdm_size_slew_drivers
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  check_placement -verbose
  # Every signal net is routed again, as in round 1. Routing again only
  # the changed cells' nets and those within 2 um (p10's round 2: 6,954
  # nets, two retries on DRT-1231) left 7,616 violations that the router
  # did not work on from its 4th iteration to its 64th (shorts and
  # end-of-line spacing on M2 across the whole partition).
  kdm_eco_reroute $before {} 1
  set left [kdm_eco_extract $round]
}
