# Release 1.5 placement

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

# Keep the cells out of the strips between the die edges and the outer SRAM columns, above
# the stream ports. A strip is too narrow for a spare group, and registers spread up the strips
# stood beyond the reach of every spare group.
set dbu [$block getDbUnitsPerMicron]
set columns [dict keys $column_bottoms]
set west_column [tcl::mathfunc::min {*}[lmap span $columns {lindex $span 0}]]
set east_column [tcl::mathfunc::max {*}[lmap span $columns {lindex $span 1}]]
set die [$block getDieArea]
set die_right [$die xMax]
set east_top 0
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x == $die_right} { set east_top [expr {max($east_top, $y)}] }
}
# Hold the corners below the strips to half density too, like the bands, so that the registers of
# the stream ports keep a spare group within reach
dict for {span bottoms} $column_bottoms {
    lassign $span left right
    set bottom [tcl::mathfunc::min {*}$bottoms]
    foreach {edge from to} [list $west_column 0 $west_column $east_column $east_column $die_right] {
        if {$left != $edge && $right != $edge} continue
        if {$from == $to} continue
        set blockage [odb::dbBlockage_create $block $from 0 $to $bottom]
        $blockage setMaxDensity 50
        $blockage setSoft
        lappend band_blockages $blockage
    }
}

# Hold the bottoms of the channels between the SRAM columns to half density as well. Release
# 1.7's set logic packs the configuration decoder into them, and the horizontal buses along the
# bottom overflowed the global routes there (31 gcell edges near x = 114 and 190 um, run r17-b).
set band_top [tcl::mathfunc::min {*}[concat {*}[dict values $column_bottoms]]]
set spans [lsort -integer -index 0 $columns]
foreach span [lrange $spans 0 end-1] next [lrange $spans 1 end] {
    set from [lindex $span 1]
    set to [lindex $next 0]
    if {$to <= $from} continue
    set blockage [odb::dbBlockage_create $block $from 0 $to $band_top]
    $blockage setMaxDensity 50
    $blockage setSoft
    lappend band_blockages $blockage
}

set strip_blockages {}
foreach {side pattern} {west {s[01]_axis_*} east {m[01]_axis_*}} {
    set pin_top 0
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]]} continue
        foreach bpin [$bterm getBPins] {
            set pin_top [expr {max($pin_top, [[$bpin getBBox] yMax])}]
        }
    }
    set strip_bottom [expr {$pin_top + 3 * $dbu}]
    if {$side eq "west"} {
        lappend strip_blockages [odb::dbBlockage_create $block 0 $strip_bottom $west_column [$die yMax]]
    } else {
        lappend strip_blockages [odb::dbBlockage_create $block $east_column $strip_bottom $die_right $east_top]
    }
    puts "$side strip above [expr {$strip_bottom / double($dbu)}] um kept free until the cells are legal"
}

# Spread the cells for timing, with the ports timed against the tree still to come. Keep
# scan_en unbuffered until the chains are stitched, which builds its tree.
set placement_density 0.60
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -virtual_cts -density $placement_density
unset_dont_touch [get_nets scan_en]

# Remove the band blockages once the cells are spread. A DEF blockage cannot be soft and partial
# at once, so the open tools would refuse the written layout.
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

# Legalize, then improve wire length and timing in place. The strips stay blocked until then,
# because legalization pushed stage 3's crowded line-buffer registers into the empty east strip,
# beyond the reach of every spare group (21.95 um in run r16-h).
detailed_placement
improve_placement
foreach blockage $strip_blockages {
    odb::dbBlockage_destroy $blockage
}
check_placement -verbose
global_connect

# Report the placed design
estimate_parasitics -placement
report_stage 3_place
write_stage 3_place
