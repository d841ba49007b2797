# Release 1.2 pin placement

# Put every signal pin where the release 1.1 layout has it, so that the parent's wires land
# on the same shapes
source $::env(FLOW_DIR)/released_pins.tcl

# Give the pins that the released pin placer placed their released status. The grid generator
# keeps its stacks clear of fixed pins, and fixed stream pins cut the M9 strap at the west edge.
set block [ord::get_db_block]
foreach name $released_placed_pins {
    foreach pin [[$block findBTerm $name] getBPins] {
        $pin setPlacementStatus PLACED
    }
}
