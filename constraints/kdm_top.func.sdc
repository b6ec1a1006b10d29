# CLOCKS
create_clock -name core_clk -period 1142.857 [get_ports core_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Mission mode: the chains do not shift and the lane clock gates follow step.
set_case_analysis 0 [get_ports scan_en]
# Mission mode: the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]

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
set_load 10 [all_outputs]
set_load 5 [get_ports {in_ready out_valid out_data[*]}]

source /opt/signoff/sdc.tcl

# CORE_CLK STREAM PORTS
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 515 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core_outside -max 460 [get_ports {in_ready out_valid out_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_ready out_valid out_data[*]}]

# REG_CLK REGISTER PORT
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 2500 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata[*]}]

# SCAN PORTS
# The chain flops hold functional data in this mode, so each chain's ports get
# the data budget of its clock (chains 0 to 15 core_clk, chain 16 reg_clk).
set core_chain_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_chain_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 515 $core_chain_in
set_input_delay {*}$core_outside -min 0 $core_chain_in
set_output_delay {*}$core_outside -max 460 $core_chain_out
set_output_delay {*}$core_outside -min 0 $core_chain_out
set_input_delay {*}$reg_outside -max 2500 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_outside -max 2500 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[16]}]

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
# The register port crosses by a four-phase handshake: req and ack levels pass
# two-flop synchronizers, and the address, write data and read data are held
# in their launching registers while the level is up. Bound every crossing path
# to one core_clk period, so that the held data settles at the far side before
# the synchronized level can select it.
set_max_delay -ignore_clock_latency 1142.857 -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg_clk and core_clk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Read data and ack back to the register port: the same bound as above.
set_max_delay -ignore_clock_latency 1142.857 -from [get_clocks core_clk] -to [get_clocks reg_clk]
# core_clk and reg_clk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# CLASS-SIZE WRITES
# A class size loads only while size_write is high, which is in state
# PORT_SIZE of the configuration block. That state is entered from
# PORT_EXEC, which follows the capture of a command, and command_addr and
# command_wdata load only at a capture. So size_index (command_addr[5:0]) and
# size_wdata (command_wdata[15:0]) never change at the edge before a class
# size loads, and their paths to the class-size registers get two cycles.
# The property is proved for every reachable state of kdm_config by
# tests/formal (make mcp-proof), and the proof fails on a copy of the block
# that captures in PORT_SIZE (make mcp-proof-negative).
# OpenSTA keeps the brackets of these escaped names with a backslash, the
# database without one, so the pattern takes either.
set kdm_size_sources [get_cells -regexp {u_config\.command_addr\\?\[[0-5]\\?\]\$.*|u_config\.command_wdata\\?\[([0-9]|1[0-5])\\?\]\$.*}]
set_multicycle_path -setup 2 -from $kdm_size_sources -to [get_pins {u_selector.class_size*/D}]
# Hold stays at the launch edge of the setup check's first cycle.
set_multicycle_path -hold 1 -from $kdm_size_sources -to [get_pins {u_selector.class_size*/D}]
