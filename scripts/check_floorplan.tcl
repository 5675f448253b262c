# Holds a placed database and the flow settings to the floorplan and scan targets of the plan.
# Usage: openroad -exit scripts/check_floorplan.tcl, with CHECKED_ODB and the settings in the environment.
read_db $::env(CHECKED_ODB)

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

proc microns {box} {
    return [list [expr {[$box xMin] / $::units}] [expr {[$box yMin] / $::units}] \
        [expr {[$box xMax] / $::units}] [expr {[$box yMax] / $::units}]]
}

lassign [microns [$block getDieArea]] die_left die_bottom die_right die_top
lassign [microns [$block getCoreArea]] core_left core_bottom core_right core_top

# OUTLINE AND UTILIZATION
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
judge [expr {$aspect >= 1.58 && $aspect <= 1.62}] die_aspect [format "%.3f (1.58 to 1.62)" $aspect]

set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set macros {}
set cells {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isCore]} {
        lappend cells $inst
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target $::env(CORE_UTILIZATION)
judge [expr {$utilization >= $target - 1 && $utilization <= $target + 12}] utilization \
    [format "%.1f%% of the core after placement (from %s%% at the floorplan, at most 12 points of repair)" $utilization $target]

# MACROS
# Each SRAM's pins lie along the bottom edge of its view, so the orientation tells where they face.
proc pin_side {inst} {
    set orient [$inst getOrient]
    switch $orient {
        R0 - MY { return south }
        MX - R180 { return north }
        default { return other }
    }
}

proc macro_named {pattern} {
    foreach inst $::macros {
        if {[string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    judge 0 macro "no macro matches $pattern"
    return ""
}

judge [expr {[llength $macros] == 8}] macros "[llength $macros] SRAM macros (8)"
set tolerance 0.01
set expected {
    u_factor_bank_0.* north R0 west
    u_factor_bank_1.* north R0 middle
    u_factor_bank_2.* north R0 east
    u_factor_bank_3.* south MX west
    u_factor_bank_4.* south MX middle
    u_vector_ram.* south MX east
}
foreach {pattern edge orient column} $expected {
    set inst [macro_named $pattern]
    if {$inst eq ""} continue
    lassign [microns [$inst getBBox]] left bottom right top
    set at_edge [expr {$edge eq "north" ? abs($top - $core_top) < $tolerance : abs($bottom - $core_bottom) < $tolerance}]
    set centre [expr {($left + $right) / 2.0}]
    set third [expr {($core_right - $core_left) / 3.0}]
    set actual [expr {$centre < $core_left + $third ? "west" : ($centre > $core_right - $third ? "east" : "middle")}]
    set facing [expr {$edge eq "north" ? "south" : "north"}]
    judge [expr {$at_edge && [$inst getOrient] eq $orient && $actual eq $column && [pin_side $inst] eq $facing}] macro/[$inst getName] \
        "[$inst getOrient] at the $edge edge, $actual, pins facing [pin_side $inst] (wanted $orient at the $edge edge, $column, pins facing $facing)"
}

set response [macro_named u_response_ram.*]
set gram [macro_named u_gram_ram.*]
if {$response ne "" && $gram ne ""} {
    lassign [microns [$response getBBox]] left bottom right top
    lassign [microns [$gram getBBox]] gram_left gram_bottom gram_right gram_top
    set offset [expr {$left - $core_left}]
    set island [expr {abs($gram_top - $bottom) < $tolerance && abs($gram_left - $left) < $tolerance}]
    judge [expr {$island && [pin_side $response] eq "north" && [pin_side $gram] eq "south" \
        && abs($offset - $::env(ISLAND_WEST_OFFSET)) <= 10}] macro/island \
        [format "response RAM pins %s over Gram RAM pins %s, back to back %s, %.1f um from the west core edge" \
        [pin_side $response] [pin_side $gram] [expr {$island ? "yes" : "no"}] $offset]
}

foreach inst $macros {
    lassign [microns [$inst getBBox]] left bottom right top
    set inside [expr {$left >= $core_left - $tolerance && $right <= $core_right + $tolerance \
        && $bottom >= $core_bottom - $tolerance && $top <= $core_top + $tolerance}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set overlaps {}
    foreach other $macros {
        if {$other eq $inst} continue
        lassign [microns [$other getBBox]] other_left other_bottom other_right other_top
        if {$left < $other_right - $tolerance && $other_left < $right - $tolerance \
            && $bottom < $other_top - $tolerance && $other_bottom < $top - $tolerance} {
            lappend overlaps [$other getName]
        }
    }
    judge [expr {$inside && $fixed && ![llength $overlaps]}] legal/[$inst getName] \
        "inside the core [expr {$inside ? "yes" : "no"}], [$inst getPlacementStatus], overlaps [expr {[llength $overlaps] ? $overlaps : "none"}]"
}

# KEEP-OUTS
# No cell within the halo of a macro, and a placement blockage over every gap of a strip.
set halo $::env(MACRO_HALO)
set intruders 0
foreach inst $cells {
    lassign [microns [$inst getBBox]] left bottom right top
    foreach macro $macros {
        lassign [microns [$macro getBBox]] macro_left macro_bottom macro_right macro_top
        if {$left < $macro_right + $halo - $tolerance && $macro_left - $halo + $tolerance < $right \
            && $bottom < $macro_top + $halo - $tolerance && $macro_bottom - $halo + $tolerance < $top} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] within $halo um of [$macro getName]"
            }
        }
    }
}
judge [expr {$intruders == 0}] halos "$intruders cells within $halo um of a macro"

set blockages [lmap blockage [$block getBlockages] {microns [$blockage getBBox]}]
foreach strip {north south} {
    set row [lsort -real -index 1 [lmap inst $macros {
        lassign [microns [$inst getBBox]] left bottom right top
        if {($strip eq "north" && abs($top - $core_top) > $tolerance) || ($strip eq "south" && abs($bottom - $core_bottom) > $tolerance)} continue
        list $inst $left $right
    }]]
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        set gap_left [lindex $west 2]
        set gap_right [lindex $east 1]
        set covered 0
        foreach box $blockages {
            lassign $box left bottom right top
            if {$left <= $gap_left + $tolerance && $right >= $gap_right - $tolerance} {
                set covered 1
            }
        }
        judge $covered gap/$strip [format "%.1f to %.1f um blocked" $gap_left $gap_right]
    }
}

# PINS
set band_bottom $core_bottom
set band_top $core_top
foreach inst $macros {
    lassign [microns [$inst getBBox]] left bottom right top
    if {abs($bottom - $core_bottom) < $tolerance} {
        set band_bottom [expr {max($band_bottom, $top)}]
    }
    if {abs($top - $core_top) < $tolerance} {
        set band_top [expr {min($band_top, $bottom)}]
    }
}

set sides {
    west {clk clk_cfg rst_n rst_cfg_n s_axis_* cfg_* scan_in* scan_en scan_mode}
    east {m_axis_* scan_out*}
}
foreach {side patterns} $sides {
    set wrong {}
    set count 0
    foreach term [$block getBTerms] {
        set name [$term getName]
        if {[$term getSigType] in {POWER GROUND}} continue
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        incr count
        foreach pin [$term getBPins] {
            lassign [microns [$pin getBBox]] left bottom right top
            set edge_ok [expr {$side eq "west" ? $left <= $die_left + $tolerance : $right >= $die_right - $tolerance}]
            set band_ok [expr {$bottom >= $band_bottom && $top <= $band_top}]
            if {!$edge_ok || !$band_ok} {
                lappend wrong $name
            }
        }
    }
    judge [expr {$count > 0 && ![llength $wrong]}] pins/$side \
        "$count ports on the $side edge within the central band, misplaced: [expr {[llength $wrong] ? [lrange $wrong 0 9] : "none"}]"
}

# ROUTING LAYERS
set allowed {Metal2 Metal3 Metal4 Metal5}
judge [expr {$::env(ROUTING_LAYERS) eq "Metal2-Metal5"}] layers/settings "signal layers $::env(ROUTING_LAYERS) (Metal2-Metal5)"
set outside {}
foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set supply [expr {[$term getSigType] in {POWER GROUND}}]
            if {($supply && $layer ne "TopMetal1") || (!$supply && $layer ni $allowed)} {
                lappend outside "[$term getName]:$layer"
            }
        }
    }
}
judge [expr {![llength $outside]}] layers/pins "signal pins on Metal2 to Metal5, supply pins on TopMetal1, others: [expr {[llength $outside] ? [lrange $outside 0 9] : "none"}]"
set top_metal2 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getGeometry] {
            set layer [$shape getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} {
                incr top_metal2
            }
        }
    }
}
judge [expr {$top_metal2 == 0}] layers/top_metal2 "$top_metal2 shapes on TopMetal2 (left to the chip)"

