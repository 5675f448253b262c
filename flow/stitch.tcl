# Scan chains by placement, sourced by the placement stage after global placement.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count $::env(SCAN_CHAINS)

# CLOCK DOMAINS
# A flop belongs to the clock port behind its clock gates and buffers.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master] || [string match sg13g2_lgcp* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        lappend flops $inst
    }
}

set domain [dict create]
foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {clk clk_cfg}} {
        error "[$inst getName] is clocked from '$port', not from clk or clk_cfg"
    }
    dict set domain $inst $port
}

# SYNCHRONISERS
# A synchroniser's first stage feeds its second stage and nothing else, so the chain goes from the
# first stage straight into the second and never ends on a first stage.
proc single_flop_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1} {
        return ""
    }
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![string match sg13g2_sdf* [[[$load getInst] getMaster] getName]]} {
        return ""
    }
    return [$load getInst]
}

set follower [dict create]
foreach inst $flops {
    if {[string match *sync_stage1* [$inst getName]]} {
        set second [single_flop_load $inst]
        if {$second eq ""} {
            error "synchroniser stage [$inst getName] does not feed exactly one flop"
        }
        dict set follower $inst $second
    }
}
set followers [dict values $follower]

# ITEMS
# A lone flop or a synchroniser pair, placed by its first flop.
proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / double($::units)}] [expr {$y / double($::units)}]]
}

set items {}
foreach inst $flops {
    if {$inst in $followers} continue
    set members [list $inst]
    if {[dict exists $follower $inst]} {
        lappend members [dict get $follower $inst]
    }
    lassign [location $inst] x y
    lappend items [list $x $y $members]
}

# CHAINS
# Each chain takes a horizontal band with an equal share of the flops and runs west to east
# through it, column by column in a serpentine. Its clk_cfg flops, all in the west, come first, and
# a lockup latch follows them.
set total [llength $flops]
set items [lsort -real -index 1 $items]
set bands {}
set band {}
set counted 0
foreach item $items {
    lappend band $item
    incr counted [llength [lindex $item 2]]
    if {$counted >= [expr {[llength $bands] + 1}] * $total / double($chain_count) && [llength $bands] < $chain_count - 1} {
        lappend bands $band
        set band {}
    }
}
lappend bands $band

set column_width 40.0
proc serpentine {items} {
    set keyed {}
    foreach item $items {
        lassign $item x y
        set column [expr {int($x / $::column_width)}]
        lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

# Scan ports in the order of their pins from south to north, so each band takes the nearest pair.
proc ports_by_height {pattern} {
    set found {}
    foreach term [$::block getBTerms] {
        if {![string match $pattern [$term getName]]} continue
        set box [[lindex [$term getBPins] 0] getBBox]
        lappend found [list [$box yMin] $term]
    }
    return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}
set scan_ins [ports_by_height scan_in*]
set scan_outs [ports_by_height scan_out*]
if {[llength $scan_ins] != $chain_count || [llength $scan_outs] != $chain_count} {
    error "expected $chain_count scan_in and scan_out ports"
}

set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]

proc new_net {name} {
    return [odb::dbNet_create $::block $name]
}

proc place_near {inst anchor} {
    lassign [$anchor getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set report [open build/flow/reports/scan_chains.txt w]
foreach band $bands scan_in $scan_ins {
    regexp {\[(\d+)\]} [$scan_in getName] -> index
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set order {}
    foreach clock {clk_cfg clk} {
        set part [lmap item $band {
            if {[dict get $domain [lindex $item 2 0]] ne $clock} continue
            set item
        }]
        foreach item [serpentine $part] {
            lappend order {*}[lindex $item 2]
        }
    }

    # Scan data from scan_in through every flop, with a lockup latch on the change of clock
    set source [$scan_in getNet]
    set previous ""
    set latches 0
    foreach inst $order {
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
            set name scan_lockup_$index
            set latch [odb::dbInst_create $::block $latch_master $name]
            set tie [odb::dbInst_create $::block $tie_master ${name}_tie]
            place_near $latch $inst
            place_near $tie $inst
            set high [new_net ${name}_reset_n]
            [$tie findITerm L_HI] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            set source [new_net ${name}_q]
            [$latch findITerm Q] connect $source
            incr latches
        }
        [$inst findITerm SCD] connect $source
        set source [[$inst findITerm Q] getNet]
        set previous $inst
    }

    # Last flop to scan_out, whose tie-low from the RTL goes once unused
    set old [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $source
    if {$old ne "NULL" && ![llength [$old getBTerms]]} {
        set loads [lmap iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} continue
            set iterm
        }]
        if {![llength $loads]} {
            foreach iterm [$old getITerms] {
                if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            if {![llength [$old getITerms]]} {
                odb::dbNet_destroy $old
            }
        }
    }

    set first [lindex $order 0]
    set last [lindex $order end]
    puts $report [format "chain %d %s -> %s flops %d lockups %d first %s last %s" $index [$scan_in getName] \
        [$scan_out getName] [llength $order] $latches [$first getName] [$last getName]]
}
close $report
