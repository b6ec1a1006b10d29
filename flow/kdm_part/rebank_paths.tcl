# Usage: KDM_ODB=6_final.odb KDM_SPEF=6_final.spef KDM_SDC=kdm_part.func.sdc KDM_LIBS="..."
#   KDM_REPORT=out.txt openroad -exit -no_init flow/kdm_part/rebank_paths.tcl
# The staging read at the slow corner, one register stage at a time: the
# pair's address register into the macros, the macros through the 2:1 pair
# mux into the staging read register, and that register into the lanes'
# input registers.
read_db $::env(KDM_ODB)
foreach lib $::env(KDM_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(KDM_SDC)
read_spef $::env(KDM_SPEF)

set macros [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"]
set macro_inputs [get_pins -of_objects $macros -filter "direction == input && name != clk"]
set macro_clocks [get_pins -of_objects $macros -filter "name == clk"]
set load_registers [get_cells u_staging_ctrl.load_data*]
set lane_inputs [get_cells {g_lane[*].u_lane/input_*}]
if { [llength $macros] != 4 || [llength $load_registers] == 0 || [llength $lane_inputs] == 0 } {
  error "rebank_paths: [llength $macros] macros, [llength $load_registers] read registers,\
    [llength $lane_inputs] lane input registers"
}

set report $::env(KDM_REPORT)
set channel [open $report w]
puts $channel "staging read, slow corner, [file tail $::env(KDM_SPEF)]"
close $channel
foreach {stage from to} [list \
    "cycle 1: address register to macro pins" {} $macro_inputs \
    "cycle 2: macro through pair mux to staging read register" $macro_clocks \
      [get_pins -of_objects $load_registers -filter "direction == input"] \
    "cycle 3: staging read register to lane input register" \
      [get_pins -of_objects $load_registers -filter "name == CLK"] \
      [get_pins -of_objects $lane_inputs -filter "direction == input"]] {
  set channel [open $report a]
  puts $channel "\n$stage"
  close $channel
  if { $from eq {} } {
    report_checks -path_delay max -to $to -format full_clock_expanded -digits 1 >> $report
  } else {
    report_checks -path_delay max -from $from -to $to -format full_clock_expanded -digits 1 >> $report
  }
}
