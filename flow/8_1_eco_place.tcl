# Functional ECO: netlist change, placement, scan and repair

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/eco_edit.tcl

# Start from the frozen design's final database
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START_DB)
read_constraints
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(ECO_START_DB)].spef
}
set block [ord::get_db_block]
set eco_start_slack [list [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
puts [format "8_1_eco_place: start setup %.1f ps (slow), hold %.1f ps (fast)" {*}$eco_start_slack]
source $::env(ECO_PLAN)

# Note every start cell's place, so that the stage can show that none moved
set start_places [eco_record_places]
eco_write_places $results/eco_start_places.txt $start_places
set start_inputs [eco_record_inputs]
set eco_rewired [dict create]
set eco_released [dict create]

# Track the nets that change from here on, for incremental global routing with the layers and
# derating of the routing stage
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -start_incremental

# Build the new cones and registers, move the changed registers onto them, and take out
# the old cone cells that no longer reach a load
eco_build_cones
eco_build_registers
eco_reconnect_changed
set removed [eco_sweep_dead_cells]
eco_write_list $results/eco_removed_cells.txt $removed
write_db $results/8_1_eco_netlist.odb

# Place the new cells in free sites next to the logic they join. Fill comes out only where
# the new cells land, and every start cell is locked while the legalizer runs.
eco_seed_places
eco_clear_fill_near_new 4.0
eco_place_new
eco_rehook_clocks
write_db $results/8_1_eco_placed.odb

# Time the placed change with estimated wires on every net
estimate_parasitics -placement
report_stage 8_1_eco_placed

# Stitch the new flops into the shortest chains beside them
eco_stitch_new_registers $::env(ECO_START_CHAINS) $results/scan_chains.txt

# Let repair buffer the start nets that new cells join
eco_release_shared_nets

# Repair slew, load, setup and hold on the ECO's own cells and nets, with the delay cells free
# for hold alone
eco_confine_repair
repair_design
set_opt_config -area_per_period 20 -close_reachable 1
repair_timing -setup -skip_cell_moves -skip_placing_again

# Where paths still miss, release the nets of their start registers and repair setup again
for {set round 0} {$round < 4 && [worst_slack -max -corner slow] < 0 && [eco_release_missing_starts]} {incr round} {
    eco_release_repair
    eco_confine_repair
    repair_timing -setup -skip_cell_moves -skip_placing_again
}
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin 0 -skip_cell_moves -skip_placing_again
set_dont_use [get_lib_cells $barred_cells]
eco_release_repair
eco_clear_fill_near_new 1.0
eco_legalize_new
report_stage 8_1_eco_repaired
report_hold_buffers 8_1_eco_repaired

# Fill the sites that are left, route the changed nets globally, and check that no start cell moved
filler_placement -prefix ECO_FILLER_ $::eco_fill_cells
global_connect
check_placement -verbose
global_route -end_incremental
eco_check_places $start_places
eco_check_inputs $start_inputs $eco_rewired $eco_released
eco_write_names $results/eco_released_nets.txt [dict keys $eco_released]
eco_write_inputs $results/eco_start_inputs.txt $start_inputs
eco_write_rewired $results/eco_rewired_pins.txt $eco_rewired
eco_write_list $results/eco_added_cells.txt [eco_added_cells $start_places]
write_db $results/8_1_eco_place.odb
