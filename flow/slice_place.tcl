# Bit-slice placement

set slice_block [ord::get_db_block]
set slice_dbu [$slice_block getDbUnitsPerMicron]
set slice_halo [expr {round(1.0 * $slice_dbu)}]
set slice_gap_rows 2

# Collect the sliced registers and the line-buffer SRAMs of every stage
set slice_registers [dict create]
set slice_macros [dict create]
foreach inst [$slice_block getInsts] {
    set name [string map {\\ "" / .} [$inst getName]]
    if {[[$inst getMaster] isBlock]} {
        if {[regexp {^gen_stage\[(\d+)\]\..*gen_buffer\[(\d+)\]\.} $name -> stage buffer]} {
            dict set slice_macros $stage $buffer $inst
        }
        continue
    }
    if {![regexp {^gen_stage\[(\d+)\]\.u_filter_stage\.(u_window|u_mac_array|u_adder_tree)\.(.*)\[(\d+)\](\$.*)?$} \
            $name -> stage unit register bit]} continue
    switch -regexp -- "$unit.$register" {
        {^u_window\.gen_tap\[\d+\]\.pixel_q$} -
        {^u_mac_array\.gen_tap\[\d+\]\.(coef_q|product_q)$} -
        {^u_mac_array\.gen_tap\[\d+\]\.partial_q(\[\d+\])*$} -
        {^u_adder_tree\.(gen_level[12]\[\d+\]\.sum_q|total_q|stitch_sum_q|merge_q)$} {
            dict set slice_registers $stage "$unit.$register" $bit $inst
        }
    }
}
if {![dict size $slice_registers]} {
    error "slice_place: no window, coefficient, product or partial-sum register found"
}

# Index the rows
set slice_rows [dict create]
foreach row [$slice_block getRows] {
    set box [$row getBBox]
    dict lappend slice_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set slice_row_height [[[lindex [$slice_block getRows] 0] getSite] getHeight]
set slice_site [[[lindex [$slice_block getRows] 0] getSite] getWidth]

# Reserve the widest scan flop for every register, so that repair can upsize one in place
set slice_room 0
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match SDF* [$master getName]]} { set slice_room [expr {max($slice_room, [$master getWidth])}] }
    }
}
set slice_room [expr {(($slice_room + $slice_site - 1) / $slice_site) * $slice_site}]

# Index the taps and end caps of each row
set slice_fixed [dict create]
foreach inst [$slice_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    dict lappend slice_fixed [$box yMin] [list [$box xMin] [$box xMax]]
}

# Keep slices off the SRAMs and their halo
set slice_taken {}
dict for {stage buffers} $slice_macros {
    dict for {buffer macro} $buffers {
        set box [$macro getBBox]
        lappend slice_taken [list [expr {[$box xMin] - $slice_halo}] [expr {[$box yMin] - $slice_halo}] \
            [expr {[$box xMax] + $slice_halo}] [expr {[$box yMax] + $slice_halo}]]
    }
}

# Row segment that holds the span x0..x1 at height y, or nothing
proc slice_segment {y x0 x1} {
    if {![dict exists $::slice_rows $y]} { return {} }
    foreach segment [dict get $::slice_rows $y] {
        if {[lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1]} { return $segment }
    }
    return {}
}

# True when a box lies on whole rows and clear of the SRAMs and every slice so far. With a
# register, each row must also keep a free slot for its bit beside the taps.
proc slice_free {x0 y0 width height {bits {}}} {
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    for {set y $y0} {$y < $y1} {incr y $::slice_row_height} {
        if {![llength [slice_segment $y $x0 $x1]]} { return 0 }
    }
    foreach bit [dict keys $bits] {
        set y [expr {$y0 + $bit * $::slice_row_height}]
        set edge $x0
        set room 0
        set spans [expr {[dict exists $::slice_fixed $y] ? [dict get $::slice_fixed $y] : {}}]
        foreach span [concat [lsort -integer -index 0 $spans] [list [list $x1 $x1]]] {
            lassign $span start end
            if {$end <= $edge} continue
            if {min($start, $x1) - $edge >= $::slice_room} { set room 1; break }
            set edge [expr {max($edge, $end)}]
            if {$edge >= $x1} break
        }
        if {!$room} { return 0 }
    }
    foreach box $::slice_taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
    }
    return 1
}

