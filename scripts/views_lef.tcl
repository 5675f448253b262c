set design $::env(DESIGN)
set abstract $::env(VIEW_LEF)
set failures 0

proc judge {ok item text} {
    if {$ok} {
        puts "pass  $item: $text"
    } else {
        puts "FAIL  $item: $text"
        incr ::failures
    }
}

# Area covered by a list of rectangles {x0 y0 x1 y1}, overlaps counted once
proc union_area {rectangles} {
    set levels {}
    foreach rectangle $rectangles {
        lappend levels [lindex $rectangle 1] [lindex $rectangle 3]
    }
    set levels [lsort -integer -unique $levels]
    set area 0
    foreach low [lrange $levels 0 end-1] high [lrange $levels 1 end] {
        set spans {}
        foreach rectangle $rectangles {
            lassign $rectangle x0 y0 x1 y1
            if {$y0 <= $low && $y1 >= $high && $x1 > $x0} {
                lappend spans [list $x0 $x1]
            }
        }
        set covered 0
        set reach ""
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span x0 x1
            if {$reach eq "" || $x0 > $reach} {
                incr covered [expr {$x1 - $x0}]
                set reach $x1
            } elseif {$x1 > $reach} {
                incr covered [expr {$x1 - $reach}]
                set reach $x1
            }
        }
        incr area [expr {$covered * ($high - $low)}]
    }
    return $area
}

proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# DATABASE AND ABSTRACT
read_db build/flow/final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
lassign [corners $die] die_left die_bottom die_right die_top

read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    judge 0 lef/macro "no macro $design in $abstract"
    puts "\n$failures failed"
    exit 1
}
judge [expr {[$master getType] eq "BLOCK" && [$master getWidth] == $die_right - $die_left
    && [$master getHeight] == $die_top - $die_bottom}] lef/macro \
    [format "%s of class %s, %.3f x %.3f um (die %.3f x %.3f um)" $design [$master getType] [expr {[$master getWidth] / $units}] \
    [expr {[$master getHeight] / $units}] [expr {($die_right - $die_left) / $units}] [expr {($die_top - $die_bottom) / $units}]]
set width [$master getWidth]

# Pin shapes by name as {layer x0 y0 x1 y1}, and by layer as rectangles
set shapes {}
set pins_on {}
set types {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    dict set types $name [$mterm getSigType]
    dict set shapes $name {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            dict lappend shapes $name [list [$layer getName] {*}[corners $box]]
            dict lappend pins_on [$layer getName] [corners $box]
        }
    }
}

# SIGNAL PINS
# Every port of the database is a pin with the same shapes.
set ports {}
set moved {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    lappend ports $name
    set placed {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend placed [list [[$box getTechLayer] getName] {*}[corners $box]]
        }
    }
    if {![dict exists $shapes $name] || [lsort $placed] ne [lsort [dict get $shapes $name]]} {
        lappend moved $name
    }
}
set signal_pins [lmap name [dict keys $types] {expr {[dict get $types $name] in {POWER GROUND} ? [continue] : $name}}]
set extra [lmap name $signal_pins {expr {$name in $ports ? [continue] : $name}}]
judge [expr {[llength $ports] && ![llength $moved] && ![llength $extra]}] lef/pins \
    "[llength $signal_pins] signal pins for [llength $ports] ports of the database, [llength $moved] missing or moved [lrange $moved 0 4], [llength $extra] extra [lrange $extra 0 4]"

# EDGES AND LAYERS
# The input stream, the register port, the clocks, the resets and the scan inputs are on the west
# edge, the output stream and the scan outputs on the east edge, and signals on Metal1 to Metal5.
set sides {
    west {clk clk_cfg rst_n rst_cfg_n s_axis_* cfg_* scan_in* scan_en scan_mode}
    east {m_axis_* scan_out*}
}
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set placed {}
foreach {side patterns} $sides {
    set wrong {}
    set layers {}
    foreach name $signal_pins {
        set wanted 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted 1
            }
        }
        if {!$wanted} continue
        lappend placed $name
        if {![llength [dict get $shapes $name]]} {
            lappend wrong "$name (no shape)"
        }
        foreach shape [dict get $shapes $name] {
            lassign $shape layer x0 y0 x1 y1
            dict incr layers $layer
            set at_edge [expr {$side eq "west" ? $x0 == 0 : $x1 == $width}]
            if {!$at_edge || $layer ni $signal_layers} {
                lappend wrong "$name ($layer at [expr {$x0 / $units}] to [expr {$x1 / $units}] um)"
            }
        }
    }
    judge [expr {[llength $layers] && ![llength $wrong]}] lef/edge/$side \
        "pin shapes by layer $layers, [llength $wrong] off the $side edge or off Metal1 to Metal5 [lrange $wrong 0 4]"
}
set unplaced [lmap name $signal_pins {expr {$name in $placed ? [continue] : $name}}]
judge [expr {![llength $unplaced]}] lef/edge/assigned "[llength $unplaced] signal pins on no specified edge [lrange $unplaced 0 4]"

