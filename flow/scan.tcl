source scripts/libraries.tcl
read_db build/flow/floorplan.odb
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]

# SCAN FLOPS
# Every flop becomes its scan twin from the Liberty test cells. This runs before the power grid,
# since the replacement crashes on IHP once the grid is built.
set_dft_config -max_chains $::env(SCAN_CHAINS) -clock_mixing clock_mix
scan_replace

set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_dfrbp* $name]} {
        lappend plain [$inst getName]
    } elseif {[string match sg13g2_sdf* $name]} {
        lappend scan_flops $inst
    }
}
if {[llength $plain]} {
    error "flops without a scan twin: [lrange $plain 0 9]"
}

# SCAN ENABLE
# scan_en drives the scan enable of every flop and the test enable of every clock gate. Synthesis
# tied the leaf gates' test enables low, and those ties go once nothing else uses them.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst $scan_flops {
    [$inst findITerm SCE] connect $scan_enable
}

set released {}
set gates 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SCE]
    set old [$test_enable getNet]
    if {$old ne "NULL" && $old ne $scan_enable} {
        $test_enable disconnect
        lappend released $old
    }
    $test_enable connect $scan_enable
    incr gates
}

# The released nets are taken in name order: the handles' own order follows memory addresses, which
# differ from run to run, and the order of deletion decides which ids later stages reuse.
set ties 0
foreach name [lsort -unique [lmap net $released {$net getName}]] {
    set net [$block findNet $name]
    set loads [lmap iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set iterm
    }]
    if {[llength $loads] || [llength [$net getBTerms]]} continue
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
            odb::dbInst_destroy $driver
            incr ties
        }
    }
    odb::dbNet_destroy $net
}

puts "scan flops [llength $scan_flops], clock gates on scan_en $gates, ties removed $ties"
write_db build/flow/scan.odb
