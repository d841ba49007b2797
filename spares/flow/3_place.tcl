# Release 1.3 placement

source $::env(FLOW_DIR)/settings.tcl
read_stage 2_floorplan

source $::env(FLOW_DIR)/slice_place.tcl

# Hold the cell density below each SRAM column to half. The band under a column is the only
# place there with every horizontal layer free, and the stage outputs and configuration buses
# that cross the columns along it overflowed the global routes where cells were packed.
set block [ord::get_db_block]
set column_bottoms {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend column_bottoms [list [$box xMin] [$box xMax]] [$box yMin]
}
set band_blockages {}
dict for {span bottoms} $column_bottoms {
    lassign $span left right
    set blockage [odb::dbBlockage_create $block $left 0 $right [tcl::mathfunc::min {*}$bottoms]]
    $blockage setMaxDensity 50
    $blockage setSoft
    lappend band_blockages $blockage
}
puts "bands under [dict size $column_bottoms] SRAM columns held to 50 % density"

# Spread the cells for timing, with the ports timed against the tree still to come. Keep
# scan_en unbuffered until the chains are stitched, which builds its tree.
set placement_density 0.60
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -virtual_cts -density $placement_density
unset_dont_touch [get_nets scan_en]

# Remove the band blockages once the cells are spread. A DEF blockage cannot be soft and
# partial at once, so the open tools would refuse the written layout.
foreach blockage $band_blockages {
    odb::dbBlockage_destroy $blockage
}

# Put the spare groups down on the spread cells, before the chains are stitched, so that
# the spare flops join them
source $::env(FLOW_DIR)/spare_cells.tcl

source $::env(FLOW_DIR)/scan_stitch.tcl

# Buffer the ports, then repair slew, load and fanout, scan_en among them, and setup
set port_buffer BUFx2_ASAP7_75t_L
estimate_parasitics -placement
buffer_ports -buffer_cell $port_buffer
set slices [free_slices]
repair_design

# Repair setup on the placed wires with ideal clocks, as the later stages do, so that the
# placed reading shows the paths that really bind
repair_setup_in_steps
fix_slices $slices

# Legalize, then improve wire length and timing in place
detailed_placement
improve_placement
check_placement -verbose
global_connect

# Report the placed design
estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
