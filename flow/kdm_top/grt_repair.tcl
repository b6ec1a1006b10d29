# REPAIR ON THE FIRST GLOBAL ROUTE
# Run by flow/kdm_top/back.mk in the route work area, on a copy of the first
# global route of the top (5_0_first_grt.odb). The repair after the tree
# works on placement estimates, and the routed top of t10 then showed 211
# slews over the limit, setup -97.6 ps and hold -81.5 ps where the tree
# stage had left none. ORFS's own repair at global route reroutes the nets
# that it changes incrementally, and on the strip, which keeps some overflow
# after ten rounds, that incremental route ran for over 20 minutes without
# an end. So the repair here works on the parasitics of the first global
# route, legalizes, and writes the block as 4_cts.odb, from which the flow
# routes it again, globally with the same ten rounds and then in detail. A
# second route of the same placement with the same settings follows the
# first, where a repair judged on one route and followed by a route with
# other settings (t10e1: 30 rounds after 10) had lost most of its gain.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_first_grt.odb 5_0_first_grt.sdc

set ::clock_tree_built 1
source $::env(KDM_TOP_SDC)
set_propagated_clock [all_clocks]
# Test pins free, as in the tree stage (cts_post.tcl)
unset_case_analysis [get_ports {scan_en test_mode}]
set ::kdm_free_test_pins {scan_en test_mode}
estimate_parasitics -global_routing
# A session of its own does not apply the flow's list of cells not to use
# (t10e1's ECO placed HB1xp67 wire buffers without it).
set_dont_use $::env(DONT_USE_CELLS)

source [file join [file dirname [file normalize [info script]]] port_skew.tcl]

proc kdm_grt_report { label } {
  utl::info FLW 990 "$label: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
    hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
  kdm_port_skew_report core_clk $label
}
kdm_grt_report "first global route"

# CLOCK LEAVES
# Leaves whose far pins read over KDM_GRT_CLOCK_SLEW ps are split
# (clock_split.tcl) ahead of the repair, so that the hold repair sees the
# clock that the block gets. The split nets and the cells that legalizing
# moves are routed again incrementally, with the flow's global-route
# settings (grt_pre.tcl), and the estimate is taken again: the estimator does
# not follow edits made outside the resizer (EST-0104 in a repair after a
# split without it; a standalone trial on t11r's first global route showed
# the repair to run after the two estimates below). Split after the repair instead (t14c), the leaves moved
# the clock under repaired scan links and left hold -21.6 ps at FF.
source [file join [file dirname [file normalize [info script]]] clock_split.tcl]
if { $::env(KDM_GRT_CLOCK_SLEW) > 0 } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
  kdm_clock_leaf_split $::env(KDM_GRT_CLOCK_SLEW)
  detailed_placement
  global_route -end_incremental
  # A placement estimate first clears the nets that the edits invalidated;
  # the global-route estimate alone left them so (EST-0104).
  estimate_parasitics -placement
  estimate_parasitics -global_routing
  kdm_grt_report "clock leaves split"
}

# REPAIR
# Margins over the sign-off limits for the differences between the global
# and the detailed route: KDM_GRT_SLEW_MARGIN and KDM_GRT_CAP_MARGIN percent
# on slew and capacitance (flow/kdm_top/back.mk), 20 ps on setup, 10 ps on
# hold. With 10% on both (t11r), the 77 pins that stayed over the slew limit
# after the routed top's threshold-voltage ECO (t11w) had read 235 to 476 ps
# on the second global route, with drivers a flavour slower than at the
# end: the strip's long nets were routed on M2 to M4, some 1.2 to 1.5 times
# their half-perimeter, and their far loads saw up to 1.45 times the slew
# that the global route's estimate gave.
# KDM_GRT_MAX_WIRE (um, 0 for none) also bounds the length of a wire
# between two cells.
set kdm_wire_args {}
if { $::env(KDM_GRT_MAX_WIRE) > 0 } {
  set kdm_wire_args [list -max_wire_length $::env(KDM_GRT_MAX_WIRE)]
}
# INCREMENTAL ROUTE OF THE REPAIR
# With KDM_GRT_INCREMENTAL=1 the nets that the repair and the legalizer
# change are routed again incrementally in this session, and every other net,
# the clock tree's among them, keeps the route that the repair was judged
# on; the route stage then routes this block in detail without a second
# global route. On t21 and t22 the second global route from scratch put the
# port registers' clock 86.1 and 54.0 ps from their mean on the first route
# to 124.5 and 99.9 ps (t21 routed: 139.6 ps), because the branch nets of
# the tree took other, longer routes among the repair's new buffers.
if { $::env(KDM_GRT_INCREMENTAL) } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  global_route -start_incremental
}

# CLOCK WIRES KEPT
# The clock nets come with wires from the clock route (clock_route.tcl).
# Every cell on a clock net with a wire is LOCKED while the legalizer runs,
# so that new buffers move other cells. A clock net one of whose cells the
# repair moves or resizes loses its wire here, and the incremental route and
# the detailed router route it again; the count is logged (FLW-0945).
set kdm_clock_cells {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL" } { continue }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if { ![dict exists $kdm_clock_cells $name] } {
      dict set kdm_clock_cells $name [list [$inst getPlacementStatus] [$inst getLocation] \
        [[$inst getMaster] getName] [$inst getOrient]]
    }
  }
}
dict for {name state} $kdm_clock_cells {
  if { [lindex $state 0] eq "PLACED" } {
    [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  }
}

repair_design -slew_margin $::env(KDM_GRT_SLEW_MARGIN) -cap_margin $::env(KDM_GRT_CAP_MARGIN) \
  {*}$kdm_wire_args -verbose
repair_timing -setup -setup_margin 20 -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
check_placement -verbose

set kdm_changed_clock_nets {}
dict for {name state} $kdm_clock_cells {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 946 "cell $name of a clock net was removed by the repair"
  }
  if { [lindex $state 0] eq "PLACED" } { $inst setPlacementStatus PLACED }
  if { [$inst getLocation] ne [lindex $state 1] || [[$inst getMaster] getName] ne [lindex $state 2] \
         || [$inst getOrient] ne [lindex $state 3] } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL" } {
        dict set kdm_changed_clock_nets [$net getName] 1
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
utl::info FLW 945 "clock nets with wires: [dict size $kdm_clock_cells] cells kept,\
  [dict size $kdm_changed_clock_nets] nets whose cells the repair changed lost their wires"

if { $::env(KDM_GRT_INCREMENTAL) } {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
  estimate_parasitics -global_routing
}
kdm_grt_report "repaired"

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
