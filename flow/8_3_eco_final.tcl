# Functional ECO: last repair on the routed wires, and the final views

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_edit.tcl
read_stage 8_2_eco_route
foreach corner {slow fast} {
    read_spef -corner $corner $results/8_2_eco_route.spef
}
set start_places [eco_read_places $results/eco_start_places.txt]
set start_inputs [eco_read_inputs $results/eco_start_inputs.txt]
set eco_rewired [eco_read_rewired $results/eco_rewired_pins.txt]
set eco_released [eco_read_names $results/eco_released_nets.txt]

# Repair what the extracted wires still miss, on the ECO's own cells and nets. The fill that the
# ECO placed makes room for the repair's cells and is put back after it.
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "8_3_eco_final: before repair setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack < 0 || $hold_slack < 0} {
    global_route -start_incremental
    eco_remove_own_fill
    eco_confine_repair
    repair_timing -setup -skip_cell_moves -skip_placing_again
    for {set round 0} {$round < 4 && [worst_slack -max -corner slow] < 0 && [eco_release_missing_starts]} {incr round} {
        eco_release_repair
        eco_confine_repair
        repair_timing -setup -skip_cell_moves -skip_placing_again
    }
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin 0 -skip_cell_moves -skip_placing_again
    set_dont_use [get_lib_cells $barred_cells]
    eco_release_repair
    eco_legalize_new
    filler_placement -prefix ECO_FILLER_ $::eco_fill_cells
    global_connect
    check_placement -verbose
    global_route -end_incremental

    set bottom_layer [lindex [split $signal_layers -] 0]
    set top_layer [lindex [split $signal_layers -] 1]
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $reports/8_3_eco_final_drc.rpt -verbose 1
    check_antennas -report_file $reports/8_3_eco_final_antennas.rpt
    report_router_violations 8_3_eco_final $reports/8_3_eco_final_drc.rpt
}
eco_check_places $start_places
eco_check_inputs $start_inputs $eco_rewired $eco_released
eco_write_names $results/eco_released_nets.txt [dict keys $eco_released]

# Report timing on extracted wires at both corners
time_extracted 8_3_eco_final
report_stage 8_3_eco_final
report_hold_buffers 8_3_eco_final
report_port_clocks 8_3_eco_final
report_clock_skew > $reports/8_3_eco_final_skew.rpt

# Write the database, layout, netlists and constraints
write_stage 8_3_eco_final
write_verilog -include_pwr_gnd $results/8_3_eco_final_pg.v
write_sdc $results/8_3_eco_final.sdc
eco_write_list $results/eco_added_cells.txt [eco_added_cells $start_places]
