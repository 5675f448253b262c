source scripts/libraries.tcl
read_db build/flow/global_place.odb
read_sdc $::env(FUNC_SDC)

# Wire parasitics before extraction, as correlated for the kit by the installed flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)
file mkdir build/flow/reports

# PORT BUFFERS
# The test inputs are constant under case analysis, which buffer_ports skips, so they get theirs
# from insert_buffer.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
foreach port {scan_en scan_mode} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] -buffer_name ${port}_input_buffer \
        -net_name ${port}_buffered
}

# REPAIR
# The test inputs are left free while repairing, so that scan_en and scan_mode, constant in this
# mode, get their buffer trees. The functional case analysis is restored for the reports.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE)
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement -verbose

# New buffers, ties and lockup latches join the supply nets
global_connect

# TIMING
estimate_parasitics -placement
set report build/flow/reports/place_timing.txt
report_checks -scenes slow -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance fanout input_pin} -digits 3 > $report
report_checks -scenes slow -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end >> $report
report_wns -max -digits 3
report_tns -max -digits 3
report_wns -min -digits 3
check_setup -verbose > build/flow/reports/place_check_setup.txt
report_design_area

write_db build/flow/place.odb
