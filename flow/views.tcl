set view $::env(VIEW)
set design $::env(DESIGN)
set folder build/flow/views
set_thread_count $::env(THREADS)

# ABSTRACT
# Every layer that the block uses, TopMetal1 included, is blocked over the whole outline apart from
# the pins. The chip still lands its TopVia2 on the supply pins, and routes over the block on
# TopMetal2 only.
if {$view eq "abstract"} {
    read_db build/flow/final.odb
    write_abstract_lef -bloat_occupied_layers $folder/$design.lef
    exit
}

# TIMING MODEL
# One corner per session, as signoff times them. With several corners loaded, every model would get
# the slow corner's clock-to-output delays.
if {$view ne "check"} {
    set corner $view
    set library [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
    set sram_suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]

    read_db build/flow/final.odb
    read_liberty $library
    foreach macro $::env(SRAM_MACROS) {
        read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_suffix.lib
    }

    # PARASITICS
    # The kit's rules are nominal. The slow corner takes maximum RC and the fast corner minimum RC, as
    # the nominal capacitance scaled by ECO_CAP_SCALE_SLOW and ECO_CAP_SCALE_FAST.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(ECO_RULES)
    set spef $folder/${design}_$corner.spef
    write_spef $spef
    set scale [dict get [list slow $::env(ECO_CAP_SCALE_SLOW) typical 1 fast $::env(ECO_CAP_SCALE_FAST)] $corner]
    if {$scale != 1} {
        set file [open $spef]
        set text [read $file]
        close $file
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" text]} {
            error "no capacitance unit in $spef"
        }
        set file [open $spef w]
        puts -nonewline $file $text
        close $file
        unset text
    }
    read_spef $spef

    # CONSTRAINTS
    # The parasitics are read first, because the port budgets count from the mean clock arrival.
    set ::clock_tree_built 1
    read_sdc $::env(VIEWS_SDC)
    puts [format "corner %s: setup WNS %.3f ns, hold WNS %.3f ns, capacitance scale %s" $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}] $scale]

    write_timing_model -library_name ${design}_$corner -cell_name $design $folder/${design}_$corner.lib
    exit
}

# READ-BACK
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# FILES
foreach file $::env(VIEW_FILES) {
    set size [expr {[file exists $file] ? [file size $file] : 0}]
    judge [expr {$size > 0}] file/[file tail $file] "$size bytes"
}

# NETLIST PORTS
set netlist [open $folder/$design.v]
set text [read $netlist]
close $netlist
set ports {}
foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;} $text] {
    if {$range eq ""} {
        lappend ports $name
        continue
    }
    regexp {\[(\d+):(\d+)\]} $range -> first last
    for {set bit [expr {min($first, $last)}]} {$bit <= max($first, $last)} {incr bit} {
        lappend ports "$name\[$bit\]"
    }
}

# LEF PINS
# Signal pins must lie on the signal layers and the supply pins on TopMetal1.
read_lef $::env(TECH_LEF)
read_lef $folder/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    judge 0 lef/macro "no macro $design in $folder/$design.lef"
    puts "\n$failures failed"
    exit 1
}
judge [expr {[$master getType] eq "BLOCK"}] lef/macro "$design of class [$master getType]"
set tech [ord::get_db_tech]
set signal_levels [lmap layer [split $::env(ROUTING_LAYERS) -] {[$tech findLayer $layer] getRoutingLevel}]
set signal_pins {}
set misplaced {}
set layers {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set pin_layers {}
    set shapes 0
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend pin_layers [[$box getTechLayer] getName]
                incr shapes
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        judge [expr {$pin_layers eq "TopMetal1"}] lef/supply/$name \
            "[$mterm getSigType] pin, $shapes shapes on [join $pin_layers {, }]"
        continue
    }
    lappend signal_pins $name
    foreach layer $pin_layers {
        dict incr layers $layer
    }
    set levels [lmap layer $pin_layers {[$tech findLayer $layer] getRoutingLevel}]
    if {![llength $levels] || [tcl::mathfunc::min {*}$levels] < [lindex $signal_levels 0]
        || [tcl::mathfunc::max {*}$levels] > [lindex $signal_levels 1]} {
        lappend misplaced "$name ([join $pin_layers {, }])"
    }
}
foreach supply {VDD VSS} {
    if {[$master findMTerm $supply] eq "NULL"} {
        judge 0 lef/supply/$supply "no such pin"
    }
}
judge [expr {[llength $signal_pins] && ![llength $misplaced]}] lef/layers \
    "signal pins by layer: $layers, [llength $misplaced] outside $::env(ROUTING_LAYERS) [lrange $misplaced 0 4]"
