source scripts/libraries.tcl
read_db build/flow/pdn.odb
read_sdc $::env(FUNC_SDC)

# Wire parasitics before extraction, as correlated for the kit by the installed flow
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)
set_dont_use $::env(REPAIR_DONT_USE)
file mkdir build/flow/reports

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY)]
if {$::env(PLACE_TIMING_DRIVEN)} {
    lappend options -timing_driven
}
if {$::env(PLACE_ROUTABILITY_DRIVEN)} {
    lappend options -routability_driven
}
global_placement {*}$options

# SCAN CHAINS
source flow/stitch.tcl

# Lockup latches and their ties join the supply nets
global_connect
write_db build/flow/global_place.odb
