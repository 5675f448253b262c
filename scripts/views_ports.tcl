set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set folder $::env(VIEWS)
set model $::env(VIEW_MODEL)
set constraints $folder/${design}_func_$corner.sdc
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# WRAPPER
# The abstract and the model stand alone in a wrapper with the block's ports, so that the hand-off
# SDC applies as it stands, drivers, loads and derates included.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $folder/$design.lef
read_liberty [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
read_liberty $model
set file [open $folder/$design.v]
set text [read $file]
close $file
set declarations [regexp -all -inline -line {^\s*(?:input|output)\s+(?:\[\d+:\d+\]\s+)?\S+\s*;} $text]
set names [lmap line $declarations {string trimright [lindex $line end] ";"}]
set wrapper [open build/flow/views_ports_$corner.v w]
puts $wrapper "module views_ports ([join $names {, }]);"
foreach line $declarations {
    puts $wrapper "  [string trim $line]"
}
puts $wrapper "  $design block ([join [lmap name $names {format ".%s(%s)" $name $name}] {, }]);"
puts $wrapper "endmodule"
close $wrapper
read_verilog build/flow/views_ports_$corner.v
link_design views_ports
read_sdc $constraints
sta::find_delays

# BUDGETS
# The hand-off figure of a port's -max or -min delay, taken from the SDC text
set file [open $constraints]
set lines [split [read $file] \n]
close $file
proc budget {command side port} {
    foreach line $::lines {
        if {![regexp "^$command -clock \\S+ -$side (\\S+) \\\[get_ports (.+)\\\]$" $line -> figure patterns]} continue
        foreach pattern [string trim $patterns "\x7b\x7d"] {
            if {[string match [string map {\[ \\[ \] \\]} $pattern] $port]} {
                return $figure
            }
        }
    }
    return "-"
}

# BLOCK TIMING
# Port slacks of the read-back: the block's netlist and parasitics under the same SDC
set file [open build/flow/views_readback_func_$corner.slacks]
set flat {}
foreach line [split [string trim [read $file]] \n] {
    lassign $line name setup hold
    dict set flat $name [list $setup $hold]
}
close $file

# Largest or smallest model arc of one role in ns from the clocks to the ports of a group, at their loads
proc arc_bound {bound ports role side} {
    set values {}
    foreach port $ports {
        foreach edge [get_timing_edges -to block/$port] {
            foreach arc [$edge timing_arcs] {
                if {[$arc role] eq $role} {
                    lappend values [expr {[$edge arc_delay $arc [sta::cmd_scene] $side] * 1e9}]
                }
            }
        }
    }
    if {![llength $values]} {
        return "-"
    }
    return [format %.3f [tcl::mathfunc::$bound {*}$values]]
}

# PORT GROUPS
# Every signal port is in one group, except the clock ports, whose slack covers the paths inside
# the block, and the test inputs, which the functional SDC holds constant.
set groups {
    s_axis_*       {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}
    s_axis_tready  {s_axis_tready}
    m_axis_tready  {m_axis_tready}
    m_axis_*       {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}
    cfg_*          {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}
    cfg_ack        {cfg_ack}
    cfg_rdata      {cfg_rdata[*]}
    scan_in        {scan_in[*]}
    scan_out       {scan_out[*]}
    rst_*          {rst_n rst_cfg_n}
}
set grouped {}
foreach {label patterns} $groups {
    lappend grouped {*}[lmap port [get_ports $patterns] {get_full_name $port}]
}
set left {}
foreach name $names {
    foreach port [get_ports $name] {
        set port [get_full_name $port]
        if {$port ni $grouped && $port ni {clk clk_cfg scan_en scan_mode}} {
            lappend left $port
        }
    }
}
judge [expr {![llength $left] && [llength $grouped] == [llength [lsort -unique $grouped]]}] ports/$corner/groups \
    "[llength $grouped] ports in [expr {[llength $groups] / 2}] groups, [llength $left] left out [lrange $left 0 4]"

# An input that the netlist leaves unconnected has no path in the block. STA still gives it the
# negative of its input delay as setup slack, which no model can match, so it is left out.
set unconnected {}
foreach port $grouped {
    if {[get_property [get_ports $port] direction] eq "input" && [string first "($port)" $text] < 0
        && [string first "= $port;" $text] < 0} {
        lappend unconnected $port
    }
}
puts "ports/$corner/unconnected: [llength $unconnected] inputs without a load in the netlist, [join $unconnected {, }]"

# Port slacks {setup hold} and arrivals at the model's input pins of one reading
proc reading {ports} {
    set slacks {}
    foreach port $ports {
        dict set slacks $port [list [get_property [get_ports $port] slack_max] [get_property [get_ports $port] slack_min]]
    }
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells block] -filter "direction == input"] {
        foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
            set arrival [get_property $pin $property]
            if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
                dict set arrivals [get_full_name $pin] $property $arrival
            }
        }
    }
    return [list $slacks $arrivals]
}

