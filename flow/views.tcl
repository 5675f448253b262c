set view $::env(VIEW)
set design $::env(DESIGN)
set folder $::env(VIEWS)
set_thread_count $::env(THREADS)

# Libraries of one corner: the kit's cells and the SRAMs
proc read_corner_libraries {corner} {
    read_liberty [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
    set suffix [dict get {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C} $corner]
    foreach macro $::env(SRAM_MACROS) {
        read_liberty $::env(SRAM_DIR)/lib/${macro}_$suffix.lib
    }
}

# Rectangles {x0 y0 x1 y1} that cover the outline less the holes, one horizontal slab at a time
proc outline_less {outline holes} {
    lassign $outline left bottom right top
    set levels [list $bottom $top]
    foreach hole $holes {
        lassign $hole x0 y0 x1 y1
        lappend levels [expr {max($bottom, min($top, $y0))}] [expr {max($bottom, min($top, $y1))}]
    }
    set levels [lsort -integer -unique $levels]
    set open {}
    set rectangles {}
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set cuts {}
        foreach hole $holes {
            lassign $hole x0 y0 x1 y1
            if {$y0 < $high && $y1 > $low} {
                lappend cuts [list [expr {max($left, $x0)}] [expr {min($right, $x1)}]]
            }
        }
        set free {}
        set x $left
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut x0 x1
            if {$x0 > $x} {
                lappend free [list $x $x0]
            }
            set x [expr {max($x, $x1)}]
        }
        if {$x < $right} {
            lappend free [list $x $right]
        }
        # A run of slabs with the same free intervals becomes one rectangle each
        set next {}
        foreach interval $free {
            if {[dict exists $open $interval]} {
                dict set next $interval [dict get $open $interval]
            } else {
                dict set next $interval $low
            }
        }
        dict for {interval start} $open {
            if {![dict exists $next $interval]} {
                lappend rectangles [list [lindex $interval 0] $start [lindex $interval 1] $low]
            }
        }
        set open $next
    }
    dict for {interval start} $open {
        lappend rectangles [list [lindex $interval 0] $start [lindex $interval 1] $top]
    }
    return $rectangles
}

# ABSTRACT
# write_abstract_lef blocks every layer that the block uses over the whole outline, its own pins
# included. The obstruction is written again without the pin shapes and their minimum spacing, so
# that a router can reach the signal pins at the edge and the chip can land its TopVia2 on the
# supply straps. TopMetal2 is left free.
if {$view eq "abstract"} {
    read_db build/flow/final.odb
    set raw build/flow/views_abstract_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw

    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

    set file [open $raw]
    set text [read $file]
    close $file
    if {[regexp -all {\n  OBS\n} $text] != 1 || ![regexp {\n  OBS\n(.*?)\n  END\n} $text -> blocked]} {
        error "no single obstruction section in $raw"
    }
    set layers [regexp -all -inline {LAYER (\S+) ;} $blocked]
    set layers [lmap {match layer} $layers {set layer}]

    set holes {}
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set layer [$box getTechLayer]
                set spacing [$layer getSpacing]
                dict lappend holes [$layer getName] [list [expr {[$box xMin] - $spacing}] [expr {[$box yMin] - $spacing}] \
                    [expr {[$box xMax] + $spacing}] [expr {[$box yMax] + $spacing}]]
            }
        }
    }

    set section "\n  OBS\n"
    foreach layer $layers {
        set cut [expr {[dict exists $holes $layer] ? [dict get $holes $layer] : {}}]
        append section "    LAYER $layer ;\n"
        foreach rectangle [outline_less $outline $cut] {
            append section "     RECT [join [lmap value $rectangle {format %.3f [expr {double($value) / $units}]}]] ;\n"
        }
    }
    append section "  END\n"
    regsub {\n  OBS\n.*?\n  END\n} $text $section text

    set file [open $folder/$design.lef w]
    puts -nonewline $file $text
    close $file
    puts "abstract: obstructions on [join $layers {, }] less [dict size $holes] layers of pin shapes"
    exit
}

