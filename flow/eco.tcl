source scripts/libraries.tcl
read_db build/flow/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Wire parasitics of the nets that repair adds, as correlated for the kit by the installed flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
lassign [split $::env(CLOCK_ROUTING_LAYERS) -] lowest highest
set_wire_rc -clock -layers [list $lowest $highest]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)
file mkdir build/flow/reports

set block [ord::get_db_block]

proc report_corners {} {
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        puts [format "corner %s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.3f ns" $name \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
}

# EXTRACTION
# The routed wires are extracted with the kit's rules, which are nominal. The slow corner is timed
# at maximum RC and the fast one at minimum RC, here the nominal capacitance scaled by
# ECO_CAP_SCALE_SLOW and ECO_CAP_SCALE_FAST.
proc extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    write_spef build/flow/$name.spef
    set file [open build/flow/$name.spef]
    set text [read $file]
    close $file
    foreach {corner scale} [list slow $::env(ECO_CAP_SCALE_SLOW) fast $::env(ECO_CAP_SCALE_FAST)] {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            error "no capacitance unit in build/flow/$name.spef"
        }
        set file [open build/flow/${name}_$corner.spef w]
        puts -nonewline $file $scaled
        close $file
        read_spef -corner $corner build/flow/${name}_$corner.spef
    }
}

extract eco_before
puts "extracted before repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/eco_electrical_before.txt

# REPAIR
# The nets that repair changes get new global routes incrementally. Detailed routing then starts
# again from the global routes of every net: with the other wires kept, the router read them back
# with over a million violations and did not converge in run 3 (1,215,276, then 1,203,787), and it
# refused kept wires that end off the track grid at SRAM pins and ports (DRT-1010).
set cells_before [llength [$block getInsts]]
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ROUTE_SETUP_REPAIR_PASSES) \
    -skip_last_gasp -skip_buffer_removal
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_connect
global_route -end_incremental
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"

set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
puts "eco: wires of $unrouted nets taken off for detailed routing"
detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
if {[check_antennas]} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    global_connect
    detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -verbose
write_db build/flow/eco.odb

extract eco_after
puts "extracted after repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/eco_electrical_after.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
    > build/flow/reports/eco_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
    >> build/flow/reports/eco_timing.txt
