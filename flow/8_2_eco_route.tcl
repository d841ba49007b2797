# Functional ECO: detailed routing of the changed nets

source $::env(FLOW_DIR)/settings.tcl
read_stage 8_1_eco_place

# Route the changed nets in detail. Nets that the ECO did not touch keep their wires.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/8_2_eco_route_drc.rpt -verbose 1
check_antennas -report_file $reports/8_2_eco_route_antennas.rpt
report_router_violations 8_2_eco_route $reports/8_2_eco_route_drc.rpt

# Report the routed design on extracted wires
time_extracted 8_2_eco_route
report_stage 8_2_eco_route
report_hold_buffers 8_2_eco_route
write_stage 8_2_eco_route
