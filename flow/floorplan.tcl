read_lef $::env(TECH_LEF)
read_lef $::env(STDCELL_LEF)
foreach macro $::env(SRAM_MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
source scripts/libraries.tcl

read_verilog build/flow/synth.v
link_design $::env(DESIGN)
read_sdc $::env(FUNC_SDC)

# Wire parasitics before extraction, as correlated for the kit by the installed flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ABC BUFFERS
# Synthesis buffers every net for its own wire model. Placement repairs the real loads instead.
remove_buffers

# TIE CELLS
# Synthesis leaves one tie cell for each constant, which holds the reset pins of all flops without a
# reset and the SRAMs' unused BIST inputs. Each load gets its own tie cell, which placement puts
# beside it.
repair_tie_fanout -separation 0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 0 sg13g2_tiehi/L_HI

# CORE SIZE
# Cell area counts every flop at its scan twin's size, since the scan stage swaps them all.
set block [ord::get_db_block]
set scan_flop [[ord::get_db] findMaster sg13g2_sdfrbpq_1]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match sg13g2_dfrbp* [$master getName]]} {
        set cell_area [expr {$cell_area + $scan_flop_area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set units [$block getDbUnitsPerMicron]
set cell_area [expr {$cell_area / $units / $units}]
set macro_area [expr {$macro_area / $units / $units}]

# The outline is frozen (specification, Floorplan): the die that 53% starting utilization gave the
# frozen netlist at 1.6:1, with the core inside a margin that holds the pins. The utilization that
# it gives is reported here and checked at the floorplan.
set margin $::env(CORE_MARGIN)
set site_width 0.48
set row_height 3.78
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin_x}]
set core_height [expr {$die_height - 2 * $margin_y}]
puts [format "cell area %.0f um2, macro area %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
# The cells' pins lie on a 0.48 um grid across and a 0.42 um grid up, so the routing tracks do too.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# MACROS
# Every SRAM has its pins along the bottom edge of its view (R0). The factor banks abut the north
# and south core edges with their pins towards the central band, the vector RAM at the east end of
# the south strip beside the output formatter. The response and Gram RAMs sit back to back in the
# west of the band, the response RAM's pins facing north and the Gram RAM's south.
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($units)}]
set core_bottom [expr {[$core yMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set core_top [expr {[$core yMax] / double($units)}]

proc macro_of {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![[$inst getMaster] isBlock]} {
        error "no macro instance $name"
    }
    return $inst
}

proc macro_size {inst} {
    set master [$inst getMaster]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
}

proc place_sram {inst x y orientation} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round($x / 0.005) * 5 * $units / 1000}] [expr {round($y / 0.005) * 5 * $units / 1000}]
    $inst setPlacementStatus FIRM
}

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {^u_factor_bank_(\d)\.} [$inst getName] -> number]} {
        lappend banks [list $number $inst]
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
if {[llength $banks] != 5} {
    error "expected five factor banks, found [llength $banks]"
}
set vector_ram [macro_of u_vector_ram.u_macro]
set response_ram [macro_of u_response_ram.u_macro]
set gram_ram [macro_of u_gram_ram.u_macro]

# Strips: the west macro flush with the west core edge, the east one flush with the east edge and
# the middle one centred, so both gaps of a strip are equal.
proc strip {macros side orientation} {
    global core_left core_right core_bottom core_top
    lassign [macro_size [lindex $macros 0]] width
    set middle [expr {round((($core_left + $core_right) / 2.0 - $width / 2.0) / 0.48) * 0.48}]
    foreach inst $macros x [list $core_left $middle {}] {
        lassign [macro_size $inst] width height
        if {$x eq ""} {
            set x [expr {$core_right - $width}]
        }
        set y [expr {$side eq "south" ? $core_bottom : $core_top - $height}]
        place_sram $inst $x $y $orientation
    }
}
strip [lrange $banks 0 2] north R0
strip [list [lindex $banks 3] [lindex $banks 4] $vector_ram] south MX

lassign [macro_size [lindex $banks 0]] bank_width bank_height
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top [expr {$core_top - $bank_height}]
set band_middle [expr {round(($band_bottom + $band_top) / 2.0 / $row_height) * $row_height}]
lassign [macro_size $response_ram] island_width island_height
set island_left [expr {round(($core_left + $::env(ISLAND_WEST_OFFSET)) / 0.48) * 0.48}]
place_sram $response_ram $island_left $band_middle MX
place_sram $gram_ram $island_left [expr {$band_middle - $island_height}] R0

# KEEP-OUTS
# Rows are cut under every macro and within its halo. Gaps between the macros of a strip are
# blocked as well, so that no logic fills the channels between them.
set halo $::env(MACRO_HALO)
cut_rows -halo_width_x $halo -halo_width_y $halo

proc macro_box {inst} {
    set box [$inst getBBox]
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
        [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

foreach row [list [lrange $banks 0 2] [list [lindex $banks 3] [lindex $banks 4] $vector_ram]] {
    foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
        lassign [macro_box $west] - west_bottom west_right west_top
        lassign [macro_box $east] east_left east_bottom - east_top
        set bottom [expr {max($west_bottom, $east_bottom)}]
        set top [expr {min($west_top, $east_top)}]
        if {$bottom < $core_bottom + 1} {
            set top [expr {$top + $halo}]
        } else {
            set bottom [expr {$bottom - $halo}]
        }
        create_blockage -region [list $west_right $bottom $east_left $top]
    }
}

# PINS
# Input stream, register port, clocks, resets and scan inputs on the west edge within the central
# band, from north to south: register port, input stream with the compute clock, test inputs.
# Output stream and scan outputs on the east edge, the output stream beside the vector RAM.
set pin_bottom [expr {$band_bottom + $halo}]
set pin_top [expr {$band_top - $halo}]
set pin_height [expr {$pin_top - $pin_bottom}]

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set found [lsort -dictionary [lmap term [[ord::get_db_block] getBTerms] {
            set name [$term getName]
            if {![string match $pattern $name]} continue
            set name
        }]]
        if {![llength $found]} {
            error "no port matches $pattern"
        }
        lappend names {*}$found
    }
    return $names
}

proc edge_segment {edge bottom top} {
    return [format "%s:%.2f-%.2f" $edge $bottom $top]
}

set west_groups [list \
    [list 0.62 0.98 {clk_cfg rst_cfg_n cfg_req cfg_write cfg_addr* cfg_ack cfg_wdata* cfg_rdata*}] \
    [list 0.26 0.60 {clk rst_n s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tdata*}] \
    [list 0.02 0.24 {scan_en scan_mode scan_in*}]]
set east_groups [list \
    [list 0.60 0.90 {scan_out*}] \
    [list 0.05 0.55 {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata*}]]
foreach {edge groups} [list left $west_groups right $east_groups] {
    foreach group $groups {
        lassign $group low high patterns
        set_io_pin_constraint -pin_names [ports $patterns] -group -order \
            -region [edge_segment $edge [expr {$pin_bottom + $low * $pin_height}] [expr {$pin_bottom + $high * $pin_height}]]
    }
}
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 2 -exclude top:* -exclude bottom:*

# ROUTING LAYERS
# Signals use Metal2 to Metal5. TopMetal1 carries the block's supply straps and TopMetal2 is the chip's.
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

report_design_area
write_db build/flow/floorplan.odb
