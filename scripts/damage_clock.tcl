# Deliberate fault for the insertion-delay check: a chain of twelve small buffers between the clk port
# and the trunk, well over 1 ns at the slow corner. Usage: openroad -exit scripts/damage_clock.tcl,
# with DAMAGED_FROM and DAMAGED_TO in the environment.
read_db $::env(DAMAGED_FROM)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_1]
set port_net [[$block findBTerm clk] getNet]
set loads [lmap iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
}]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]

set net $port_net
for {set index 0} {$index < 12} {incr index} {
    set buffer [odb::dbInst_create $block $master clock_damage_$index]
    $buffer setLocation [expr {[$box xMax] + 40000}] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_damage_$index]
    [$buffer findITerm X] connect $net
}
foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
}
write_db $::env(DAMAGED_TO)
