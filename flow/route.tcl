source scripts/libraries.tcl
read_db build/flow/cts.odb
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

# Wire parasitics before extraction, as correlated for the kit by the installed flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Clock nets are routed on Metal4 and Metal5 and estimated so, since on the lower layers a tree
# across the die cannot meet the insertion limit.
set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_ROUTING_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)
file mkdir build/flow/reports

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc report_corners {} {
    foreach name {slow fast} {
        set scene [sta::find_scene $name]
        puts [format "corner %s: setup WNS %.3f ns, TNS %.1f ns, hold WNS %.3f ns, TNS %.3f ns" $name \
            [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
            [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
    }
}

# SRAM ANTENNAS
# The SRAMs' LEF has no antenna values, so a net into or out of a macro can break the rule in the
# GDS while check_antennas passes. Each SRAM input and each gate that an SRAM drives gets a diode
# beside its pin.
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_CELL)]
set diodes 0

proc add_diode {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} return
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    set diode [odb::dbInst_create $::block $::diode_master sram_antenna_$::diodes]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}

foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            add_diode $iterm
        } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    add_diode $load
                }
            }
        }
    }
}
puts "antenna diodes beside the SRAMs: $diodes"
global_connect
detailed_placement
check_placement -verbose

# GLOBAL ROUTE
# The adjustments come from the global-route trials on the placed design, read at global route.
foreach adjustment $::env(ROUTE_LAYER_ADJUSTMENT) {
    lassign [split $adjustment =] layer value
    set_global_routing_layer_adjustment $layer $value
}
utl::teeStringBegin
file delete -force build/flow/reports/route_congestion.rpt
global_route -allow_congestion -verbose -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) \
    -congestion_report_file build/flow/reports/route_congestion.rpt
set messages [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "no congestion total in the global-route report"
}

# CONGESTION MAP
# The congestion heat map stays empty in a session without a display, so the overflow of the
# router's report is summed over tiles of CONGESTION_TILE um, with rows from north to south. The
# report lists at most 10,000 places of each kind, so the sums are a lower bound.
proc overflow_map {report tile output} {
    set sums [dict create]
    set kind ""
    set overflow 0
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {violation type: (\w+)} $line -> kind]} continue
        regexp {overflow:(\d+)} $line -> overflow
        if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
            dict incr sums [list $kind [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $overflow
        }
    }
    close $file
    lassign [microns [$::block getDieArea]] left bottom right top
    set columns [expr {int(ceil($right / $tile))}]
    set rows [expr {int(ceil($top / $tile))}]
    set map [open $output w]
    foreach kind {Horizontal Vertical} {
        puts $map "$kind overflow, columns of $tile um from the west edge"
        for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
            set line [format "%6.0f" [expr {$row * $tile}]]
            for {set column 0} {$column < $columns} {incr column} {
                set key [list $kind $column $row]
                append line [format " %6d" [expr {[dict exists $sums $key] ? [dict get $sums $key] : 0}]]
            }
            puts $map $line
        }
    }
    close $map
}

proc microns {box} {
    return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

# The router writes the congestion report only when some edge overflows
file delete -force build/flow/reports/route_overflow_map.txt
if {[file exists build/flow/reports/route_congestion.rpt]} {
    overflow_map build/flow/reports/route_congestion.rpt $::env(CONGESTION_TILE) build/flow/reports/route_overflow_map.txt
}
save_image -width 2400 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} \
    build/flow/global_route.png

# An overflowing route is not detailed: the congestion map and report show where it runs short.
if {$overflow > 0} {
    write_db build/flow/global_route.odb
    error "global route overflows by $overflow tracks, see build/flow/reports/route_overflow_map.txt"
}

estimate_parasitics -global_routing
puts "global route parasitics"
report_corners

# REPAIR ON GLOBAL ROUTES
# Routed wires are longer than the placement estimate, so slews, loads and the paths they slow are
# repaired on the global routes. The changed nets are routed again incrementally.
# Setup repair removes buffers too, which joins their loads onto one driver (run 2 ended with
# buffers driving 18 loads against the Liberty's 8), so slews, loads and fanouts are repaired once
# more after it.
global_route -start_incremental
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE)
repair_timing -setup -repair_tns $::env(ROUTE_SETUP_REPAIR_TNS) -max_passes $::env(ROUTE_SETUP_REPAIR_PASSES) \
    -skip_last_gasp
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN) \
    -max_wire_length $::env(REPAIR_MAX_WIRE)
unset_dont_use $::env(HOLD_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
puts "global route parasitics after repair"
report_corners

# ANTENNA REPAIR
repair_antennas $::env(ANTENNA_CELL) -iterations 5 -ratio_margin $::env(ANTENNA_MARGIN)
check_placement -verbose
global_connect
write_db build/flow/global_route.odb

# DETAILED ROUTE
detailed_route -output_drc build/flow/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

# Rerouted nets can break the antenna rule again: one more round of diodes and routing
if {[check_antennas]} {
    repair_antennas $::env(ANTENNA_CELL) -iterations 1
    global_connect
    detailed_route -output_drc build/flow/reports/route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1
}
check_antennas -verbose

write_db build/flow/route.odb