# Nearest free box to a wanted lower-left corner, searched outward in steps of two rows and one micron
proc slice_find {x y width height bounds {bits {}}} {
    lassign $bounds left bottom right top
    set y [expr {$bottom + (($y - $bottom) / (2 * $::slice_row_height)) * 2 * $::slice_row_height}]
    for {set radius 0} {$radius <= 250} {incr radius} {
        for {set dy -$radius} {$dy <= $radius} {incr dy} {
            set edge [expr {abs($dy) == $radius}]
            for {set dx -$radius} {$dx <= $radius} {incr dx [expr {$edge || $radius == 0 ? 1 : 2 * $radius}]} {
                set cx [expr {$x + $dx * $::slice_dbu}]
                set cx [expr {$cx - ($cx % $::slice_site)}]
                set cy [expr {$y + $dy * 2 * $::slice_row_height}]
                if {$cx < $left || $cy < $bottom || $cx + $width > $right || $cy + $height > $top} continue
                if {[slice_free $cx $cy $width $height $bits]} { return [list $cx $cy] }
            }
        }
    }
    return {}
}

# Width of a column and its bits, for a list of {bit inst} dicts
proc slice_columns {registers} {
    set columns {}
    set fill [dict create]
    set rows 0
    foreach bits $registers {
        set cell 0
        dict for {bit inst} $bits {
            set cell $::slice_room
            dict incr fill $bit [[$inst getMaster] getWidth]
            set rows [expr {max($rows, $bit + 1)}]
        }
        lappend columns [list $cell $bits]
    }

    # Fill at most half of each row's sites, leaving the rest to the register's logic
    set fullest [tcl::mathfunc::max {*}[dict values $fill]]
    set width [expr {max(2 * $fullest, [llength $columns] * $::slice_room)}]
    set width [expr {(($width + $::slice_site - 1) / $::slice_site) * $::slice_site}]
    return [list $columns $width [expr {$rows * $::slice_row_height}]]
}

# Put bit k of each column in row k of the slice, on the row's sites and orientation, clear of taps
proc slice_put {columns x0 y0 width height} {
    lappend ::slice_taken [list $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]]
    foreach {offset bits} $columns {
        dict for {bit inst} $bits {
            set y [expr {$y0 + $bit * $::slice_row_height}]
            set cell $::slice_room
            lassign [slice_segment $y $x0 [expr {$x0 + $width}]] row_x0 row_x1 orient site
            set start [expr {$row_x0 + (($x0 + $offset - $row_x0) / $site) * $site}]
            set x {}
            foreach step [list $site -$site] {
                for {set try $start} {$try >= $x0 && $try + $cell <= $x0 + $width} {incr try $step} {
                    set clear 1
                    if {[dict exists $::slice_fixed $y]} {
                        foreach span [dict get $::slice_fixed $y] {
                            if {$try < [lindex $span 1] && [lindex $span 0] < $try + $cell} { set clear 0; break }
                        }
                    }
                    if {$clear} { set x $try; break }
                }
                if {$x ne ""} break
            }
            if {$x eq ""} {
                error "slice_place: no free site for [$inst getName] in its slice row"
            }
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend ::slice_fixed $y [list $x [expr {$x + $cell}]]
            lappend ::slice_table [list [$inst getName] $x $y $orient]
            set ::slice_used [expr {$::slice_used + [[$inst getMaster] getWidth]}]
        }
    }
    set ::slice_sites [expr {$::slice_sites + double($width) * $height / $::slice_row_height}]
}

# Lower-left corners of five slices in shift order, lane by lane from the top, snaking at the lane
# ends and starting at the read port's side
proc slice_lanes {x0 y0 per_lane width lane_height eastward} {
    set lanes [expr {(5 + $per_lane - 1) / $per_lane}]
    set places {}
    for {set index 0} {$index < 5} {incr index} {
        set lane [expr {$index / $per_lane}]
        set position [expr {$index % $per_lane}]
        if {$lane % 2} { set position [expr {$per_lane - 1 - $position}] }
        if {!$eastward} { set position [expr {$per_lane - 1 - $position}] }
        lappend places [list [expr {$x0 + $position * $width}] [expr {$y0 + ($lanes - 1 - $lane) * $lane_height}]]
    }
    return $places
}