# SCAN CHAINS
# Each chain is traced from its scan_in port through the scan inputs to its scan_out port. Every
# change of clock along a chain, in either direction, needs a lockup latch that is open while the
# launching flop's clock is low and whose reset is tied off, so shifting holds for any skew between
# the clk and clk_cfg ports.
# Loads and ports of a net, through the buffers that repair put on it
proc buffered_loads {net} {
    set iterms {}
    set terms {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        lappend terms {*}[$current getBTerms]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend nets [[$inst findITerm X] getNet]
            } else {
                lappend iterms $iterm
            }
        }
    }
    return [list $iterms $terms]
}

proc next_scan_load {net} {
    foreach iterm [lindex [buffered_loads $net] 0] {
        set pin [[$iterm getMTerm] getName]
        set master [[[$iterm getInst] getMaster] getName]
        if {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dl* $master])} {
            return $iterm
        }
    }
    return ""
}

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
            if {[string match sg13g2_*lgcp* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# A net driven by a tie-high cell, directly or through buffers
proc tied_high {net} {
    while {$net ne "NULL"} {
        set next NULL
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master getName] eq "sg13g2_tiehi"} {
                return 1
            }
            if {[string match sg13g2_buf_* [$master getName]]} {
                set next [[[$iterm getInst] findITerm A] getNet]
            }
        }
        set net $next
    }
    return 0
}

