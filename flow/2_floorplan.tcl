# Floorplan

source $::env(FLOW_DIR)/settings.tcl

read_libraries
read_verilog $results/1_synth.v
link_design $design
read_constraints

source $::env(FLOW_DIR)/floorplan_outline.tcl
source $::env(FLOW_DIR)/macros.tcl

# Cut the rows around the macros and tap every row piece, using the tap as end cap too,
# so that short rows beside macros keep their taps. The side halo keeps cells 3 um off
# the pin edges, for pin access and the hold buffers of the macro inputs.
set macro_halo_x 3.0
set macro_halo_y 1.0
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

source $::env(FLOW_DIR)/pins.tcl

source $::env(FLOW_DIR)/pdn.tcl

source $::env(FLOW_DIR)/scan_replace.tcl

# Report the floorplan
report_stage 2_floorplan
write_stage 2_floorplan
