# ECO on the routed top, run by flow/kdm_top/back.mk top-eco in a work area
# of its own. It reads 5_route.odb with the parasitics of its final report,
# balances the port registers' clock, repairs slew, capacitance, setup and
# hold, and writes the legalized block as 4_cts.odb of the work area, from
# which the flow's global and detailed route run again. An incremental
# reroute of the changed nets, as the partition's ECO does, ran for over
# 35 minutes in the global router's maze routing without an end on t10,
# whose strip overflows west of the centre, and that route would have
# touched 21,133 of the top's nets anyway.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# The project's SDC as it stands (the two-cycle class-size paths came after
# t10), with the tree built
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
remove_fillers

# PORT REGISTERS
# Within 30 ps of their mean in this session's timing; signoff read t10's
# spread about 13% wider.
kdm_port_skew_balance core_clk 30 40

# REPAIR
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose
kdm_port_skew_report core_clk repaired

# ROUTING REMOVED
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
