# Routing

source $::env(FLOW_DIR)/settings.tcl
read_stage 4_cts

# Route signals on M2 to M7 and clock trunks on M4 to M7; M8 and M9 carry only supplies
set_routing_layers -signal $signal_layers -clock $clock_layers

# Derate every layer by the kit's quarter. Over the back-to-back macro pairs M6 is the only
# free horizontal layer, so the global routes overflow its derated capacity there, and the
# router's own check below judges whether the real tracks have room.
set_global_routing_layer_adjustment $signal_layers 0.25

# Count the overflowing gcell edges that a global route leaves from the router's own statement
# of it (the route_overflow hook), which stops the stage where that statement or the
# congestion report that it names cannot be read
source $::env(ROUTE_OVERFLOW_TCL)

file delete $reports/5_route_congestion.rpt $reports/5_route_congestion_repaired.rpt
route_overflow_begin
global_route -verbose -congestion_report_file $reports/5_route_congestion.rpt
set overflow_global [route_overflow_end $reports/5_route_congestion.rpt full]
puts "5_route: $overflow_global overflowing gcell edges after global routing"

# Repair timing on the global routes, then route the changed nets again
estimate_parasitics -global_routing
global_route -start_incremental
repair_all

# Repair sizes registers in place, and one that grows into a clock buffer that the clock tree
# stage made FIRM beside it cannot move away from it (run r17-a stopped here). Release those
# buffers, let legalization move the ones that overlap, and make them FIRM again.
set firm_clock_buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && ([string match clkbuf_* $name] || [string match sram_clock_buffer* $name])} {
        lappend firm_clock_buffers $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $firm_clock_buffers {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
route_overflow_begin
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repaired.rpt
set overflow_repaired [route_overflow_end $reports/5_route_congestion_repaired.rpt incremental]
global_connect

estimate_parasitics -global_routing
report_stage 5_route_global

puts "5_route: $overflow_repaired overflowing gcell edges after repair"

# Route in detail only when the routes have room and timing on the global routes is nearly
# met. The floor lies 60 ps below zero, because the global routes read about 16 ps worse than
# the extracted detailed routes, and the ECO stage repairs the rest on real wires.
if {[info exists ::env(PRE_DETAIL_ROUTE_TCL)]} {
    source $::env(PRE_DETAIL_ROUTE_TCL)
}
set route_slack_floor -60.0
set global_slack [worst_slack -max -corner slow]
if {$global_slack < $route_slack_floor} {
    error [format "5_route: setup slack %.1f ps on the global routes is below %.1f ps; read the paths before detailed routing" \
        $global_slack $route_slack_floor]
}

# Route in detail below M8, curing antenna violations on the way
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/5_route_drc.rpt -verbose 1
check_antennas -report_file $reports/5_route_antennas.rpt
report_router_violations 5_route $reports/5_route_drc.rpt

# Report the routed design on extracted wires
time_extracted 5_route
report_stage 5_route
report_hold_buffers 5_route
write_stage 5_route
