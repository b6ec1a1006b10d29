# CLOCKS
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: every scan flop takes its scan input and the lane clock gates are open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are held inactive.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# The timing views are written with timing_views set, because
# write_timing_model would count the clock drivers into every arc.
if {![info exists ::timing_views] || !$::timing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk reg_clk}]
}
# The tester loads every pin alike, the south ones too.
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# CORE_CLK TESTER PORTS
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {in_valid in_data[*] scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# REG_CLK TESTER PORTS
set reg_outside [at_mean_arrival reg_clk]
set reg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[16]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set_input_delay {*}$reg_outside -max 2000 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 2000 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# RESETS
# core_rst_n is asynchronous and reaches only its two-flop synchronizer. Bound
# the route to one core_clk period, so that the minimum reset length counted at
# the pin also holds at the synchronizer.
set_max_delay -ignore_clock_latency 1142.857 -from [get_ports core_rst_n]
# core_rst_n has no clock, so it has no hold relation to the synchronizer.
set_false_path -hold -from [get_ports core_rst_n]
# reg_rst_n is asynchronous and reaches only its two-flop synchronizer. Bound
# the route to one reg_clk period for the same reason.
set_max_delay -ignore_clock_latency 5000 -from [get_ports reg_rst_n]
# reg_rst_n has no clock, so it has no hold relation to the synchronizer.
set_false_path -hold -from [get_ports reg_rst_n]

# REG_CLK AND CORE_CLK CROSSINGS
# Shift mode gives the two tester clocks no fixed phase, and no chain mixes them.
# The handshake paths keep the bound of mission mode (one core_clk period).
set_max_delay -ignore_clock_latency 1142.857 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg_clk and core_clk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data and ack back to the register port: the same bound as above.
set_max_delay -ignore_clock_latency 1142.857 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core_clk and reg_clk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
