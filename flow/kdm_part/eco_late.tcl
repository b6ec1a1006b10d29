# ECO on the routed partition, rounds 2 and 3, run by flow/kdm_part_back.mk
# part-eco after round 1 (eco.tcl). It reads round 1's routed block and
# extraction. While any pin is over its slew or capacitance limit, setup
# slack is below zero or the cells fill more than 54% of the core, up to
# round 3, a round repairs them as round 1 does (kdm_round_repairs,
# eco_sizing.tcl), legalizes and routes every signal net again. The last
# routed block is 6_0_eco.odb, written before its extraction; fill and the
# final database come from eco_fill.tcl.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_round1.odb 5_route.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(RESULTS_DIR)/eco_round1.spef
read_spef -corner fast $::env(RESULTS_DIR)/eco_round1.spef

# The shift paths stay in the repair, as in the flow (cts_post.tcl).
unset_case_analysis [get_ports scan_en]

source [file join [file dirname [file normalize [info script]]] .. scripts eco_rounds.tcl]
source [file join [file dirname [file normalize [info script]]] eco_sizing.tcl]

# ROUNDS
define_process_corner -ext_model_index 0 X
set round 1
set left [kdm_round_left [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }] 1]
if { !$left } {
  orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
}
while { $left && $round < 3 } {
  incr round
  set before [kdm_eco_snapshot]
  global_route -start_incremental
  kdm_round_repairs
  detailed_placement
  check_placement -verbose
  # Every signal net is routed again, as in round 1. Routing again only
  # the changed cells' nets and those within 2 um (p10's round 2: 6,954
  # nets, two retries on DRT-1231) left 7,616 violations that the router
  # did not work on from its 4th iteration to its 64th (shorts and
  # end-of-line spacing on M2 across the whole partition).
  kdm_eco_reroute $before {} 1
  set left [kdm_round_left [kdm_eco_extract $round] $round]
}
if { $left } {
  utl::warn FLW 938 "eco: round $round leaves violations, negative setup slack or utilization over the bound (FLW-0937)"
}
