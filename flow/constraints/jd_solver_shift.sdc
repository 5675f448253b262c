# CLOCKS
# The tester drives both clocks from one source at 25 MHz, so they are timed as one clock domain.
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.6 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name clk_cfg -period 40.0 [get_ports clk_cfg]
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
# Scan shift holds both test inputs high, which selects the scan inputs of the flops, opens every
# clock gate and takes the resets past their synchronisers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# SCAN PORTS
# The tester applies scan_in and strobes scan_out within the first quarter of the shift period.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]

# RESETS
# The tester holds both resets released during shift, and with scan_mode high they reach the flops
# directly, so they are timed as inputs of their own domains.
set_input_delay {*}$outside -max 10.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# FUNCTIONAL PORTS
# These are held still by the tester during shift. They keep the functional budgets so that no
# port is unclocked in this mode.
set_input_delay {*}$outside -max 4.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$outside -min 0.0 [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_output_delay {*}$outside -max 4.0 [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_axis_tready]
set_input_delay {*}$outside -max 5.0 [get_ports m_axis_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_axis_tready]
set_output_delay {*}$outside -max 5.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_output_delay {*}$outside -min 0.0 [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]

set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 10.0 [get_ports rst_cfg_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_cfg_n]
set_input_delay {*}$outside -max 9.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_output_delay {*}$outside -max 9.0 [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_ack cfg_rdata[*]}]

# FUNCTIONAL CROSSINGS
# With scan_en high every scan flop takes SCD, so no value at its D input is captured in this mode.
# The functional crossings between clk and clk_cfg end at D inputs in the other domain, and their
# hold checks, which compare the two trees' insertion delays, are false here. The chains' own
# crossings end at SCD inputs and at the lockup latches, and keep their hold checks.
set_false_path -hold -from [get_clocks clk] \
    -to [get_pins -of_objects [all_registers -clock clk_cfg -edge_triggered] -filter "lib_pin_name == D"]
set_false_path -hold -from [get_clocks clk_cfg] \
    -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "lib_pin_name == D"]
