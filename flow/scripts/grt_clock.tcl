# The core clock of a global-routed top on the global route's estimate, at
# SS, for comparing tree and route-stage settings before detailed routing
# (runs/excerpts/kdm_top_t14g_clock_branches.txt).
#   KDM_GC_ODB=<5_1_grt.odb> KDM_GC_LIBS="<SS libs>" KDM_GC_RC=<setRC.tcl> \
#     openroad -exit -no_init -threads 2 flow/scripts/grt_clock.tcl
# Prints (GC lines): worst setup and hold slack; the port skew (the port
# registers' largest distance from their mean clock arrival, as the tree
# stage reports it, port_skew.tcl); and the eight buffers of the register
# tree above the leaves (levels 1 to 4, the port-skew delay buffers and the
# tree's wire buffers) with the slowest input slew among their loads.
set here [file dirname [file normalize [info script]]]
foreach lib $::env(KDM_GC_LIBS) {
  read_liberty $lib
}
read_db $::env(KDM_GC_ODB)
source [file join $here .. kdm_top layer_rc.tcl]
set ::clock_tree_built 1
source [file join $here .. .. constraints kdm_top.func.sdc]
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set ::kdm_free_test_pins {scan_en test_mode}
source $::env(KDM_GC_RC)
estimate_parasitics -global_routing
source [file join $here .. kdm_top port_skew.tcl]

puts "GC odb $::env(KDM_GC_ODB)"
puts "GC setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
lassign [kdm_port_skew_report core_clk estimate] mean worst pins
puts "GC port skew [format %.1f $worst] ps over [llength $pins] port registers"

set rows {}
set buffers [get_cells -quiet {clkbuf_1_* clkbuf_2_* clkbuf_3_* clkbuf_4_* port_skew_buf_* wire*}]
foreach cell $buffers {
  set output [get_pins -of_objects $cell -filter "direction==output"]
  if { [llength $output] != 1 } {
    continue
  }
  set net [get_nets -of_objects $output]
  # Only buffers that drive a clock net
  if { [llength [get_pins -quiet -of_objects $net -filter "is_clock==1"]] == 0 && \
       ![string match clk* [get_full_name $net]] } {
    continue
  }
  set worst_load 0.0
  set loads 0
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    incr loads
    set slew [get_property $pin slew_max_rise]
    if { [string is double -strict $slew] && $slew > $worst_load } {
      set worst_load $slew
    }
  }
  lappend rows [list $worst_load [get_full_name $cell] $loads]
}
if { [llength $rows] == 0 } {
  utl::error FLW 9051 "no clock buffer of the register tree found"
}
foreach row [lrange [lsort -real -decreasing -index 0 $rows] 0 7] {
  lassign $row slew name loads
  puts "GC branch [format %.1f $slew] ps at a load of $name ($loads loads)"
}