# Registers whose outputs reach one register's input through logic alone
proc slice_sources {inst wanted} {
    set found [dict create]
    set seen [dict create]
    set queue [list [[$inst findITerm D] getNet]]
    while {[llength $queue] && [dict size $seen] < 20000} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set name [$driver getName]
            if {[dict exists $wanted $name]} {
                dict set found [dict get $wanted $name] 1
            } elseif {![[$driver getMaster] isSequential] && ![[$driver getMaster] isBlock]} {
                foreach input [$driver getITerms] {
                    if {[$input isInputSignal]} { lappend queue [$input getNet] }
                }
            }
        }
    }
    return [dict keys $found]
}

set slice_table {}
set slice_used 0
set slice_sites 0.0

dict for {stage registers} $slice_registers {
    if {![dict exists $slice_macros $stage] || [dict size [dict get $slice_macros $stage]] != 4} {
        error "slice_place: stage $stage does not have four line-buffer SRAMs"
    }

    # Bound the stage by its SRAMs, down to the core's lower edge
    set core [$slice_block getCoreArea]
    set left [$core xMax]
    set right [$core xMin]
    set top [$core yMin]
    dict for {buffer macro} [dict get $slice_macros $stage] {
        set box [$macro getBBox]
        set left [expr {min($left, [$box xMin])}]
        set right [expr {max($right, [$box xMax])}]
        set top [expr {max($top, [$box yMax])}]
    }
    set bounds [list $left [$core yMin] $right $top]
    set centre [dict create]
    set wanted [dict create]
    set plans [dict create]

    foreach window_row {3 2 1 0 4} {

        # Build one slice for each tap: window and coefficient on its left, multiplier stages on its right
        set slices {}
        foreach column {4 3 2 1 0} {
            set tap [expr {5 * $window_row + $column}]
            set inputs {}
            set outputs {}
            foreach kind [list u_window.gen_tap\[$tap\].pixel_q u_mac_array.gen_tap\[$tap\].coef_q] {
                if {[dict exists $registers $kind]} { lappend inputs [dict get $registers $kind] }
            }
            foreach kind [lsort -dictionary [dict keys $registers u_mac_array.gen_tap\\\[$tap\\\].partial_q*]] {
                lappend outputs [dict get $registers $kind]
            }
            set product u_mac_array.gen_tap\[$tap\].product_q
            if {![dict exists $registers $product] || [llength $inputs] != 2} {
                error "slice_place: stage $stage tap $tap lacks its window, coefficient or product register"
            }
            lappend outputs [dict get $registers $product]
            lassign [slice_columns [concat $inputs $outputs]] columns width height
            set offset 0
            set layout {}
            foreach column [lrange $columns 0 1] {
                lappend layout $offset [lindex $column 1]
                incr offset [lindex $column 0]
            }
            set offset $width
            foreach column [lreverse [lrange $columns 2 end]] {
                incr offset -[lindex $column 0]
                lappend layout $offset [lindex $column 1]
            }
            lappend slices [list $tap $layout $width $height]
            dict for {bit inst} [dict get $registers $product] { dict set wanted [$inst getName] tap$tap }
        }
        set slice_width [tcl::mathfunc::max {*}[lmap entry $slices { lindex $entry 2 }]]
        set slice_height [tcl::mathfunc::max {*}[lmap entry $slices { lindex $entry 3 }]]
        set lane_height [expr {$slice_height + $slice_gap_rows * $slice_row_height}]

        # Anchor the row at the read port of the SRAM that feeds it; the newest row sits under the row above
        if {$window_row < 4} {
            set macro [dict get $slice_macros $stage [expr {3 - $window_row}]]
            set box [$macro getBBox]
            set pins [lmap iterm [$macro getITerms] {
                if {![$iterm isOutputSignal]} continue
                expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}
            }]
            set anchor_y [expr {[tcl::mathop::+ {*}$pins] / max(1, [llength $pins])}]
            set anchor_y [expr {$anchor_y - ($anchor_y - [$core yMin]) % $slice_row_height}]
            set eastward [expr {[$macro getOrient] in {MY R180}}]

            # Start at the rows that face the pins, and measure their free width
            set span 0
            foreach segment [expr {[dict exists $slice_rows $anchor_y] ? [dict get $slice_rows $anchor_y] : {}}] {
                lassign $segment x0 x1
                if {$eastward && $x0 >= [$box xMax] && ($span == 0 || $x0 < $anchor_x)} {
                    set anchor_x [expr {max($x0, [$box xMax] + $slice_halo)}]
                    set span [expr {min($x1, $right) - $anchor_x}]
                } elseif {!$eastward && $x1 <= [$box xMin] && ($span == 0 || $x1 > $anchor_x)} {
                    set anchor_x [expr {min($x1, [$box xMin] - $slice_halo)}]
                    set span [expr {$anchor_x - max($x0, $left)}]
                }
            }
            if {$span <= 0} {
                error "slice_place: no rows face the read port of [$macro getName]"
            }
        } else {
            foreach key {anchor_x anchor_y eastward span} {
                set $key [dict get $plans 3 $key]
            }
            set anchor_y [expr {$anchor_y - 1}]
        }

        # Fold the row into lanes that fit the free width, keeping the taps in shift order
        set per_lane [expr {max(1, min(5, $span / $slice_width))}]
        set lanes [expr {(5 + $per_lane - 1) / $per_lane}]
        set block_width [expr {$per_lane * $slice_width}]
        set block_height [expr {$lanes * $lane_height - $slice_gap_rows * $slice_row_height}]
        set block_x [expr {$eastward ? $anchor_x : $anchor_x - $block_width}]
        dict set plans $window_row [dict create slices $slices slice_width $slice_width lane_height $lane_height \
            per_lane $per_lane lanes $lanes anchor_x $anchor_x anchor_y $anchor_y eastward $eastward span $span \
            block_x $block_x block_width $block_width block_height $block_height]
    }

    # Group the rows whose blocks share a channel
    set stacks {}
    foreach window_row {3 2 1 0 4} {
        set block_x [dict get $plans $window_row block_x]
        set block_width [dict get $plans $window_row block_width]
        set home {}
        foreach stack $stacks {
            set other_x [dict get $plans [lindex $stack 0] block_x]
            set other_width [dict get $plans [lindex $stack 0] block_width]
            if {$block_x < $other_x + $other_width && $other_x < $block_x + $block_width} { set home $stack }
        }
        if {$home eq ""} {
            lappend stacks [list $window_row]
        } else {
            set index [lsearch -exact $stacks $home]
            set stacks [lreplace $stacks $index $index [concat $home $window_row]]
        }
    }

    # Stack each group without gaps, in the order of the read ports from the top and centred on them.
    # Rows beyond the channel's height go wherever they fit, folded again, or slice by slice.
    set gap [expr {$slice_gap_rows * $slice_row_height}]
    set height [expr {[lindex $bounds 3] - [lindex $bounds 1] - $slice_halo}]
    set spots [dict create]
    set leftovers {}
    foreach stack $stacks {
        set order [lmap entry [lsort -integer -decreasing -index 1 [lmap window_row $stack {
            list $window_row [dict get $plans $window_row anchor_y]
        }]] { lindex $entry 0 }]
        set total 0
        set kept {}
        set anchors {}
        foreach window_row $order {
            set block_height [dict get $plans $window_row block_height]
            if {$total + $block_height > $height} {
                lappend leftovers $window_row
                continue
            }
            set total [expr {$total + $block_height + $gap}]
            lappend kept $window_row
            lappend anchors [dict get $plans $window_row anchor_y]
        }
        set top [expr {[tcl::mathop::+ {*}$anchors] / [llength $anchors] + $total / 2}]
        set top [expr {min($top, [lindex $bounds 3] - $slice_halo)}]
        set top [expr {max($top, [lindex $bounds 1] + $total)}]
        foreach window_row $kept {
            dict with plans $window_row {}
            set block_y [expr {$top - $block_height}]
            set block_y [expr {$block_y - ($block_y - [$core yMin]) % $slice_row_height}]
            set top [expr {$block_y - $gap}]
            if {[slice_free $block_x $block_y $block_width $block_height]} {
                dict set spots $window_row [slice_lanes $block_x $block_y $per_lane $slice_width $lane_height $eastward]
                lappend slice_taken [list $block_x $block_y [expr {$block_x + $block_width}] [expr {$block_y + $block_height}]]
            } else {
                lappend leftovers $window_row
            }
        }
    }
    foreach window_row $leftovers {
        dict with plans $window_row {}
        set spot {}
        foreach fold [concat $per_lane {5 4 3 2 1}] {
            set lanes [expr {(5 + $fold - 1) / $fold}]
            set block_width [expr {$fold * $slice_width}]
            set block_height [expr {$lanes * $lane_height - $gap}]
            set spot [slice_find $block_x [expr {$anchor_y - $block_height / 2}] $block_width $block_height $bounds]
            if {[llength $spot]} break
        }
        if {[llength $spot]} {
            lassign $spot block_x block_y
            dict set spots $window_row [slice_lanes $block_x $block_y $fold $slice_width $lane_height $eastward]
            lappend slice_taken [list $block_x $block_y [expr {$block_x + $block_width}] [expr {$block_y + $block_height}]]
            continue
        }
        set places {}
        set x $block_x
        set y [expr {$anchor_y - $lane_height / 2}]
        foreach entry $slices {
            set spot [slice_find $x $y $slice_width [lindex $entry 3] $bounds]
            if {![llength $spot]} {
                error "slice_place: no room for window row $window_row of stage $stage"
            }
            lassign $spot x y
            lappend places $spot
            lappend slice_taken [list $x $y [expr {$x + $slice_width}] [expr {$y + [lindex $entry 3]}]]
        }
        dict set spots $window_row $places
    }

    # Place the taps of each row
    dict for {window_row places} $spots {
        set slice_width [dict get $plans $window_row slice_width]
        foreach entry [dict get $plans $window_row slices] place $places {
            lassign $entry tap layout width height
            lassign $place x y
            slice_put $layout $x $y $slice_width $height
            dict set centre tap$tap [list [expr {$x + $slice_width / 2}] [expr {$y + $height / 2}]]
        }
    }

    # Follow the adder tree toward post_process: each register a quarter of the way from its sources
    # to the stage's foot, where the stage output leaves for the network
    set foot_x [expr {($left + $right) / 2}]
    set foot_y [$core yMin]
    foreach level {gen_level1 gen_level2 total_q stitch_sum_q merge_q} {
        foreach kind [lsort -dictionary [dict keys $registers u_adder_tree.$level*]] {
            set bits [dict get $registers $kind]
            set lowest [dict get $bits [lindex [lsort -integer [dict keys $bits]] 0]]
            set sources [slice_sources $lowest $wanted]

            # The stitched sum comes from the stage upstream, so it goes beside this stage's total
            if {![llength $sources] && [dict exists $centre u_adder_tree.total_q]} {
                set sources u_adder_tree.total_q
            }
            if {![llength $sources]} {
                error "slice_place: no sliced register of stage $stage feeds $kind"
            }
            set xs [lmap source $sources { lindex [dict get $centre $source] 0 }]
            set ys [lmap source $sources { lindex [dict get $centre $source] 1 }]
            set x [expr {round(0.75 * [tcl::mathop::+ {*}$xs] / [llength $xs] + 0.25 * $foot_x)}]
            set y [expr {round(0.75 * [tcl::mathop::+ {*}$ys] / [llength $ys] + 0.25 * $foot_y)}]
            lassign [slice_columns [list $bits]] columns width height
            set spot [slice_find [expr {$x - $width / 2}] [expr {$y - $height / 2}] $width $height $bounds $bits]
            if {![llength $spot]} {
                error "slice_place: no room for $kind of stage $stage"
            }
            lassign $spot sx sy
            slice_put [list 0 $bits] $sx $sy $width $height
            dict set centre $kind [list [expr {$sx + $width / 2}] [expr {$sy + $height / 2}]]
            dict for {bit inst} $bits { dict set wanted [$inst getName] $kind }
        }
    }
}

# Write the site table
set slice_file [file join $::env(RESULTS_DIR) slice_sites.txt]
set stream [open $slice_file w]
puts $stream "# Bit-slice sites written by flow/slice_place.tcl: instance x y orient, in DBU ($slice_dbu per um)"
foreach entry $slice_table {
    puts $stream [join $entry " "]
}
close $stream
puts [format "slice_place: %d registers in %d stages fixed, slice rows %.1f%% full, table %s" \
    [llength $slice_table] [dict size $slice_registers] [expr {100.0 * $slice_used / $slice_sites}] $slice_file]
