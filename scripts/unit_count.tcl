yosys -import

set design $::env(DESIGN)
set liberty $::env(STDCELL_SLOW_LIB)
set out build/flow/units
file mkdir $out

# LIBRARIES
read_liberty -lib $liberty
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
read_slang --top $design --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -set keep 1 t:RM_IHPSG13_*

# Modules before synthesis, for the ports of each unit and the nets of the top. The flat netlist
# names a flop after any net that it drives, which can be a net of the top or another unit's input.
select jd_*
write_json -selected $out/elaborated.json
select -clear

# UNITS
# Every instance of the top stays a module of its own. Modules below a unit are flattened into it,
# as in the flat synthesis.
setattr -set keep_hierarchy 1 $design/t:jd_*

# SYNTHESIS
# The commands of flow/synth.tcl, with its settings, on the design with its units kept
synth -top $design -flatten -booth -noabc -run :fine
chformal -remove
delete t:\$print
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
splitnets
yosys rename -wire t:\$_*DFF*
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER)"
puts $constraints "set_load $::env(ABC_LOAD_PF)"
close $constraints
abc -script $::env(ABC_SCRIPT) -liberty $liberty {*}$dont_use -constr $out/abc.constr -D 10000
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X

# REPORTS
tee -o $out/hierarchical_stat.txt stat
check -assert -mapped
write_json $out/hierarchical.json
