# Release 1.2 pin placement

# Put every signal pin where the release 1.1 layout has it, so that the parent's wires land
# on the same shapes
source $::env(FLOW_DIR)/released_layout.tcl
set block [ord::get_db_block]
foreach pin $released_pins {
    lassign $pin name layer x y width height status
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]

    # Give back the released status. The grid generator keeps its stacks clear of fixed pins,
    # and fixed stream pins cut the M9 strap at the west edge.
    if {$status eq "PLACED"} {
        foreach shape [[$block findBTerm $name] getBPins] {
            $shape setPlacementStatus PLACED
        }
    }
}
