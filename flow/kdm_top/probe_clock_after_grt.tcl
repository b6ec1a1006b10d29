# SIGNAL ROUTE AFTER A CLOCK ROUTE (probe)
# Loads the clock nets' detailed route of probe_clock_preroute.tcl
# (clk_pre_dr.odb, linked into the probe's results folder) in a fresh
# session and runs the flow's global route of every net, without
# set_nets_to_route; prints the trunk nets' guides and wires before and
# after it, the nets with wires and guides, the port skew on that route and
# the worst slacks (lines PROBE and FLW-0972). Run through ORFS's run target
# in a work area of its own with RUN_SCRIPT set to this file
# (runs/top_frozen_outline.rst, t27).
source $::env(SCRIPTS_DIR)/load.tcl
load_design clk_pre_dr.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set block [ord::get_db_block]
proc guides_of { name } {
  set net [[ord::get_db_block] findNet $name]
  set len 0.0
  foreach g [$net getGuides] { set b [$g getBox]; set len [expr {$len + max([$b dx],[$b dy])/1000.0}] }
  set w [$net getWire]
  set wl [expr { $w eq "NULL" ? "none" : "yes" }]
  return [format "%s %d guides %.1f wire %s" $name [llength [$net getGuides]] $len $wl]
}
set trunk {clknet_1_0_0_core_clk_regs clknet_1_0_1_core_clk_regs clknet_1_1_0_core_clk_regs}
set nw 0; set nclk 0; set nclkw 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr nw }
  if {[$net getSigType] eq "CLOCK"} { incr nclk; if {[$net getWire] ne "NULL"} { incr nclkw } }
}
puts "PROBE before: nets with wires $nw clock nets $nclk with wires $nclkw"
foreach n $trunk { puts "PROBE before [guides_of $n]" }
global_route -congestion_iterations 10 -congestion_report_iter_step 5 -verbose
foreach n $trunk { puts "PROBE after full route [guides_of $n]" }
set nw 0; set ng 0; set nclkw 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr nw }
  if {[llength [$net getGuides]] > 0} { incr ng }
  if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { incr nclkw }
}
puts "PROBE after: nets with wires $nw nets with guides $ng clock with wires $nclkw"
write_db $::env(RESULTS_DIR)/clk_after_grt.odb
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set ::kdm_free_test_pins {scan_en test_mode}
estimate_parasitics -global_routing
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
kdm_port_skew_report core_clk "clock pre-routed then full grt"
puts "PROBE setup [sta::worst_slack_cmd max] hold [sta::worst_slack_cmd min]"
