# CLOCKS
create_clock -name clk -period 10.0 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name clk_cfg -period 20.0 [get_ports clk_cfg]
set_clock_uncertainty -setup 0.6 [get_clocks clk_cfg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_cfg]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional use holds both test inputs low, which selects the functional data inputs of the scan
# flops, opens the clock gates by their enables alone and routes the resets through their synchronisers.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk clk_cfg}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n rst_cfg_n scan_in[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports m_axis_tready]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_load 0.020 [get_ports s_axis_tready]
set_load 0.040 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_load 0.020 [get_ports {cfg_ack cfg_rdata[*]}]
set_load 0.020 [get_ports scan_out[*]]

source /opt/signoff/sdc.tcl

# INPUT STREAM
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 4.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]

# OUTPUT STREAM
set_input_delay {*}$outside -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 5.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

# SCAN PORTS
# The chains run through functional flops, so their ports are timed in this mode too, with the
# input stream's budget.
set_input_delay {*}$outside -max 4.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# REGISTER PORT
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 9.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# CROSSINGS
# Every crossing between the two clocks is a two-flop synchroniser on a request or acknowledge, and
# the data beside it is held in the sending domain until the acknowledge returns. The bound of one
# compute period keeps each crossing shorter than the synchroniser's first stage, so the data has
# settled before the request is seen. Hold does not apply between asynchronous clocks.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk]
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_cfg]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_cfg]

# RESETS
# Both resets are asserted asynchronously and released through a reset synchroniser in each domain
# that they reach, so their ports have no clock. The bound keeps the release within one compute
# period of the synchronisers, and hold does not apply to an asynchronous input.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}]
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
