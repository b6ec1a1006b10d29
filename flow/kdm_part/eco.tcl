# ECO on the routed partition, run by flow/kdm_part_back.mk part-eco in a
# work area of its own. It reads 5_route.odb and the parasitics that the
# final report extracted from it, mends what signoff's first whole run of
# that layout found, routes the changed nets again and writes 6_1_fill.odb
# for ORFS's final report and GDS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# PARASITICS
# One extraction serves both corners, as in signoff.
read_spef -corner slow $::env(KDM_ECO_SPEF)
read_spef -corner fast $::env(KDM_ECO_SPEF)

# The shift paths stay in the repair, as in the flow (cts_post.tcl).
unset_case_analysis [get_ports scan_en]

# STATE BEFORE
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
set touched {}

# SCAN OUTPUT BUFFERS
# The stitching joined the last flop of each chain straight to its scan_out
# port, so the port has no buffer of its own (signoff electrical,
# port_buffers). Each such port gets a BUFx2 next to its pin.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  if { ![string match {scan_out*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  if { $driver eq "" } {
    utl::error FLW 980 "eco: [$bterm getName] has no driver"
  }
  if { [string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  set index [regsub -all {\D} [$bterm getName] ""]
  set port_net [odb::dbNet_create $block "scan_out_port_$index"]
  $bterm disconnect
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $port_net
  set pin [$bterm getBBox]
  $buffer setLocation [$pin xMin] [expr { [$pin yMax] + 2000 }]
  $buffer setPlacementStatus PLACED
  dict set touched [$net getName] $net
  dict set touched [$port_net getName] $port_net
  incr added
}
utl::info FLW 981 "eco: $added scan_out ports buffered"

# SLEW AND HOLD
# A slew 5% over the Liberty limit and a hold miss of 3 ps at FF on an
# input port's path (signoff electrical and corners). Both repairs read
# the extracted parasitics, with margins for the new wires.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -hold -hold_margin 10 -verbose

# LEGALIZE
detailed_placement
check_placement -verbose

# NETS TO ROUTE AGAIN
# Every net on a new, resized or moved cell loses its wires, so that the
# detailed router routes it afresh from the incremental global route. A
# first try that rerouted only those nets stopped in detailed routing with
# DRT-1231 (no access point on a flop's SI pin beside a new hold buffer,
# blocked by the old wires of its neighbours), so the nets of every cell
# within 2 um of a changed one are routed again as well. Changed cells are
# binned on a 5 um grid to find their neighbours.
set bin_size [expr { 5 * [$block getDbUnitsPerMicron] }]
set reach [expr { 2 * [$block getDbUnitsPerMicron] }]
set changed_bins {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] master location
    if { $master eq [[$inst getMaster] getName] && $location eq [$inst getLocation] } {
      continue
    }
  }
  dict set changed $name 1
  set box [$inst getBBox]
  for { set x [expr { ([$box xMin] - $reach) / $bin_size }] } \
      { $x <= ([$box xMax] + $reach) / $bin_size } { incr x } {
    for { set y [expr { ([$box yMin] - $reach) / $bin_size }] } \
        { $y <= ([$box yMax] + $reach) / $bin_size } { incr y } {
      dict set changed_bins "$x,$y" 1
    }
  }
}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { (([$box xMin] + [$box xMax]) / 2) / $bin_size }]
  set y [expr { (([$box yMin] + [$box yMax]) / 2) / $bin_size }]
  if { ![dict exists $changed_bins "$x,$y"] } {
    continue
  }
  set own [dict exists $changed [$inst getName]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] } {
      continue
    }
    if { $own || [$net getSigType] ne "CLOCK" } {
      dict set touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 982 "eco: $rerouted nets to route again"
global_route -end_incremental

# DETAILED ROUTE, ANTENNAS AND FILL
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt \
  -droute_end_iter 64 -verbose 1
if { [repair_antennas] } {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
