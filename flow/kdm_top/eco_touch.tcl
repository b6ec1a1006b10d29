# Second stage of the top's ECO, on the block that the first stage routed
# again (its 5_route.odb with the parasitics of its final report). That
# route detoured wires and clock leaves differently from t10, on which the
# first stage had repaired, so the port registers are balanced again and
# slew, capacitance, setup and hold repaired again, and only the changed
# cells' nets and their neighbours are routed again, from an incremental
# global route. The first stage also left two gaps that this one closes:
# it did not apply the flow's list of cells not to use, so repair_design
# placed HB1xp67 wire buffers, and test_mode's case analysis kept
# repair_design off the nets behind it (the inverted test_mode reaches the
# strip's reset gating through one INVx1, 1.78 ns of slew at SS).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# PARASITICS
read_spef -corner slow $::env(KDM_ECO_SPEF)
read_spef -corner fast $::env(KDM_ECO_SPEF)

# Both test pins free, so that their nets are buffered and the shift paths
# repaired
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

source [file join [file dirname [file normalize [info script]]] .. scripts eco_rounds.tcl]
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
set ::kdm_free_test_pins {scan_en test_mode}

# ROUND
set before [kdm_eco_snapshot]
remove_fillers
global_route -start_incremental
set touched [kdm_port_skew_balance core_clk 30 40]
repair_design -slew_margin 20 -cap_margin 20 -verbose
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
kdm_eco_reroute $before $touched

define_process_corner -ext_model_index 0 X
kdm_eco_extract 1
kdm_port_skew_report core_clk measured