set missing [lmap port $ports {expr {$port in $signal_pins ? [continue] : $port}}]
set extra [lmap pin $signal_pins {expr {$pin in $ports ? [continue] : $pin}}]
judge [expr {[llength $ports] && ![llength $missing] && ![llength $extra]}] lef/pins \
    "[llength $signal_pins] signal pins for [llength $ports] netlist ports, [llength $missing] missing, [llength $extra] extra [lrange [concat $missing $extra] 0 4]"

# LIBERTY
# The models are read as one cell at three corners and timed in a wrapper that drives the compute
# clock and the input stream and takes m_axis_tvalid out.
define_corners slow typical fast
foreach corner {slow typical fast} {
    read_liberty -corner $corner $folder/${design}_$corner.lib
}
set wrapper [open build/flow/views_check.v w]
puts $wrapper "module views_check (clk, data, valid);
  input clk;
  input \[63:0\] data;
  output valid;
  $design block (.clk(clk), .s_axis_tdata(data), .m_axis_tvalid(valid));
endmodule"
close $wrapper
read_verilog build/flow/views_check.v
link_design views_check

# write_timing_model takes every port of the database, so the supplies come in as pins without arcs
set model_pins [lmap pin [get_pins block/*] {get_property $pin lib_pin_name}]
set missing [lmap port $ports {expr {$port in $model_pins ? [continue] : $port}}]
set extra [lsort [lmap pin $model_pins {expr {$pin in $ports ? [continue] : $pin}}]]
judge [expr {[llength $ports] && ![llength $missing] && $extra eq {VDD VSS}}] liberty/pins \
    "[llength $model_pins] model pins for [llength $ports] netlist ports and [join $extra {, }], [llength $missing] missing [lrange $missing 0 4]"
sta::find_delays

# Largest value in ns over both edges of the arcs of one role, or nothing where there is no such arc
proc arc_value {from to role corner side} {
    set values {}
    foreach edge [get_timing_edges -from block/$from -to block/$to] {
        foreach arc [$edge timing_arcs] {
            if {[$arc role] eq $role} {
                lappend values [expr {[$edge arc_delay $arc [sta::find_scene $corner] $side] * 1e9}]
            }
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$values]
}

set output {}
foreach corner {slow typical fast} {
    set delay [arc_value clk m_axis_tvalid "Reg Clk to Q" $corner max]
    set setup [arc_value clk s_axis_tdata\[0\] setup $corner max]
    set hold [arc_value clk s_axis_tdata\[0\] hold $corner min]
    if {$delay eq "" || $setup eq "" || $hold eq ""} {
        judge 0 liberty/$corner "missing arc: clk to m_axis_tvalid '$delay', s_axis_tdata\[0\] setup '$setup', hold '$hold'"
        continue
    }
    dict set output $corner $delay
    judge 1 liberty/$corner \
        [format "clk to m_axis_tvalid %.3f ns, s_axis_tdata\[0\] setup %.3f ns, hold %.3f ns" $delay $setup $hold]
}

# A fast model written with the slow corner also loaded carries the slow clock-to-output delays
if {[dict exists $output slow] && [dict exists $output fast]} {
    set slow [dict get $output slow]
    set fast [dict get $output fast]
    judge [expr {$fast < 0.9 * $slow}] liberty/corners \
        [format "clock to output fast %.3f ns against slow %.3f ns (%.0f%%)" $fast $slow [expr {100.0 * $fast / $slow}]]
}

puts "\n$failures failed"
exit [expr {$failures ? 1 : 0}]
