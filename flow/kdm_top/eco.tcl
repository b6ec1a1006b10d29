# ECO on the routed top, run by flow/kdm_top/back.mk top-eco in a work area
# of its own. It reads 5_route.odb and the parasitics that the final report
# extracted from it, repairs slew, capacitance, setup and hold in rounds,
# routes the changed nets again and writes 6_1_fill.odb for ORFS's final
# report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
# The project's SDC as it stands, which may have changed since the route
# (the two-cycle class-size paths came after t10), with the tree built.
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef -corner slow $::env(KDM_ECO_SPEF)
read_spef -corner fast $::env(KDM_ECO_SPEF)

# The shift paths stay in the repair, as in the flow (cts_post.tcl).
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] .. scripts eco_rounds.tcl]
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
kdm_connect_spare_supplies

# ROUNDS
# As in the partition's ECO, up to three rounds while any slew or
# capacitance is over after extraction, or a port register lies more than
# 40 ps from the mean (the limit is 57 ps; signoff read t10's spread about
# 13% wider than this session). Each round first balances the port
# registers' clock (port_skew.tcl) within 30 ps, then repairs slew,
# capacitance, setup and hold; hold keeps the 10 ps margin of the clock tree
# stage.
proc kdm_top_port_skew { } {
  return [lindex [kdm_port_skew_report core_clk measured] 1]
}

define_process_corner -ext_model_index 0 X
set round 0
while { $round == 0 || (([kdm_eco_extract $round] > 0 || [kdm_top_port_skew] > 40) && $round < 3) } {
  incr round
  set before [kdm_eco_snapshot]
  remove_fillers
  global_route -start_incremental
  set touched [kdm_port_skew_balance core_clk 30 40]
  repair_design -slew_margin [expr { 10 * $round }] -cap_margin [expr { 10 * $round }] -verbose
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  check_placement -verbose
  kdm_eco_reroute $before $touched
}
kdm_top_port_skew

# The routed block of the last round is 6_0_eco.odb, written before its
# extraction. Fill and the final database come from eco_fill.tcl.
