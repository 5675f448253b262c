set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set folder $::env(VIEWS)
set constraints $::env(VIEW_SDC_FILE)
set_thread_count $::env(THREADS)
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# STAND-ALONE TEXT
# Plain SDC commands only: no variable, no sourced file and no procedure of the flow.
set commands {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate set_case_analysis
    set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_false_path}
set file [open $constraints]
set text [read $file]
close $file
regsub -all {\\\n\s*} $text " " text
set lines [split $text \n]
set foreign {}
set counts {}
foreach line $lines {
    if {[regexp {^\s*(#|$)} $line]} continue
    set command [lindex [split [string trim $line]] 0]
    if {$command ni $commands || [regexp {\$|\{\*\}} $line]} {
        lappend foreign $line
        continue
    }
    dict incr counts $command
}
judge [expr {![llength $foreign] && [dict size $counts]}] sdc/$mode/$corner/text \
    "commands [dict get $counts], [llength $foreign] other lines [lrange $foreign 0 2]"

# NETLIST AND PARASITICS
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_liberty [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
set suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$suffix.lib
}
read_verilog $folder/$design.v
link_design $design
read_spef $folder/${design}_$corner.spef

# READ
# The reader only warns on a name that matches nothing, so every message of read_sdc counts.
utl::teeStringBegin
set error [catch {read_sdc $constraints} message]
set messages [utl::teeStringEnd]
set complaints [regexp -all -inline -line {^.*(?:ERROR|Error|WARNING|Warning|not found).*$} $messages]
if {$error} {
    lappend complaints $message
}
judge [expr {!$error && ![llength $complaints]}] sdc/$mode/$corner/matches \
    "[llength $complaints] errors and warnings of read_sdc [lrange $complaints 0 2]"

# PORT SLACKS
# The flow's own constraints on the final database gave these slacks at every port. The plain
# figures are rounded to 1 ps, so the hand-off copy must come within 2 ps of them.
set record build/flow/views_sdc_${mode}_$corner.slacks
set file [open $record]
set expected [split [string trim [read $file]] \n]
close $file
set worst 0.0
set worst_port ""
set different {}
set output [open $::env(VIEW_SLACKS) w]
foreach line $expected {
    lassign $line name flow_max flow_min
    set port [get_ports -quiet $name]
    if {![llength $port]} {
        lappend different "$name missing"
        continue
    }
    set own_max [get_property $port slack_max]
    set own_min [get_property $port slack_min]
    puts $output "$name $own_max $own_min"
    foreach flow [list $flow_max $flow_min] own [list $own_max $own_min] {
        if {![string is double -strict $flow] || ![string is double -strict $own] || abs($flow) > 1e6 || abs($own) > 1e6} {
            if {$flow ne $own} {
                lappend different "$name $flow against $own"
            }
            continue
        }
        if {abs($flow - $own) > $worst} {
            set worst [expr {abs($flow - $own)}]
            set worst_port $name
        }
    }
}
close $output
judge [expr {[llength $expected] > 0 && $worst <= 0.002 && ![llength $different]}] sdc/$mode/$corner/slacks \
    [format "%d ports, slacks within %.4f ns of the flow's constraints (largest at %s), %d unlike %s" [llength $expected] \
    $worst $worst_port [llength $different] [lrange $different 0 2]]

puts "\n$failures failed"
exit [expr {$failures ? 1 : 0}]