# READINGS
# The hand-off SDC as it stands derates the model's delay arcs and applies its clock uncertainty at
# the model's checks, which the arcs already carry. That reading is shown for information. For the
# judged reading the instance's own derates are set to 1.0, which OpenSTA takes before the global
# ones, and a zero uncertainty on the model's clock pins replaces the clocks' own at its checks.
lassign [reading $grouped] again outside
set_timing_derate -early 1.0 -cell_delay [get_cells block]
set_timing_derate -late 1.0 -cell_delay [get_cells block]
set_timing_derate -early 1.0 -cell_check [get_cells block]
set_timing_derate -late 1.0 -cell_check [get_cells block]
set_clock_uncertainty 0 [get_pins {block/clk block/clk_cfg}]
lassign [reading $grouped] alone inside

# Nothing outside the model may change between the two readings
set moved 0.0
set where "any pin"
dict for {pin values} $outside {
    dict for {property arrival} $values {
        if {![dict exists $inside $pin $property]} {
            set moved Inf
            set where $pin
        } elseif {abs([dict get $inside $pin $property] - $arrival) > $moved} {
            set moved [expr {abs([dict get $inside $pin $property] - $arrival)}]
            set where $pin
        }
    }
}
judge [expr {[dict size $outside] && [dict size $inside] == [dict size $outside] && $moved <= 0.0001}] ports/$corner/outside \
    [format "arrivals at %d model input pins, largest change %.4f ns at %s" [dict size $inside] $moved $where]

# SLACKS
# The model must never time a port better than the block does. A port that the block times and the
# model does not counts as better.
set rows {}
foreach {label patterns} $groups {
    set ports [lmap port [get_ports $patterns] {get_full_name $port}]
    set direction [expr {[get_property [lindex [get_ports $patterns] 0] direction] eq "input" ? "input" : "output"}]
    foreach side {max min} check {setup hold} column {0 1} {
        set model {}
        set repeated {}
        set block {}
        set worst ""
        set difference -Inf
        set worst_repeated ""
        set difference_repeated -Inf
        foreach port $ports {
            if {$port in $unconnected} continue
            if {![dict exists $flat $port]} {
                judge 0 ports/$corner/$label/$check "no slack of the block at $port"
                continue
            }
            set through [lindex [dict get $alone $port] $column]
            set twice [lindex [dict get $again $port] $column]
            set own [lindex [dict get $flat $port] $column]
            if {![string is double -strict $through] || ![string is double -strict $twice] || ![string is double -strict $own]} {
                judge 0 ports/$corner/$label/$check "slack '$through' through the model, '$twice' with the SDC again and '$own' in the block at $port"
                continue
            }
            lappend model $through
            lappend repeated $twice
            lappend block $own
            if {$own == Inf && $through == Inf} continue
            if {$through - $own > $difference} {
                set difference [expr {$through - $own}]
                set worst $port
            }
            if {$twice - $own > $difference_repeated} {
                set difference_repeated [expr {$twice - $own}]
                set worst_repeated $port
            }
        }
        if {![llength $block]} {
            judge 0 ports/$corner/$label/$check "no connected port to compare"
            continue
        }
        set model [tcl::mathfunc::min {*}$model]
        set repeated [tcl::mathfunc::min {*}$repeated]
        set block [tcl::mathfunc::min {*}$block]
        if {$model == Inf && $block == Inf} {
            puts "ports/$corner/$label/$check: untimed in the block and through the model"
            continue
        }
        if {$direction eq "input"} {
            set arc [arc_bound max $ports $check $side]
            set command set_input_delay
        } else {
            set arc [arc_bound $side $ports "Reg Clk to Q" $side]
            set command set_output_delay
            set check "clock to output, $check"
        }
        set figures [lsort -unique [lmap port $ports {budget $command $side $port}]]
        judge [expr {$difference <= 0.001}] ports/$corner/$label/[lindex $check end] \
            [format "through the model %.3f ns, block %.3f ns, largest difference %+.4f ns at %s" $model $block $difference $worst]
        puts [format "info  ports/%s/%s/%s: with the SDC applied to the model again %.3f ns, block %.3f ns,\
            largest difference %+.4f ns at %s" $corner $label [lindex $check end] $repeated $block $difference_repeated \
            $worst_repeated]
        lappend rows [list $label $check $arc [join $figures ", "] [format %.3f $model] [format %.3f $block] \
            [format %+.3f $difference] $worst [format %.3f $repeated] [format %+.3f $difference_repeated]]
    }
}

# TABLE
set table $::env(VIEW_TABLE)
set header {ports check "model arc, ns" "SDC delay, ns" "slack through the model, ns" "slack of the block, ns" \
    "largest difference, ns" "at port" "SDC applied again, ns" "difference, ns"}
set widths [lmap column $header {string length $column}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set file [open $table w]
puts $file $rule
puts $file [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
puts $file $rule
foreach row $rows {
    puts $file [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
}
puts $file $rule
close $file

puts "\n$failures failed"
exit [expr {$failures ? 1 : 0}]
