# Second ECO stage of the top, on the block that the first stage routed
# again (its 5_route.odb and the final report's parasitics), for what that
# route left: the same port-register balance and repairs, with only the
# changed cells' nets and their neighbours routed again from an incremental
# global route. Up to two rounds while a slew, capacitance or port register
# is over after extraction. It writes 6_0_eco.odb for the mend and fill.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
read_spef -corner slow $::env(KDM_ECO_SPEF)
read_spef -corner fast $::env(KDM_ECO_SPEF)
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] .. scripts eco_rounds.tcl]
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]

proc kdm_top_port_skew { } {
  return [lindex [kdm_port_skew_report core_clk measured] 1]
}

# ROUNDS
define_process_corner -ext_model_index 0 X
set round 0
while { $round == 0 || (([kdm_eco_extract $round] > 0 || [kdm_top_port_skew] > 40) && $round < 2) } {
  incr round
  set before [kdm_eco_snapshot]
  remove_fillers
  global_route -start_incremental
  set touched [kdm_port_skew_balance core_clk 30 40]
  repair_design -slew_margin 10 -cap_margin 10 -verbose
  repair_timing -setup -verbose
  repair_timing -hold -hold_margin 10 -verbose
  detailed_placement
  check_placement -verbose
  kdm_eco_reroute $before $touched
}
