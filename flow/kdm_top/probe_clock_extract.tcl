# PORT SKEW ON THE CLOCK'S OWN EXTRACTED ROUTE (probe)
# Loads the clock-route stage's block (4_cts.odb of the back-end work area,
# linked into the probe's results folder), whose clock nets alone are
# routed in detail, extracts it with the platform's rules (the clock nets
# are the only nets with wires, so the signal nets' coupling is absent),
# and prints the port registers' spread about their mean (FLW-0972; the
# latest arrival over the slow and fast corners loaded). Run through ORFS's
# run target in a work area of its own with RUN_SCRIPT set to this file
# (runs/top_frozen_outline.rst, t29).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set ::kdm_free_test_pins {scan_en test_mode}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/clock_only.spef
read_spef $::env(RESULTS_DIR)/clock_only.spef
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
kdm_port_skew_report core_clk "clock route extracted"
