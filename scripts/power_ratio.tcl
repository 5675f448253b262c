set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set windows $::env(POWER_RATIO_WINDOWS)

read_db $::env(POWER_RATIO_ODB)

# TYPICAL CORNER
# signoff takes power at the kit's typical corner, 1.2 V and 25 C.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [[$inst getMaster] getName]
    }
}
foreach macro [lsort -unique $macros] {
    read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_sdc $::env(FUNC_SDC)

# PARASITICS
# Estimated from placement with the flow's wire model, since no extraction is read here
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# Every pin takes the transitions and the share of time high of its net in the window.
proc annotate {path} {
    set table [open $path]
    gets $table header
    if {![regexp {^window_ns ([0-9.eE+-]+)$} $header -> window_ns] || $window_ns <= 0} {
        error "no window length in $path"
    }
    set activity [dict create]
    while {[gets $table line] >= 0} {
        lassign $line name toggles duty
        dict set activity $name [list $toggles $duty]
    }
    close $table

    set pins 0
    set annotated 0
    foreach net [get_nets *] {
        set net_pins [get_pins -quiet -of_objects $net]
        set count [llength $net_pins]
        incr pins $count
        set name [get_full_name $net]
        if {!$count || ![dict exists $activity $name]} continue
        lassign [dict get $activity $name] toggles duty
        set_power_activity -pins $net_pins -density [expr {$toggles / $window_ns}] -duty $duty
        incr annotated $count
    }
    return [list $window_ns $pins $annotated]
}

proc power_of {} {
    set groups [dict create]
    # report_power prints its table and returns nothing
    sta::redirect_string_begin
    report_power -digits 6
    set text [sta::redirect_string_end]
    foreach line [split $text \n] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)} \
            $line -> group internal switching leakage total]} {
            dict set groups $group $total
        }
    }
    foreach group {Sequential Combinational Clock Macro Total} {
        if {![dict exists $groups $group]} {
            error "no $group row in report_power"
        }
    }
    return $groups
}

set lines {}
set failures 0
set standard {}
foreach {name path} $windows {
    lassign [annotate $path] window_ns pins annotated
    set share [expr {$pins ? 100.0 * $annotated / $pins : 0.0}]
    set groups [power_of]
    set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
    lappend standard $cells
    lappend lines [format "%-5s window %.1f ns, %d of %d pins annotated (%.1f%%)" $name $window_ns $annotated $pins $share]
    lappend lines [format "      sequential %.4f mW, combinational %.4f mW, clock %.4f mW, standard cells %.4f mW, macros %.4f mW (left out)" \
        [expr {1e3 * [dict get $groups Sequential]}] [expr {1e3 * [dict get $groups Combinational]}] \
        [expr {1e3 * [dict get $groups Clock]}] [expr {1e3 * $cells}] [expr {1e3 * [dict get $groups Macro]}]]
    if {$share < 95.0} {
        lappend lines [format "FAIL  %s window annotates %.1f%% of the pins (95%%)" $name $share]
        incr failures
    }
}

# RATIO
# The specification's limit on idle standard-cell power, as a share of full load
set limit 15.0
lassign $standard full idle
if {$full > 0} {
    set ratio [expr {100.0 * $idle / $full}]
    set ok [expr {$ratio <= $limit}]
    lappend lines [format "%s  idle_power_ratio %.2f%% (idle %.4f mW over full load %.4f mW, at most %.0f%%)" \
        [expr {$ok ? "pass" : "FAIL"}] $ratio [expr {1e3 * $idle}] [expr {1e3 * $full}] $limit]
    if {!$ok} {
        incr failures
    }
} else {
    lappend lines "FAIL  no full-load power"
    incr failures
}
lappend lines "$failures failed"

set report [open $::env(POWER_RATIO_TABLE) w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
if {$failures} {
    exit 1
}
