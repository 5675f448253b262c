source scripts/libraries.tcl
read_db build/flow/scan.odb

# SUPPLY NETS
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both join VDD.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows join the TopMetal1 straps through stacked vias. The TopMetal1 straps
# are the block's supply pins, fed by the chip's TopMetal2 grid where they cross it, and TopMetal2
# stays free for that grid. Metal5 runs parallel to the rails, so it carries supply straps only over
# the SRAMs and is left to signals elsewhere.
#
# Static drop, per rail: with some 30 mW in the cells over the 2.7 x 1.0 mm band (9 uA per 1000 um2),
# a Metal1 rail (0.44 um, 0.31 ohm/um) carries 3.5e-8 A/um and drops i r p^2 / 8, 0.05 mV between
# straps 100 um apart. A 6 um TopMetal1 strap (0.0035 ohm/um) carries a 100 um column, 9.3e-7 A/um,
# and drops 0.01 mV between chip straps 150 um apart. Each SRAM draws a few mA through more than 40
# Via4 arrays of at least 20 cuts at 20 ohm each, under 1 mV. The sum stays far below 36 mV (3% of
# 1.2 V), so the strap width is set by current density (TopMetal1 15 mA/um) and the pitch by the
# stacked vias, which each block a few routing tracks on Metal2 to Metal5.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4.0}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRIDS
# The supply pins of each SRAM run upright on Metal4: VDD! within 39 um of the pin edge, VDDARRAY!
# over the rest, VSS! over the whole height. Metal5 straps 7.5 um apart cross both parts in any
# orientation and rise to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::env(SRAM_MACROS) -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Cells are not placed yet, so only the grid itself is checked here
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db build/flow/pdn.odb
