# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC reads from the tree once clock_tree_built is set. ORFS unsets SDC_FILE
# by now.
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)

# The flow leaves scan_en free from here on, so that hold repair also covers
# the shift paths between neighbouring flops and across the partitions.
# Sign-off holds it in each mode. test_mode is left free as well: held at 0,
# it kept repair_design off the nets behind it, and the inverted test_mode
# that gates the strip's resets reached a slew of 1.78 ns on t10e1.
unset_case_analysis [get_ports {scan_en test_mode}]
set ::kdm_free_test_pins {scan_en test_mode}
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# PORT REGISTERS
# The tree builder balances all sinks of core_clk together, and on t10 the
# registers on port paths spread 80.7 ps from their mean at SS in sign-off.
# The plan holds them within 30 ps and the sign-off command within 57 ps.
# They are balanced here, on the placement estimates from which the first
# route starts, to 25 ps (port_skew.tcl); the routed top's ECO (eco.tcl)
# balances them again on its extraction. A tree of their own behind one buffer at the clock pin
# (t12, t13) spread as widely after the route and took twice the hold
# buffers (runs, Top on the frozen outline).
source [file join [file dirname [file normalize [info script]]] port_skew.tcl]
set ::kdm_skew_estimate_cmd {estimate_parasitics -placement}
kdm_port_skew_balance core_clk 25 40

# DESIGN AND TIMING REPAIR
# scan_en was constant until now, so its fanout of one pin a flop is buffered
# here. Left to the global-route stage, each buffer reroutes the whole net.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
kdm_port_skew_report core_clk repaired

# REPORT
set report $::env(REPORTS_DIR)/4_cts_summary.txt
tee -file $report -quiet { report_tns -max -digits 1 }
tee -file $report -append -quiet { report_wns -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -min -digits 1 }
tee -file $report -append -quiet { report_clock_skew -digits 1 }
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
