# Deliberate fault for the scan chain check: removes the first lockup latch from its chain and moves
# the second one onto the capturing clock. Usage: openroad -exit scripts/damage_scan_lockup.tcl,
# with DAMAGED_FROM and DAMAGED_TO in the environment.
read_db $::env(DAMAGED_FROM)

set block [ord::get_db_block]
set latches [lsort [lmap inst [$block getInsts] {
    if {![string match scan_lockup_* [$inst getName]] || [string match *_tie [$inst getName]]} continue
    set inst
}]]
if {[llength $latches] < 2} {
    error "expected two lockup latches, found [llength $latches]"
}

# FIRST LATCH REMOVED
# Its input net goes straight to the flop that it fed.
set latch [lindex $latches 0]
set input [[$latch findITerm D] getNet]
set output [[$latch findITerm Q] getNet]
foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    $iterm disconnect
    $iterm connect $input
}
puts "removed [$latch getName]"
odb::dbInst_destroy $latch
odb::dbNet_destroy $output

# SECOND LATCH ON THE CAPTURING CLOCK
# The flop after the latch is clocked by the capturing domain.
set latch [lindex $latches 1]
set next ""
foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
        set next [$iterm getInst]
    }
}
set gate [$latch findITerm GATE_N]
$gate disconnect
$gate connect [[$next findITerm CLK] getNet]
puts "moved [$latch getName] onto the clock of [$next getName]"

write_db $::env(DAMAGED_TO)
