# Timing, congestion and pictures of the placed design; reads build/flow/place.odb and writes nothing back.
source scripts/libraries.tcl
read_db build/flow/place.odb
read_sdc $::env(FUNC_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(ROUTING_LAYERS)

# TIMING AT PLACEMENT
estimate_parasitics -placement
puts "placement parasitics"
report_wns -max -digits 3
report_tns -max -digits 3

# CONGESTION
# Layer adjustments for the router only: the placer would read them as inflated cells.
foreach adjustment $::env(LAYER_ADJUSTMENT) {
    lassign [split $adjustment =] layer value
    set_global_routing_layer_adjustment $layer $value
}
global_route -allow_congestion -verbose -congestion_iterations 5 -congestion_report_file build/flow/reports/place_congestion.rpt
estimate_parasitics -global_routing
puts "global route parasitics"
report_wns -max -digits 3
report_tns -max -digits 3

# PICTURES
save_image -width 2400 -display_option {Layers/TopMetal1 false} -display_option {Layers/TopVia1 false} build/flow/place.png
save_image -width 2400 -display_option {Layers/TopMetal1 false} -display_option {"Heat Maps/Routing Congestion" true} \
    build/flow/place_congestion.png
