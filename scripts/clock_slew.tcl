proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set database [environment CHECKS_ODB [expr {[file exists build/flow/final.odb] ? "build/flow/final.odb" : "build/flow/place.odb"}]]
set sdc [environment CLOCK_SLEW_SDC flow/constraints/jd_solver_func.sdc]
set corner [environment CLOCK_SLEW_CORNER typ]
set report_path [environment CLOCK_SLEW_REPORT build/h3/clock_slew_[file rootname [file tail $sdc]]_$corner.txt]
set mode [file rootname [file tail $sdc]]

# signoff's clock-pin slew limit, which binds at the typical corner. The slow and fast corners are
# measured and listed.
set limit_ps 150.0
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corners {
    slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
    typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
    fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
    error "unknown corner $corner"
}
lassign [dict get $corners $corner] cell_library macro_corner

set lines {}
proc finish {failures} {
    lappend ::lines "$failures failed"
    file mkdir [file dirname $::report_path]
    set report [open $::report_path w]
    puts $report [join $::lines \n]
    close $report
    puts [join $::lines \n]
    exit [expr {$failures ? 1 : 0}]
}

read_db $database
read_liberty $kit/sg13g2_stdcell/lib/$cell_library.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
    read_liberty $kit/sg13g2_sram/lib/${master}_$macro_corner.lib
}

# CLOCK PINS
# Every register and latch clock pin, and each SRAM's clock
set sinks [all_registers -clock_pins]
set macro_clocks [get_pins -quiet -hierarchical */A_CLK]
if {[llength $macro_clocks] != [llength $macros]} {
    lappend lines "FAIL  $mode $corner: [llength $macro_clocks] SRAM clock pins for [llength $macros] macros"
    finish 1
}
lappend sinks {*}$macro_clocks
lappend lines "$mode $corner: $database, [llength $sinks] register and macro clock pins"

# CLOCK TREE
# Without a tree the clock ports drive thousands of pins, and their slews say nothing. The check
# then fails without measuring.
set crowded 0
set crowded_net ""
foreach net [get_nets -of_objects $sinks] {
    set count [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    if {$count > $crowded} {
        set crowded $count
        set crowded_net [get_full_name $net]
    }
}
if {$crowded > 64} {
    lappend lines "FAIL  $mode $corner: no clock tree ($crowded_net drives $crowded pins)"
    finish 1
}

# SLEWS
set ::clock_tree_built 1
read_sdc $sdc
# A routed database is extracted as the block is signed (scripts/extract_corner.tcl): maximum RC at
# the slow corner, nominal at typical, minimum RC at fast. Anything earlier gets the placement
# estimate.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[environment CLOCK_SLEW_SPEF ""] ne ""} {
    read_spef [environment CLOCK_SLEW_SPEF ""]
    set parasitics "read from [environment CLOCK_SLEW_SPEF {}]"
} elseif {$routed} {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    source scripts/extract_corner.tcl
    set parasitics [extract_corner $corner [file rootname $report_path].spef]
} else {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

set worst 0.0
set worst_pin ""
set over 0
foreach pin $sinks {
    set slew [expr {1000.0 * [get_property $pin slew_max]}]
    if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $limit_ps} {
        incr over
        if {$over <= 10 && $corner eq "typ"} {
            lappend lines [format "      %s %.1f ps" [get_full_name $pin] $slew]
        }
    }
}
set verdict [expr {$corner ne "typ" ? "info" : ($over ? "FAIL" : "pass")}]
lappend lines [format "%s  %s %s: clock-pin slew at most %.1f ps at %s, %d pins over %.0f ps, parasitics %s" \
    $verdict $mode $corner $worst $worst_pin $over $limit_ps $parasitics]
finish [expr {$verdict eq "FAIL"}]
