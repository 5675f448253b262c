source scripts/libraries.tcl
read_db build/flow/route.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Wire parasitics of the nets that repair adds, as correlated for the kit by the installed flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
lassign [split $::env(CLOCK_ROUTING_LAYERS) -] lowest highest
set_wire_rc -clock -layers [list $lowest $highest]
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
# Nets that repair adds or changes are estimated from the placement (Steiner trees), with the signal
# wire RC of the installed flow's platform and its capacitance scaled by ECO_WIRE_CAP_SCALE and by
# the corner's scale. Run 4b's repair timed its new nets with no wire at all and missed the routed
# result by 0.69 ns; on run 4's routes the extraction carried 7.5% more signal capacitance than this
# estimate on the same 88,190 nets.
foreach {corner scale} [list slow $::env(ECO_CAP_SCALE_SLOW) fast $::env(ECO_CAP_SCALE_FAST)] {
    set_wire_rc -corner $corner -signal -resistance $::env(ECO_WIRE_RES) \
        -capacitance [expr {$::env(ECO_WIRE_CAP) * $::env(ECO_WIRE_CAP_SCALE) * $scale}]
}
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
    }
    read_parasitics $name
}

# Every net first gets the placement estimate, which makes the estimate the source for the nets
# that repair touches; the extracted parasitics then replace it on every routed net. Edits made
# outside repair leave nets marked for a new estimate, which repair refuses (EST-0104), so the
# estimate and the extraction are read again after them.
proc read_parasitics {name} {
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner build/flow/${name}_$corner.spef
    }
}

extract eco_before
puts "extracted before repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/eco_electrical_before.txt

# CLOCK PIN SLEW
# Registers whose clock pins see more than ECO_CLOCK_SLEW_TARGET at the slow corner on the routed
# wires (run 4b: u_row_table.base[2][41], 300 um from the rest of its leaf, 191.6 ps at the typical
# corner against signoff's 150 ps; on run 4's routes 15 pins over 0.18 ns at the slow corner, all
# on three leaves) first get their leaf buffer enlarged to a tree buffer, as in the tree stage. A
# pin still over the target on the extracted wires then gets a leaf buffer of its own beside it
# (run 4c: the enlarged leaf left u_row_table.base[2][41] at 0.180 ns slow and 153.1 ps typical).
# Setup and hold repair below see both changes.
proc slow_clock_pins {} {
    lmap pin [all_registers -clock_pins] {
        if {[get_property $pin slew_max] <= $::env(ECO_CLOCK_SLEW_TARGET)} continue
        set pin
    }
}
set enlarged {}
foreach pin [slow_clock_pins] {
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[get_property $driver ref_name] ne $::env(CTS_LEAF_BUFFER) || [get_full_name $driver] in $enlarged} continue
    puts [format "eco: leaf buffer %s enlarged for %s at %.3f ns" [get_full_name $driver] [get_full_name $pin] \
        [get_property $pin slew_max]]
    replace_cell $driver $::env(CTS_TREE_BUFFER)
    lappend enlarged [get_full_name $driver]
}
# The enlarged buffers' nets are read from the extraction again, since their wires stay
read_parasitics eco_before
set own 0
foreach pin [slow_clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set units [expr {double([$block getDbUnitsPerMicron])}]
    puts [format "eco: clock pin %s at %.3f ns gets a leaf buffer" [get_full_name $pin] [get_property $pin slew_max]]
    insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -load_pins $pin -location [list [expr {$x / $units}] [expr {$y / $units}]] \
        -buffer_name clk_slew_eco_[$inst getId] -net_name clk_slew_eco_[$inst getId]
    incr own
}
puts "eco: [llength $enlarged] leaf buffers enlarged and $own clock pins given a leaf buffer for slew"
read_parasitics eco_before

# REPAIR
# Repair works on the extracted parasitics, with the placement estimate on the nets it touches.
# Incremental global routing cannot run beside that estimate (EST-0104, inconsistent parasitics
# state), so every net is routed globally again after the repair, with the route stage's layer
# adjustments, and detailed routing then starts again from those global routes: with the other
# wires kept, the router read them back with over a million violations and did not converge in run
# 3 (1,215,276, then 1,203,787), and it refused kept wires that end off the track grid at SRAM pins
# and ports (DRT-1010).
set cells_before [llength [$block getInsts]]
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
puts "eco: [expr {[llength [$block getInsts]] - $cells_before}] cells added"
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENT) {
    lassign [split $adjustment =] layer value
    set_global_routing_layer_adjustment $layer $value
}
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file build/flow/reports/eco_congestion.rpt
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "no congestion total in the global-route report"
}
puts "eco: global route overflow $overflow"
if {$overflow > 0} {
    error "global routing after the repair overflowed on $overflow tracks"
}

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
# Rounds of diodes until no net breaks the rule: one round left 2 nets in run 4b, which signoff
# read at ratios of 222.3 and 213.9.
set round 0
while {[set violations [check_antennas]] && $round < $::env(ECO_ANTENNA_ROUNDS)} {
    incr round
    puts "eco: antenna round $round on $violations nets"
    repair_antennas $::env(ANTENNA_CELL) -iterations 1 -ratio_margin $::env(ANTENNA_MARGIN)
    global_connect
    detailed_route -output_drc build/flow/reports/eco_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
puts "eco: [check_antennas -verbose] antenna nets after $round rounds of diodes"
write_db build/flow/eco.odb

extract eco_after
puts "extracted after repair"
report_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > build/flow/reports/eco_electrical_after.txt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
    > build/flow/reports/eco_timing.txt
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew capacitance fanout} -digits 3 \
    >> build/flow/reports/eco_timing.txt