# TIMING MODEL
# One corner per session, as signoff times them. With several corners loaded, every model would get
# the slow corner's clock-to-output delays.
if {$view eq "model"} {
    set corner $::env(VIEW_CORNER)
    read_db build/flow/final.odb
    read_corner_libraries $corner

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

    set model $folder/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # SUPPLY PINS
    # write_timing_model takes VDD and VSS as plain input pins. They become pg_pin groups on the
    # voltages of the kit's cell library at this corner, and every signal pin names them.
    set library [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
    set file [open $library]
    set header [read $file 20000]
    close $file
    if {![regexp {\n\s*nom_voltage\s*:\s*([0-9.]+)\s*;} $header -> voltage]} {
        error "no nom_voltage in $library"
    }

    set file [open $model]
    set text [read $file]
    close $file
    if {![regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]} {
        error "no nom_voltage in $model"
    }
    foreach {supply type} {VDD primary_power VSS primary_ground} {
        set pattern "\n(\\s+)pin\\(\"$supply\"\\) \\{\n\\s+direction : input;\n\\s+capacitance : \[0-9.\]+;\n(\\s+)\\}\n"
        set replacement "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\2}\n"
        if {[regsub -all $pattern $text $replacement text] != 1} {
            error "no single input pin $supply in $model"
        }
    }
    set signal_pins [regsub -all {(\n(\s+)pin\("[^"]+"\) \{\n\s+direction : (?:input|output|inout);\n)} $text \
        "\\1\\2  related_power_pin : VDD;\n\\2  related_ground_pin : VSS;\n" text]
    set file [open $model w]
    puts -nonewline $file $text
    close $file
    puts "model $corner: VDD at $voltage V and VSS as supply pins, $signal_pins signal pins related to them"
    exit
}

# HAND-OFF CONSTRAINTS
# The flow's constraints count each port budget from the clock arrival at the register nearest the
# mean, through the signoff command's helper. The hand-off copy states the same budgets as plain
# figures at the ports: that register's late arrival for -max and its early arrival for -min, added
# to an input delay and taken from an output delay. The figures hold for this corner only.
if {$view eq "sdc"} {
    set mode $::env(VIEW_MODE)
    set corner $::env(VIEW_CORNER)
    set source [dict get [list func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
    read_db build/flow/final.odb
    read_corner_libraries $corner
    read_spef $folder/${design}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $source

    # CLOCK ARRIVALS
    set arrivals {}
    foreach clock {clk clk_cfg} {
        set reference [lindex [at_mean_arrival $clock] end]
        set name [get_full_name $reference]
        dict set arrivals $clock name $name
        dict set arrivals $clock max [get_property [get_pins $name] arrival_max_rise]
        dict set arrivals $clock min [get_property [get_pins $name] arrival_min_rise]
        puts [format "sdc %s %s: %s at %s, late %.3f ns, early %.3f ns" $mode $corner $clock $name \
            [dict get $arrivals $clock max] [dict get $arrivals $clock min]]
    }

    # PORT SLACKS
    # The read-back times the hand-off copy on the same parasitics and must find the same slacks.
    set record [open build/flow/views_sdc_${mode}_$corner.slacks w]
    foreach port [get_ports *] {
        if {[[[ord::get_db_block] findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} continue
        puts $record "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
    }
    close $record

    # REWRITE
    set file [open $source]
    set text [read $file]
    close $file
    if {[regsub {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s+(set_propagated_clock [^\n]+)\n\}} \
        $text {\1} text] != 1} {
        error "no single set_propagated_clock under ::clock_tree_built in $source"
    }
    set output [list "# Hand-off constraints of $design in $mode mode at the $corner corner, written by flow/views.tcl" \
        "# from $source on the final database with its parasitics at this corner"]
    set clock ""
    foreach line [split [string trimright $text] \n] {
        if {[string match "source *" $line]} {
            continue
        }
        if {[regexp {^set outside \[at_mean_arrival (\S+)\]$} $line -> clock]} {
            lappend output [format "# The budgets count from %s at %s, %.3f ns late and %.3f ns early" $clock \
                [dict get $arrivals $clock name] [dict get $arrivals $clock max] [dict get $arrivals $clock min]] \
                "# at this corner. An input delay is the budget plus that arrival, an output delay the budget less it."
            continue
        }
        if {[regexp {^(set_input_delay|set_output_delay) \{\*\}\$outside -(max|min) (\S+) (.+)$} $line -> command side budget ports]} {
            set latency [dict get $arrivals $clock $side]
            set figure [expr {$command eq "set_input_delay" ? $budget + $latency : $budget - $latency}]
            lappend output [format "%s -clock %s -%s %.3f %s" $command $clock $side $figure $ports]
            continue
        }
        if {![string match "#*" $line] && [regexp {\$|\{\*\}|at_mean_arrival|mean_clock_arrival|^\s*(if|set|proc|source) } $line]} {
            error "line left that needs the flow: $line"
        }
        if {$line ne "" || [lindex $output end] ne ""} {
            lappend output $line
        }
    }
    set file [open $folder/${design}_${mode}_$corner.sdc w]
    puts $file [join $output \n]
    close $file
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
set ports [lmap port $ports {expr {$port in {VDD VSS} ? [continue] : $port}}]

# LIBERTY
# The models are read as one cell at three corners, with the abstract as its master, and timed in
# a wrapper that drives the compute clock and the input stream and takes m_axis_tvalid out.
read_lef $::env(TECH_LEF)
read_lef $folder/$design.lef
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

# VDD and VSS are supply pins of the models and no signal pins
set model_pins [lmap pin [get_pins block/*] {get_property $pin lib_pin_name}]
set missing [lmap port $ports {expr {$port in $model_pins ? [continue] : $port}}]
set extra [lsort [lmap pin $model_pins {expr {$pin in $ports ? [continue] : $pin}}]]
judge [expr {[llength $ports] && ![llength $missing] && ![llength $extra]}] liberty/pins \
    "[llength $model_pins] model pins for [llength $ports] netlist signal ports, [llength $missing] missing [lrange $missing 0 4], [llength $extra] extra [lrange $extra 0 4]"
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
