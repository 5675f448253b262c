set corner $::env(VIEW_CORNER)
set design $::env(DESIGN)
set folder $::env(VIEWS)
set constraints $folder/${design}_func_$corner.sdc

# WRAPPER
# The abstract and the model stand alone in a wrapper with the block's ports, so that the hand-off
# SDC applies as it stands, drivers, loads and derates included.
read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
read_lef $folder/$design.lef
read_liberty [dict get [list slow $::env(STDCELL_SLOW_LIB) typical $::env(STDCELL_TYPICAL_LIB) fast $::env(STDCELL_FAST_LIB)] $corner]
read_liberty $folder/${design}_$corner.lib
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
    error "no $command -$side for $port in $::constraints"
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

# Largest or smallest model arc of one role in ns from the clock to the ports of a group, at their loads
proc arc_bound {bound clock ports role side} {
    set values {}
    foreach port $ports {
        foreach edge [get_timing_edges -from block/$clock -to block/$port] {
            foreach arc [$edge timing_arcs] {
                if {[$arc role] eq $role} {
                    lappend values [expr {[$edge arc_delay $arc [sta::cmd_scene] $side] * 1e9}]
                }
            }
        }
    }
    if {![llength $values]} {
        error "no $role arc from $clock to [lindex $ports 0]"
    }
    return [tcl::mathfunc::$bound {*}$values]
}

set groups {
    s_axis_*  {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}  clk      input
    m_axis_*  {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}  clk      output
    cfg_ack   {cfg_ack}                                     clk_cfg  output
}
set rows {}
foreach {label patterns clock direction} $groups {
    set ports [lmap port [get_ports $patterns] {get_full_name $port}]
    foreach side {max min} {
        if {$direction eq "input"} {
            set check [expr {$side eq "max" ? "setup" : "hold"}]
            set arc [arc_bound max $clock $ports $check $side]
            set command set_input_delay
        } else {
            set check [expr {$side eq "max" ? "clock to output, setup" : "clock to output, hold"}]
            set arc [arc_bound $side $clock $ports "Reg Clk to Q" max]
            set command set_output_delay
        }
        set figures [lsort -unique -real [lmap port $ports {budget $command $side $port}]]
        set model [tcl::mathfunc::min {*}[lmap port $ports {get_property [get_ports $port] slack_$side}]]
        set block [tcl::mathfunc::min {*}[lmap port $ports {lindex [dict get $flat $port] [expr {$side eq "max" ? 0 : 1}]}]]
        lappend rows [list $label $check [format %.3f $arc] [join $figures ", "] [format %.3f $model] [format %.3f $block] \
            [format %+.3f [expr {$model - $block}]]]
        puts [join [lindex $rows end] " | "]
    }
}

# TABLE
set header {ports check "model arc, ns" "SDC delay, ns" "slack through the model, ns" "slack of the block, ns" "difference, ns"}
set widths [lmap column $header {string length $column}]
foreach row $rows {
    set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
set table [open $folder/port_budgets_$corner.rst w]
puts $table $rule
puts $table [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
puts $table $rule
foreach row $rows {
    puts $table [string trimright [join [lmap width $widths cell $row {format "%-*s" $width $cell}] "  "]]
}
puts $table $rule
close $table
