# Deliberate fault for the scan shift check: the scan inputs of a flop in chain 1 and a flop in chain 2 change places.
read_db $::env(DAMAGED_FROM)

set block [ord::get_db_block]

proc scan_load {net} {
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {($pin eq "SCD" && [string match sg13g2_sdf* $master]) || ($pin eq "D" && [string match sg13g2_dl* $master])} {
                return $iterm
            }
        }
    }
    error "scan path from [$net getName] ends"
}

proc flop_in_chain {chain position} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set flops 0
    while 1 {
        set iterm [scan_load $net]
        set inst [$iterm getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
            incr flops
            if {$flops == $position} {
                return $iterm
            }
        }
        set net [[$inst findITerm Q] getNet]
    }
}

set first [flop_in_chain 1 200]
set second [flop_in_chain 2 600]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
puts "swapped the scan inputs of [[$first getInst] getName] and [[$second getInst] getName]"
write_db $::env(DAMAGED_TO)
