# Slews of a global-routed top on the global route's estimate, at SS, for
# comparing route-stage settings before detailed routing (runs/excerpts).
#   KDM_GS_ODB=<5_1_grt.odb> KDM_GS_LIBS="<SS libs>" \
#     openroad -exit -no_init -threads 2 flow/scripts/grt_slews.tcl
# Prints (GS lines): worst setup slack; the data pins over 320, 256, 224 and
# 200 ps, leaving out the partitions' pins, which have no slew limit of their
# own; and the twelve clock leaves with the slowest sink pin.
set here [file dirname [file normalize [info script]]]
foreach lib $::env(KDM_GS_LIBS) {
  read_liberty $lib
}
read_db $::env(KDM_GS_ODB)
source [file join $here .. kdm_top layer_rc.tcl]
set ::clock_tree_built 1
source [file join $here .. .. constraints kdm_top.func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
source $::env(KDM_GS_RC)
estimate_parasitics -global_routing

puts "GS odb $::env(KDM_GS_ODB)"
puts "GS setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# Every pin over 150 ps, from the checker with a lowered limit
set_max_transition 150 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slews {}
set parsed 0
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+[-0-9.]+\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name slew] } {
    incr parsed
    if { ![string match g_part* $name] } {
      lappend slews $slew
    }
  }
}
if { $parsed == 0 } {
  utl::error FLW 9050 "no pin over 150 ps parsed from the slew report"
}
foreach limit {320 256 224 200} {
  set n 0
  foreach slew $slews {
    if { $slew > $limit } {
      incr n
    }
  }
  puts "GS data pins over $limit ps: $n"
}

set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
  if { ![string match clkbuf_leaf_* [$inst getName]] } {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set worst 0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] {
    set slew [get_property $pin slew_max_rise]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  lappend rows [list $worst [$inst getName] [expr { [llength [$net getITerms]] - 1 }]]
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 11] {
  lassign $row worst name sinks
  puts "GS clock leaf [format %.1f $worst] ps $name ($sinks pins)"
}
