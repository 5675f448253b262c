yosys -import

set design $::env(DESIGN)
set liberty $::env(STDCELL_SLOW_LIB)
set out build/flow

# LIBRARIES
# Kit cells that the RTL instantiates and the SRAM macros stay black boxes.
read_liberty -lib $liberty
foreach macro $::env(SRAM_MACROS) {
    read_liberty -lib $::env(SRAM_DIR)/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
read_slang --top $design --keep-hierarchy {*}$::env(RTL_FILES)
hierarchy -check -top $design
setattr -set keep 1 t:RM_IHPSG13_*

# Units of the top, for the cell count by unit
set units [open $out/synth_units.txt w]
foreach module [tee -q -s result.string select -list-mod =*] {
    foreach cell [tee -q -s result.string select -list $design/t:$module] {
        puts $units "[lindex [split $cell /] 1] [lindex [split $module \$] 0]"
    }
}
close $units

# COARSE
synth -top $design -flatten -booth -noabc -run :fine
chformal -remove
delete t:\$print

# FINE
# Kogge-Stone carry trees for the adders, Booth encoding for any multiply left as an operator
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
opt -purge

# CLOCK GATES
# Enables that hold 16 or more flops get a leaf gate. Its test enable is tied low here and moved to
# scan_en by the scan stage.
clockgate -pos sg13g2_slgcp_1 GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOPS
# Each flop takes the name of the register bit that it drives, so equivalence matches them by name.
splitnets
yosys rename -wire t:\$_*DFF*
set dont_use {}
foreach cell $::env(DONT_USE) {
    lappend dont_use -dont_use $cell
}
dfflibmap -liberty $liberty {*}$dont_use
opt

# LOGIC
# The installed flow's area script maps for delay (dch, map, sizing) and gave faster logic on this kit
# than the default script. The buffers that it adds for its own wire model are removed at the floorplan.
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
tee -o $out/synth_check.txt check
tee -o $out/synth_stat.txt stat -liberty $liberty
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
write_json $out/synth.json
