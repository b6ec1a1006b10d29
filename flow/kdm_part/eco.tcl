# ECO on the routed partition, round 1, run by flow/kdm_part_back.mk
# part-eco in a work area of its own. It reads 5_route.odb and the
# parasitics that the final report extracted from it, mends what signoff's
# first whole run of that layout found, routes again and writes the routed
# block and its extraction for the later rounds (eco_late.tcl).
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

source [file join [file dirname [file normalize [info script]]] .. scripts eco_rounds.tcl]
source [file join [file dirname [file normalize [info script]]] eco_sizing.tcl]
kdm_connect_spare_supplies

# STATE BEFORE
set before [kdm_eco_snapshot]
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

# ROUND 1
# The first round repairs slew, capacitance, the drivers of constant nets,
# setup, area and hold on the parasitics of the final report
# (kdm_round_repairs, eco_sizing.tcl), legalizes, and routes every signal
# net again from the incremental global route (p08's reroute of the
# changed cells' nets and their neighbours' stopped with DRT-1231). The
# hold margin stays at 10 ps, because hold inside the partition reads 4 to
# 6 ps worse in flat timing than alone. The routed block is written before its extraction and moved
# to eco_round1.odb by flow/kdm_part_back.mk; later rounds are a stage of
# their own (eco_late.tcl), so that a change to them starts from this one.
kdm_round_repairs
detailed_placement
check_placement -verbose
kdm_eco_reroute $before $touched 1

define_process_corner -ext_model_index 0 X
kdm_round_left [kdm_eco_extract 1] 1
