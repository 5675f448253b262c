# Deliberate fault for the floorplan check: turns factor bank 0 to face the die edge and moves
# scan_out[0] to the north edge. Usage: openroad -exit scripts/damage_floorplan.tcl, with
# DAMAGED_FROM and DAMAGED_TO in the environment.
read_db $::env(DAMAGED_FROM)

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match u_factor_bank_0.* [$inst getName]]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
set die [$block getDieArea]
foreach pin [[$block findBTerm "scan_out\[0\]"] getBPins] {
    set box [$pin getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set layer [[lindex [$pin getBoxes] 0] getTechLayer]
    foreach shape [$pin getBoxes] {
        odb::dbBox_destroy $shape
    }
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
    odb::dbBox_create $pin $layer $x [expr {[$die yMax] - $width}] [expr {$x + $height}] [$die yMax]
}
write_db $::env(DAMAGED_TO)