set all_flops [lmap inst $cells {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set inst
}]
set plain [lmap inst $cells {
    if {![string match sg13g2_df* [[$inst getMaster] getName]]} continue
    set inst
}]
judge [expr {![llength $plain]}] scan/replaced "[llength $plain] flops without scan"

set lengths {}
set seen [dict create]
set hop_total 0.0
set hop_count 0
set hop_longest 0.0
set chain_count $::env(SCAN_CHAINS)
for {set index 0} {$index < $chain_count} {incr index} {
    set term [$block findBTerm "scan_in\[$index\]"]
    if {$term eq "NULL"} {
        judge 0 scan/chain$index "no port scan_in\[$index\]"
        continue
    }
    set net [$term getNet]
    set length 0
    set changes 0
    set unlocked 0
    set last ""
    set domain ""
    set end ""
    set latch_clock ""
    while {$net ne "NULL"} {
        set load [next_scan_load $net]
        if {$load eq ""} break
        set inst [$load getInst]
        if {[string match sg13g2_dl* [[$inst getMaster] getName]]} {
            set latched 1
            set latch_clock ""
            set gate [$inst findITerm GATE_N]
            set reset [$inst findITerm RESET_B]
            if {$gate ne "NULL" && $reset ne "NULL" && [tied_high [$reset getNet]]} {
                set latch_clock [clock_port [$gate getNet]]
            }
            set net [[$inst findITerm Q] getNet]
            continue
        }
        if {[dict exists $seen $inst]} {
            judge 0 scan/chain$index "[$inst getName] is in two chains or a loop"
            break
        }
        dict set seen $inst $index
        lassign [$inst getLocation] x y
        if {$last ne ""} {
            lassign [$last getLocation] last_x last_y
            set hop [expr {(abs($x - $last_x) + abs($y - $last_y)) / double([$block getDbUnitsPerMicron])}]
            set hop_total [expr {$hop_total + $hop}]
            incr hop_count
            set hop_longest [expr {max($hop_longest, $hop)}]
        }
        set clock [clock_port [[$inst findITerm CLK] getNet]]
        if {$domain ne "" && $clock ne $domain} {
            incr changes
            if {![info exists latched] || !$latched || $latch_clock ne $domain} {
                incr unlocked
            }
        }
        set latched 0
        set domain $clock
        set last $inst
        incr length
        set net [[$inst findITerm Q] getNet]
    }
    if {$net ne "NULL"} {
        foreach out [lindex [buffered_loads $net] 1] {
            if {$end eq "" || [string match scan_out* [$out getName]]} {
                set end [$out getName]
            }
        }
    }
    lappend lengths $length
    set ends_on_first_stage [expr {$last ne "" && [string match *sync_stage1* [$last getName]]}]
    judge [expr {$end eq "scan_out\[$index\]" && $unlocked == 0 && !$ends_on_first_stage}] scan/chain$index \
        "$length flops from scan_in\[$index\] to [expr {$end eq "" ? "no port" : $end}], $changes clock changes, $unlocked without a lockup latch on the launching clock, last [expr {$last eq "" ? "-" : [$last getName]}]"
}
if {[llength $lengths] == $chain_count} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    judge [expr {$spread <= 10.0}] scan/balance [format "chains of %d to %d flops, %.1f%% apart (10%%)" $shortest $longest $spread]
}
# Chains stitched in placement order have short hops: a chain that jumps across the band fills the
# horizontal layers with scan wiring.
set hop_mean [expr {$hop_count ? $hop_total / $hop_count : 0.0}]
judge [expr {$hop_count > 0 && $hop_mean <= 50.0}] scan/hops [format "mean flop-to-flop distance %.1f um (at most 50), longest %.0f um, %.2f m in all" \
    $hop_mean $hop_longest [expr {$hop_total / 1e6}]]
judge [expr {[dict size $seen] == [llength $all_flops]}] scan/coverage "[dict size $seen] of [llength $all_flops] scan flops on a chain"

set unenabled 0
set enable [[$block findBTerm scan_en] getNet]
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master] && ![string match sg13g2_slgcp* $master]} continue
    set net [[$inst findITerm SCE] getNet]
    # Buffers on the scan enable tree
    while {$net ne "NULL" && $net ne $enable} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            set net NULL
            break
        }
        set net [[$driver findITerm A] getNet]
    }
    if {$net eq "NULL"} {
        incr unenabled
    }
}
judge [expr {$unenabled == 0}] scan/enable "$unenabled scan flops or clock gates whose test enable is not on scan_en"

puts "\n$failures failed"
if {$failures} {
    exit 1
}
