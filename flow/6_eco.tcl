# Timing ECO on the routed design

source $::env(FLOW_DIR)/settings.tcl
read_stage 5_route
time_extracted 6_eco_before

# Find what the routed design still misses
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
set port_clock [worst_port_clock slow]
puts [format "6_eco: before the ECO setup %.1f ps, hold %.1f ps, %d slew, load or fanout misses, port clocks %.1f ps off" \
    $setup_slack $hold_slack $limit_misses $port_clock]

# Give the registers at both ends of every path that misses setup their SLVT twins, which
# share the footprint and pins, so no cell moves. Three repair rounds left the last ends 7 ps
# short with their registers still LVT.
proc swap_missing_ends_to_slvt {} {
    set swapped 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 500 -slack_max 0] {
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set master [get_property $cell ref_name]
            if {[regexp {^(SDFH.*)_ASAP7_75t_L$} $master -> base]} {
                replace_cell $cell ${base}_ASAP7_75t_SL
                incr swapped
            }
        }
    }
    puts "6_eco: $swapped registers on missing paths swapped to SLVT"
}

# Repair in place and route only the nets that changed. Cells that are legal stay where
# they are, and the sliced registers are fixed. A round can leave a few ends short, because
# the new wires differ from their estimate, so repeat it up to three times.
set eco_rounds 3
for {set round 1} {$round <= $eco_rounds} {incr round} {
    if {$setup_slack >= 0 && $hold_slack >= 0 && $limit_misses == 0 && abs($port_clock) <= $port_clock_window} {
        break
    }
    swap_missing_ends_to_slvt
    global_route -start_incremental
    balance_port_clocks 6_eco
    repair_all
    check_placement -verbose
    global_route -end_incremental
    global_connect

    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/6_eco_drc.rpt -verbose 1
    report_router_violations 6_eco $reports/6_eco_drc.rpt
    time_extracted 6_eco

    set setup_slack [worst_slack -max -corner slow]
    set hold_slack [worst_slack -min -corner fast]
    set limit_misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    set port_clock [worst_port_clock slow]
    puts [format "6_eco: after round %d setup %.1f ps, hold %.1f ps, %d slew, load or fanout misses, port clocks %.1f ps off" \
        $round $setup_slack $hold_slack $limit_misses $port_clock]
}

# Hold SLVT under the plan's 28 % of the cells, with some room for later repairs, and keep
# 10 ps of setup slack for the difference to sign-off's extraction
set slvt_share_aim 25.0
recover_slvt 6_eco $slvt_share_aim 10.0

report_stage 6_eco
report_hold_buffers 6_eco
report_port_clocks 6_eco
write_stage 6_eco
