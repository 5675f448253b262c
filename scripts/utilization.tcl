proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# The specification's starting utilization, held at the floorplan
set target 53.0
set tolerance 1.0

set floorplan_path [environment UTILIZATION_FLOORPLAN_ODB build/flow/floorplan.odb]
set final_path [environment CHECKS_ODB [expr {[file exists build/flow/final.odb] ? "build/flow/final.odb" : "build/flow/place.odb"}]]
set report_path [environment UTILIZATION_REPORT build/h3/utilization.txt]

# AREAS
# Cells and macros over the core. At the floorplan every flop is counted at the area of its scan
# twin, since the scan stage swaps them all after the core is sized. Fill and decap cells are left
# out of the cell area.
proc measure {path stage} {
    if {![file readable $path]} {
        error "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        error "$path holds no block"
    }
    set block [$chip getBlock]
    set units [expr {double([$block getDbUnitsPerMicron])}]

    set cell_area 0.0
    set macro_area 0.0
    set filler_area 0.0
    set cells 0
    set macros 0
    set flops 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[string match sg13g2_df* $name] && $stage eq "floorplan"} {
            set twin [$db findMaster [string replace $name 0 7 sg13g2_sd]]
            if {$twin eq "NULL"} {
                error "$name in $path has no scan twin"
            }
            set master $twin
            incr flops
        }
        set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            incr macros
        } elseif {[$master getType] eq "CORE_SPACER" || [string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]} {
            set filler_area [expr {$filler_area + $area}]
        } elseif {[$master isCore]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        } else {
            error "[$inst getName] in $path is a [$master getType] cell, neither a core cell nor a macro"
        }
    }

    set core [$block getCoreArea]
    set core_area [expr {([$core xMax] - [$core xMin]) * ([$core yMax] - [$core yMin]) / $units / $units}]
    if {$core_area <= 0 || $cells == 0} {
        error "$path has no core area or no cells"
    }
    set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    odb::dbDatabase_destroy $db
    return [dict create path $path core $core_area cells $cells cell_area $cell_area macros $macros \
        macro_area $macro_area filler_area $filler_area flops $flops utilization $utilization]
}

set lines {}
set failures 0
foreach {stage path} [list floorplan $floorplan_path [file rootname [file tail $final_path]] $final_path] {
    if {[catch {measure $path $stage} figures]} {
        lappend lines "FAIL  $stage: $figures"
        incr failures
        continue
    }
    lappend lines "$stage [dict get $figures path]"
    lappend lines [format "  core area           %12.0f um2" [dict get $figures core]]
    lappend lines [format "  standard-cell area  %12.0f um2 (%d cells%s)" [dict get $figures cell_area] [dict get $figures cells] \
        [expr {$stage eq "floorplan" ? ", [dict get $figures flops] flops at the scan flop's area" : ""}]]
    lappend lines [format "  macro area          %12.0f um2 (%d macros)" [dict get $figures macro_area] [dict get $figures macros]]
    if {[dict get $figures filler_area] > 0} {
        lappend lines [format "  fill and decap      %12.0f um2 (not counted)" [dict get $figures filler_area]]
    }
    set utilization [dict get $figures utilization]
    if {$stage eq "floorplan"} {
        set ok [expr {abs($utilization - $target) <= $tolerance}]
        if {!$ok} {
            incr failures
        }
        lappend lines [format "%s  utilization %.2f%% at the floorplan (%.0f%% +- %.0f)" [expr {$ok ? "pass" : "FAIL"}] \
            $utilization $target $tolerance]
    } else {
        lappend lines [format "info  utilization %.2f%% of the core after %s" $utilization $stage]
    }
}
lappend lines "$failures failed"

file mkdir [file dirname $report_path]
set report [open $report_path w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    exit 1
}
