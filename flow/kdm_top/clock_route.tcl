# CLOCK NETS ROUTED FIRST
# Run by flow/kdm_top/back.mk in the back-end work area, between the tree
# (4_1_cts.odb) and the global route, which loads 4_cts.odb. The clock nets
# alone are routed globally and then in detail, and the block is written as
# 4_cts.odb with their wires. The flow's global route that follows, in a
# session of its own, routes only the nets without wires and leaves the
# clock nets their guides and wires; the detailed router keeps them.
#
# Routed among the signal nets (t27), the two west trunk nets of the tree
# (clknet_1_0_0 and clknet_1_0_1 of core_clk_regs) took 136 and 118 um of
# guides on M4 to M7 round the congested centre of the strip, against about
# 50 um for the east trunk, and the port registers' clock spread to 87.0 ps
# from its mean on the first global route. Routed first, each trunk takes
# about 50 um, and the port skew on the flow's global route after it read
# 9.0 ps (runs/top_frozen_outline.rst, t27 and t29).
#
# KDM_CLK_ROUTE_ITERS bounds the detailed router's iterations
# (flow/kdm_top/back.mk). What violations the clock's route leaves are
# taken up by the block's detailed route, which rips up and routes again the
# nets that it finds in violation.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_1_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

set block [ord::get_db_block]
set kdm_clock_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isSpecial] } {
    lappend kdm_clock_nets [$net getName]
  }
}
if { [llength $kdm_clock_nets] == 0 } {
  utl::error FLW 940 "no clock nets in the tree stage's block"
}
utl::info FLW 941 "clock nets routed first: [llength $kdm_clock_nets]"

set_nets_to_route $kdm_clock_nets
global_route -congestion_iterations 10 -verbose
detailed_route -droute_end_iter $::env(KDM_CLK_ROUTE_ITERS) -verbose 1 \
  -output_drc $::env(REPORTS_DIR)/4_2_clock_route_drc.rpt

# Every clock net must come out with a wire; the violations left are
# counted from the router's report.
set unrouted 0
foreach name $kdm_clock_nets {
  if { [[$block findNet $name] getWire] eq "NULL" } { incr unrouted }
}
if { $unrouted > 0 } {
  utl::error FLW 942 "$unrouted clock nets have no wire after the clock route"
}
set drc_rpt $::env(REPORTS_DIR)/4_2_clock_route_drc.rpt
if { [file exists $drc_rpt] } {
  set drc_count 0
  set fh [open $drc_rpt r]
  while { [gets $fh line] >= 0 } {
    if { [string match "violation type:*" [string trim $line]] } { incr drc_count }
  }
  close $fh
  utl::info FLW 943 "clock route: [llength $kdm_clock_nets] nets with wires, $drc_count router violations left"
} else {
  utl::warn FLW 944 "clock route: the router wrote no report ($drc_rpt); violations left not counted"
}

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
