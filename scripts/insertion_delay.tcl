# Usage: openroad -exit scripts/insertion_delay.tcl, with CLOCK_ODB and CLOCK_CORNER (slow, typical or
# fast) and the flow settings in the environment. One corner is loaded per run, as signoff does.
set corner $::env(CLOCK_CORNER)
set library [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set_thread_count $::env(THREADS)
proc environment {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

read_db $::env(CLOCK_ODB)
read_liberty $library
foreach macro $::env(SRAM_MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_suffix.lib
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# PARASITICS
# A routed database is extracted as the block is signed (scripts/extract_corner.tcl): maximum RC at
# the slow corner, nominal at typical, minimum RC at fast. Anything earlier gets the placement
# estimate.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
source scripts/extract_corner.tcl
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set spef_dir [environment CLOCK_SPEF_DIR [file dirname $::env(CLOCK_ODB)]]
    file mkdir $spef_dir
    set parasitics [extract_corner $corner $spef_dir/[file rootname [file tail $::env(CLOCK_ODB)]]_clock_$corner.spef]
} else {
    set_wire_rc -clock -resistance $::env(CLOCK_WIRE_RES) -capacitance $::env(CLOCK_WIRE_CAP)
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires at the tree stage's fitted RC"
}

# SINKS
# Clock pins of the registers and SRAMs behind clk. Clock gates and the lockup latches are left out.
set registers {}
set macros {}
foreach pin [get_pins -of_objects [get_cells *] -filter "is_clock == 1"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match sg13g2_sdf* $master]} {
        lappend registers $pin
    } elseif {[string match RM_IHPSG13_* $master]} {
        lappend macros $pin
    }
}
report_wns -digits 3 > /dev/null

proc arrival {pin kind} {
    set value [get_property $pin arrival_${kind}_rise]
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
        error "no clock arrival at [get_full_name $pin]: $value"
    }
    return $value
}

proc on_clk {pin} {
    set clocks [get_property $pin clocks]
    return [expr {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk"}]
}

set clocked [lmap pin $registers {
    if {![on_clk $pin]} continue
    set pin
}]
judge [expr {[llength $clocked] > 0}] sinks "[llength $clocked] register clock pins on clk ($parasitics)"

# Each SRAM has one clock pin on clk, the BIST clock being tied off
set macro_cells [lsort -unique [lmap pin $macros {get_full_name [get_cells -of_objects $pin]}]]
set macros [lmap pin $macros {
    if {![on_clk $pin]} continue
    set pin
}]
judge [expr {[llength $macros] == [llength $macro_cells] && [llength $macros] > 0}] sinks/sram \
    "[llength $macros] SRAM clock pins on clk for [llength $macro_cells] SRAMs"

# INSERTION DELAY
set latest 0.0
set earliest 1e9
set total 0.0
foreach pin $clocked {
    set late [arrival $pin max]
    set early [arrival $pin min]
    set total [expr {$total + $late}]
    if {$late > $latest} {
        set latest $late
        set latest_pin [get_full_name $pin]
    }
    if {$early < $earliest} {
        set earliest $early
        set earliest_pin [get_full_name $pin]
    }
}
set mean [expr {$total / max(1, [llength $clocked])}]
puts [format "corner %s: latest %.3f ns at %s, earliest %.3f ns at %s, mean %.3f ns, spread %.3f ns" \
    $corner $latest $latest_pin $earliest $earliest_pin $mean [expr {$latest - $earliest}]]

# SRAM CLOCKS
# Lead of each macro's clock over the mean register arrival, which covers most of the macro's input hold
set leads {}
foreach pin $macros {
    set lead [expr {$mean - [arrival $pin min]}]
    lappend leads $lead
    puts [format "  %-36s %.3f ns, lead %.3f ns" [get_full_name $pin] [arrival $pin min] $lead]
}
if {[llength $leads]} {
    puts [format "corner %s: SRAM lead %.3f to %.3f ns" $corner [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
}

# CLOCK SLEW
set slowest 0.0
foreach pin [concat $clocked $macros] {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
        set slowest $slew
        set slowest_pin [get_full_name $pin]
    }
}
puts [format "corner %s: clock pin slew at most %.0f ps at %s" $corner [expr {$slowest * 1000}] $slowest_pin]

# LIMIT
# The specification's 2.7 ns holds at the slow corner. The other corners are reported only.
if {$corner eq "slow"} {
    judge [expr {$latest <= $::env(INSERTION_LIMIT)}] insertion/slow \
        [format "latest clock arrival %.3f ns (at most %s ns)" $latest $::env(INSERTION_LIMIT)]
}

puts "\n$failures failed"
if {$failures} {
    exit 1
}
