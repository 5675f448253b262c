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

    set raw build/flow/views_${corner}_raw.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $raw
    set file [open $raw]
    set text [read $file]
    close $file
    set capacitances {}
    foreach {match pin capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{[^\{\}]*?capacitance : ([0-9.]+);} $text] {
        dict set capacitances $pin $capacitance
    }

    # ARC VALUES
    # write_timing_model sets the derates aside while it measures, leaves the clock uncertainty out
    # and writes only the late clock-to-output delay. The arcs are set again from the block's own
    # paths under the hand-off SDC, derates and uncertainty included, so that a chip that times the
    # model as it stands reads the block's own port slacks. A chip that derates the model again or
    # applies its own uncertainty at the model's checks counts them twice.
    set file [open $::env(FUNC_SDC)]
    set constraints [split [read $file] \n]
    close $file
    foreach line $constraints {
        if {[string match "set_driving_cell *" $line]} {
            eval $line
        }
    }
    puts [format "model %s: with the SDC's driving cells, setup WNS %.3f ns, hold WNS %.3f ns" $corner \
        [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]

    set clocks {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clocks [get_full_name $source] $clock
        }
    }

    # Input paths, derated
    set ends {}
    set unclocked {}
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {[dict exists $clocks $name]} continue
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
                if {![$end is_check] && ![$end is_path_delay]} {
                    error "$name reaches [get_full_name [$end pin]] through no setup or hold check"
                }
                if {[$end target_clk] eq "NULL"} {
                    lappend unclocked "$name to [get_full_name [$end pin]]"
                    continue
                }
                # From a port there is no launch clock path, so the skew is the capture clock's
                # latency and uncertainty alone, the uncertainty negative for setup.
                set latency [expr {[$end is_path_delay] ? "" : [$end target_clk_delay]}]
                set uncertainty [expr {[$end is_path_delay] ? 0 : -([$end clk_skew] + [$end target_clk_delay])}]
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                lappend ends [list $name $rf [get_name [$end target_clk]] [$end min_max] $data $latency [$end margin] \
                    $uncertainty]
            }
        }
    }

    # Output paths, derated
    set outputs {}
    foreach port [all_outputs] {
        foreach clock [all_clocks] {
            foreach rf {rise fall} {
                foreach end [find_timing_paths -from $clock -${rf}_to $port -path_delay min_max -group_path_count 1 \
                    -endpoint_path_count 1] {
                    dict set outputs [list [get_full_name $port] $rf [get_name $clock] [$end min_max]] \
                        [expr {[$end data_arrival_time] - [lindex [$clock waveform] 0]}]
                }
            }
        }
    }

    # Each arc counts from the model pin as a reader sees it, where the SDC's driving cell sees the
    # pin's capacitance alone. Every input port net is made that lumped load once the paths above
    # are taken, and the driving cell's derated delay is read there.
    foreach port [all_inputs] {
        set name [get_full_name $port]
        if {![dict exists $capacitances $name]} {
            error "no capacitance for input $name in $raw"
        }
        sta::set_pi_model [sta::get_port_pin $port] [dict get $capacitances $name] 0 0
    }
    sta::worst_slack_cmd max
    set drives {}
    foreach port [all_inputs] {
        set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $port]] -filter "direction == input"]
        if {![llength $loads]} continue
        foreach side {min max} {
            foreach rf {rise fall} {
                set arrival [tcl::mathfunc::$side {*}[lmap pin $loads {get_property $pin arrival_${side}_$rf}]]
                set start [get_property [sta::get_port_pin $port] arrival_${side}_$rf]
                if {abs($arrival) < 1e6 && abs($start) < 1e6} {
                    dict set drives [get_full_name $port] $side $rf [expr {($arrival - $start) * 1e-9}]
                }
            }
        }
    }

    set checks {}
    set uncertainties {}
    foreach end $ends {
        lassign $end name rf clock side data latency margin uncertainty
        set data [expr {$data - [dict get $drives $name $side $rf]}]
        if {$latency ne ""} {
            set source [get_full_name [get_property [get_clocks $clock] sources]]
            set latency [expr {$latency - [dict get $drives $source [expr {$side eq "max" ? "min" : "max"}] rise]}]
            dict set uncertainties "$clock [expr {$side eq "max" ? "setup" : "hold"}]" \
                [format %.4f [expr {($side eq "max" ? -$uncertainty : $uncertainty) * 1e9}]] 1
        } else {
            set latency 0
        }
        set key [list $name $rf $clock $side]
        set value [expr {($side eq "max" ? $data - $latency - $uncertainty : $latency - $data + $uncertainty) + $margin}]
        if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
            dict set checks $key $value
        }
    }
    dict for {check values} $uncertainties {
        if {[dict size $values] != 1} {
            error "more than one uncertainty for $check: [dict keys $values]"
        }
    }
    dict for {key arrival} $outputs {
        lassign $key name rf clock side
        set source [get_full_name [get_property [get_clocks $clock] sources]]
        dict set outputs $key [expr {$arrival - [dict get $drives $source $side rise]}]
    }
    puts "model $corner: [dict size $checks] setup and hold values, [dict size $outputs] clock-to-output delays,\
        [llength $unclocked] unclocked path ends left out ([join [lsort -unique $unclocked] {, }])"
    puts "model $corner: uncertainty in the setup and hold values,\
        [join [lmap {check values} $uncertainties {format "%s %s ns" $check [dict keys $values]}] {, }]"

    # ARCS
    # Setup and hold values are scalars. A check that the SDC declares false, such as hold between
    # the two clocks, has no path to take a value from and keeps write_timing_model's. A
    # clock-to-output table keeps its shape against load and moves to the block's delay at the SDC's
    # load plus the pin's own capacitance.
    # OpenSTA gives timing groups with the same pins, type and edges the tables of the first one, so
    # the early delays go into a group of their own for each output edge.
    proc table_value {index values at} {
        set i 1
        while {$i < [llength $index] - 1 && [lindex $index $i] < $at} {
            incr i
        }
        lassign [lrange $index $i-1 $i] x0 x1
        lassign [lrange $values $i-1 $i] y0 y1
        return [expr {$y0 + ($y1 - $y0) * ($at - $x0) / ($x1 - $x0)}]
    }
    set lines [split $text \n]
    set rewritten {}
    set untimed {}
    set pin ""
    for {set i 0} {$i < [llength $lines]} {incr i} {
        set line [lindex $lines $i]
        regexp {^\s+pin\("([^"]+)"\) \{$} $line -> pin
        if {![regexp {^(\s+)timing\(\) \{$} $line -> indent]} {
            lappend rewritten $line
            continue
        }
        set group {}
        while {[set line [lindex $lines [incr i]]] ne "$indent\}"} {
            if {$i >= [llength $lines]} {
                error "timing group of $pin not closed in $raw"
            }
            lappend group $line
        }
        if {![regexp {timing_type : (\w+);} [join $group \n] -> type]} {
            error "timing group without a type on $pin in $raw"
        }
        set related ""
        regexp {related_pin : "([^"]+)";} [join $group \n] -> related
        switch -- $type {
            setup_rising - hold_rising {
                set key [list $pin "" [get_name [dict get $clocks $related]] [expr {$type eq "setup_rising" ? "max" : "min"}]]
                set values {}
                foreach line $group {
                    regexp {^\s+(rise|fall)_constraint\(scalar\) \{$} $line -> rf
                    if {[regexp {^(\s+)values\("[-0-9.]+"\);$} $line -> inner]} {
                        lset key 1 $rf
                        if {[dict exists $checks $key]} {
                            set line [format {%svalues("%.5f");} $inner [expr {[dict get $checks $key] * 1e9}]]
                        } else {
                            lappend untimed "$pin $rf $type"
                        }
                    }
                    lappend values $line
                }
                lappend rewritten "${indent}timing() \{" {*}$values "$indent\}"
            }
            rising_edge {
                set load [expr {[sta::port_ext_pin_cap [get_ports $pin] max] * 1e12 + [dict get $capacitances $pin]}]
                foreach {side edges} {max {rise fall} min rise min fall} {
                    set values {}
                    set rf ""
                    foreach line $group {
                        if {[regexp {^\s+(cell|rise|fall)_(rise|fall|transition)\(\w+\) \{$} $line -> first second]} {
                            set table ${first}_$second
                            set rf [expr {$first eq "cell" ? $second : $first}]
                        }
                        if {$rf ne "" && $rf ni $edges} continue
                        regexp {^\s+index_1\("([^"]+)"\);$} $line -> index
                        if {[regexp {^(\s+)values\("([^"]+)"\);$} $line -> inner delays] && $table in {cell_rise cell_fall}} {
                            set key [list $pin $rf [get_name [dict get $clocks $related]] $side]
                            if {![dict exists $outputs $key]} {
                                error "no path of the block for the $table arc of $pin in $raw"
                            }
                            set index [split [string map {" " ""} $index] ,]
                            set delays [split $delays ,]
                            set offset [expr {[dict get $outputs $key] * 1e9 - [table_value $index $delays $load]}]
                            set line [format {%svalues("%s");} $inner [join [lmap delay $delays {format %.5f [expr {$delay + $offset}]}] ,]]
                        }
                        lappend values $line
                    }
                    lappend rewritten "${indent}timing() \{" {*}$values "$indent\}"
                }
            }
            min_clock_tree_path - max_clock_tree_path {
                lappend rewritten "${indent}timing() \{" {*}$group "$indent\}"
            }
            default {
                error "timing type $type on $pin in $raw"
            }
        }
    }
    set text [join $rewritten \n]
    puts "model $corner: [llength $untimed] setup and hold arcs that the SDC does not time kept as written\
        ([join $untimed {, }])"
    set model $folder/${design}_$corner.lib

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
