# CONSTRAINTS WITH THE TREE
# The port budgets count from the registers' mean clock arrival, which the
# SDC reads from the tree once clock_tree_built is set. ORFS unsets SDC_FILE
# by now.
set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)

# The flow leaves scan_en free from here on, so that hold repair also covers
# the shift paths between neighbouring flops and across the partitions.
# Sign-off holds it in each mode.
unset_case_analysis [get_ports scan_en]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# DESIGN AND TIMING REPAIR
# scan_en was constant until now, so its fanout of one pin a flop is buffered
# here. Left to the global-route stage, each buffer reroutes the whole net.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORT
set report $::env(REPORTS_DIR)/4_cts_summary.txt
tee -file $report -quiet { report_tns -max -digits 1 }
tee -file $report -append -quiet { report_wns -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -max -digits 1 }
tee -file $report -append -quiet { report_worst_slack -min -digits 1 }
tee -file $report -append -quiet { report_clock_skew -digits 1 }
report_checks -scenes slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
report_checks -scenes fast -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 >> $report
