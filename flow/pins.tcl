# Pin placement

# Snap a position on the south edge to an M5 track
proc vertical_track {x} {
    format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

# Put the clock at the middle of the south edge
set middle [expr {$die_width / 2}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list [vertical_track $middle] 0] -force_to_die_boundary

# Spread the chain ends along the south edge, one pair for each twelfth, so that chains
# stitched by location start and end next to their own part of the die
set chains 12
for {set chain 0} {$chain < $chains} {incr chain} {
    set x [expr {$die_width * ($chain + 0.5) / $chains}]
    place_pin -pin_name "scan_in\[$chain\]" -layer $pin_layer_vertical \
        -location [list [vertical_track [expr {$x - 0.48}]] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer $pin_layer_vertical \
        -location [list [vertical_track [expr {$x + 0.48}]] 0] -force_to_die_boundary
}

# Keep reset and scan enable near the clock, whose trunk also starts there
set_io_pin_constraint -pin_names {rst_n scan_en} \
    -region [format "bottom:%.3f-%.3f" [expr {$middle - 20}] [expr {$middle + 20}]]

# Input streams on the west edge, output streams on the east edge below the notch
set_io_pin_constraint -pin_names [get_ports {s0_axis_* s1_axis_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {m0_axis_* m1_axis_*}] \
    -region [format "right:2.000-%.3f" [expr {$notch_y - 2}]]
foreach stream {s0 s1 m0 m1} {
    set_io_pin_constraint -group -pin_names [get_ports ${stream}_axis_*]
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