# SUPPLY PINS
# VDD and VSS are the TopMetal1 straps of the power grid, and nothing else.
foreach {supply type} {VDD POWER VSS GROUND} {
    if {![dict exists $types $supply]} {
        judge 0 lef/supply/$supply "no such pin"
        continue
    }
    set layers [lsort -unique [lmap shape [dict get $shapes $supply] {lindex $shape 0}]]
    set straps {}
    foreach swire [[$block findNet $supply] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
                lappend straps [corners $box]
            }
        }
    }
    set uncovered 0
    foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set covered 0
        foreach shape [dict get $shapes $supply] {
            lassign $shape layer px0 py0 px1 py1
            if {$px0 <= $x0 && $py0 <= $y0 && $px1 >= $x1 && $py1 >= $y1} {
                set covered 1
                break
            }
        }
        if {!$covered} {
            incr uncovered
        }
    }
    judge [expr {[dict get $types $supply] eq $type && $layers eq "TopMetal1" && [llength $straps] && !$uncovered}] \
        lef/supply/$supply "USE [dict get $types $supply] (wanted $type), [llength [dict get $shapes $supply]] shapes on\
        [join $layers {, }], [llength $straps] TopMetal1 straps of the database, $uncovered of them not under the pin"
}

# OBSTRUCTIONS
# Each layer is blocked over the outline, apart from its pin shapes and their minimum spacing.
set blocked {}
foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} continue
    dict lappend blocked [$layer getName] [corners $box]
}
set outline [list 0 0 $width [$master getHeight]]
set outline_area [expr {wide($width) * [$master getHeight]}]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set layer [$tech findLayer $name]
    set spacing [$layer getSpacing]
    set rectangles [expr {[dict exists $blocked $name] ? [dict get $blocked $name] : {}}]
    set pins [expr {[dict exists $pins_on $name] ? [dict get $pins_on $name] : {}}]
    set kept {}
    set near 0
    foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        set x0 [expr {max(0, $x0 - $spacing)}]
        set y0 [expr {max(0, $y0 - $spacing)}]
        set x1 [expr {min($width, $x1 + $spacing)}]
        set y1 [expr {min([$master getHeight], $y1 + $spacing)}]
        lappend kept [list $x0 $y0 $x1 $y1]
        foreach rectangle $rectangles {
            lassign $rectangle rx0 ry0 rx1 ry1
            if {$rx0 < $x1 && $rx1 > $x0 && $ry0 < $y1 && $ry1 > $y0} {
                incr near
            }
        }
    }
    set open [expr {$outline_area - [union_area [concat $rectangles $kept]]}]
    judge [expr {[llength $rectangles] && !$near && $open == 0}] lef/obstruction/$name \
        [format "%d rectangles, %d within %.2f um of %d pin shapes, %.3f um2 of the outline neither blocked nor kept for a pin" \
        [llength $rectangles] $near [expr {$spacing / $units}] [llength $pins] [expr {$open / $units / $units}]]
}

# TOPMETAL2
set used {}
foreach name {TopVia2 TopMetal2} {
    if {[dict exists $blocked $name] || [dict exists $pins_on $name]} {
        lappend used $name
    }
}
judge [expr {![llength $used]}] lef/topmetal2 "shapes on [expr {[llength $used] ? [join $used {, }] : {neither TopVia2 nor TopMetal2}}]"

puts "\n$failures failed"
exit [expr {$failures ? 1 : 0}]
