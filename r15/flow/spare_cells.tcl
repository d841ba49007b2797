# Spare cell groups

set spare_block [ord::get_db_block]
set spare_db [ord::get_db]
set spare_dbu [$spare_block getDbUnitsPerMicron]
proc spare_um {value} { expr {round($value * $::spare_dbu)} }

# Group contents, in the order they stand in a row. A group split over two rows puts the
# first list in the lower row and the second in the upper one.
set spare_full {
    {sdfh0 SDFHx1} {nand0 NAND2xp33} {nor0 NOR2xp33} {inv0 INVx1} {and AND2x2} {xor XOR2xp5} {tielo TIELOx1}
    {sdfh1 SDFHx1} {nand1 NAND2xp33} {nor1 NOR2xp33} {inv1 INVx1} {or OR2x2} {aoi AOI22xp33} {oai OAI22xp33}
    {buf BUFx4} {tiehi TIEHIx1}
}
set spare_split_full 7
set spare_logic [lsearch -all -inline -not -regexp $spare_full {^sdfh}]
set spare_split_logic 6

# Inputs on each tie. Inputs on TIEHI leave NAND2, AND2, AOI22 and INV with their outputs
# fixed, those on TIELO the rest, which splits the 27 inputs about evenly over the two ties.
set spare_high_inputs {nand0 nand1 and aoi inv0 inv1}
foreach kind_cell $spare_full {
    lassign $kind_cell kind cell
    set master [$spare_db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} { error "spares: no master ${cell}_ASAP7_75t_L" }
    set spare_master($kind) $master
}

# Rows by height, each as its pieces
set spare_row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
set spare_site [[[lindex [$spare_block getRows] 0] getSite] getWidth]
set spare_rows [dict create]
foreach row [$spare_block getRows] {
    set box [$row getBBox]
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set spare_row_ys [lsort -integer [dict keys $spare_rows]]

# Blocked spans of each row, added as boxes
set spare_blocked [dict create]
proc spare_block_box {x0 y0 x1 y1} {
    foreach y $::spare_row_ys {
        if {$y + $::spare_row_height <= $y0 || $y >= $y1} continue
        dict lappend ::spare_blocked $y [list $x0 $x1]
    }
}

# Block fixed and firm cells: taps, end caps and the sliced registers
set spare_fixed 0
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    spare_block_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    incr spare_fixed
}

# Block each slice site with the room kept there for the widest scan flop
set spare_room 0
foreach lib [$spare_db getLibs] {
    foreach master [$lib getMasters] {
        if {[string match SDF* [$master getName]]} { set spare_room [expr {max($spare_room, [$master getWidth])}] }
    }
}
set spare_slices 0
set stream [open [file join $::env(RESULTS_DIR) slice_sites.txt]]
while {[gets $stream line] >= 0} {
    if {[string match #* $line] || ![llength $line]} continue
    lassign $line name x y
    spare_block_box $x $y [expr {$x + $spare_room}] [expr {$y + $spare_row_height}]
    incr spare_slices
}
close $stream
if {!$spare_slices} { error "spares: no slice sites read" }

# Block the SRAMs with a 1 um margin. The floorplan has already cut the rows at their halos.
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    spare_block_box [expr {[$box xMin] - $spare_dbu}] [expr {[$box yMin] - $spare_dbu}] \
        [expr {[$box xMax] + $spare_dbu}] [expr {[$box yMax] + $spare_dbu}]
}

# Block the grid's feed stacks, each cut from M2 to M3 within 2.6 um of a row piece's end, single
# or an array, on both rows that share its rail, clear of a four-cut array's M2 to M4 landings
# (0.38 um wide) by 0.3 um. The feeds stand just inside the row ends.
set spare_feed_reach [spare_um 2.6]
set spare_feed_clear [spare_um 0.5]
set spare_row_ends [dict create]
dict for {y pieces} $spare_rows {
    foreach piece $pieces {
        lassign $piece x0 x1
        dict lappend spare_row_ends $y $x0 $x1
        dict lappend spare_row_ends [expr {$y + $spare_row_height}] $x0 $x1
    }
}
set spare_feeds 0
foreach net_name {VDD VSS} {
    set net [$spare_block findNet $net_name]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia]} continue
            set via [expr {[$sbox getTechVia] ne "NULL" ? [$sbox getTechVia] : [$sbox getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "M2"} continue
            set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            if {![dict exists $spare_row_ends $y]} continue
            set near 0
            foreach end [dict get $spare_row_ends $y] {
                if {abs($end - $x) <= $spare_feed_reach} { set near 1; break }
            }
            if {!$near} continue
            spare_block_box [expr {$x - $spare_feed_clear}] [expr {$y - $spare_row_height}] \
                [expr {$x + $spare_feed_clear}] [expr {$y + $spare_row_height}]
            incr spare_feeds
        }
    }
}

# Block the gcells of release 1.2's two overflowing edges after repair (run flow-r9, route
# stage congestion report) with one gcell of neighbours on every side
set spare_gcell 0.57
foreach gcell {{269.610 2.280} {31.350 119.700}} {
    lassign $gcell x y
    spare_block_box [spare_um [expr {$x - $spare_gcell}]] [spare_um [expr {$y - $spare_gcell}]] \
        [spare_um [expr {$x + 2 * $spare_gcell}]] [spare_um [expr {$y + 2 * $spare_gcell}]]
}

# Find the south band, the rows below the lowest SRAM. Its rows lie 22 um and more below the
# nearest VSS bump opening, and the worst VSS point of release 1.2 (flow-r9) and of the first
# release 1.3 layout (r13-a) is a clock leaf buffer in it, so groups there carry no flops,
# whose clock pins and chain links would load it further.
set spare_band_top [tcl::mathfunc::min {*}[lmap inst [$spare_block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] yMin] : [continue]}
}]]

# Keep groups out of the band below the channels, where the channels' wires come down into it,
# if asked. The band below the SRAM columns, which placement holds to half density, and below
# the port strips stays open. Run r13-x5 tried it: 9 overflowing edges after the repair,
# against 10 without (r13-x4), all still on gcells that hold moved stacks.
set spare_band_channels_free 0
if {$spare_band_channels_free} {
    set spare_columns [dict create]
    foreach inst [$spare_block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set span [list [$box xMin] [$box xMax]]
        set bottom [expr {[dict exists $spare_columns $span] ? min([dict get $spare_columns $span], [$box yMin]) : [$box yMin]}]
        dict set spare_columns $span $bottom
    }
    set spare_spans [lsort -integer -index 0 [dict keys $spare_columns]]
    foreach left [lrange $spare_spans 0 end-1] right [lrange $spare_spans 1 end] {
        if {[lindex $right 0] <= [lindex $left 1]} continue
        set bottom [expr {min([dict get $spare_columns $left], [dict get $spare_columns $right]) - $spare_dbu}]
        spare_block_box [lindex $left 1] [[$spare_block getCoreArea] yMin] [lindex $right 0] $bottom
    }
}
puts "spares: $spare_fixed fixed cells, $spare_slices slice sites, $spare_feeds feed cuts blocked"

# Free spans of a row, its pieces less the blocked spans, merged
proc spare_free {y} {
    set blocked [lsort -integer -index 0 [expr {[dict exists $::spare_blocked $y] ? [dict get $::spare_blocked $y] : {}}]]
    set free {}
    foreach piece [dict get $::spare_rows $y] {
        lassign $piece x0 x1
        set start $x0
        foreach span $blocked {
            lassign $span b0 b1
            if {$b1 <= $start || $b0 >= $x1} continue
            if {$b0 > $start} { lappend free [list $start $b0 $x0] }
            set start [expr {max($start, $b1)}]
        }
        if {$start < $x1} { lappend free [list $start $x1 $x0] }
    }
    return $free
}

# Site-aligned x nearest to a wanted left edge within a span, or {} if the width does not fit
proc spare_fit {span origin want width} {
    lassign $span a b
    set site $::spare_site
    set low [expr {$origin + (($a - $origin + $site - 1) / $site) * $site}]
    set high [expr {$origin + (($b - $width - $origin) / $site) * $site}]
    if {$high < $low} { return {} }
    set x [expr {$origin + round(double($want - $origin) / $site) * $site}]
    return [expr {min(max($x, $low), $high)}]
}

# Intersection of two lists of spans that share a row origin
proc spare_overlap {lower upper} {
    set spans {}
    foreach one $lower {
        foreach two $upper {
            if {[lindex $one 2] != [lindex $two 2]} continue
            set a [expr {max([lindex $one 0], [lindex $two 0])}]
            set b [expr {min([lindex $one 1], [lindex $two 1])}]
            if {$a < $b} { lappend spans [list $a $b [lindex $one 2]] }
        }
    }
    return $spans
}

# Width of a list of cells
proc spare_width {cells} {
    set width 0
    foreach kind_cell $cells { incr width [$::spare_master([lindex $kind_cell 0]) getWidth] }
    return $width
}

# Cell area after global placement in bins of 1 um by one row, as a share of the bin
set spare_density [dict create]
foreach inst [$spare_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    set key [list [expr {(([$box xMin] + [$box xMax]) / 2) / $spare_dbu}] [expr {(([$box yMin] + [$box yMax]) / 2) / $spare_row_height}]]
    dict incr spare_density $key [$master getWidth]
}
proc spare_crowding {x y width rows} {
    set total 0
    set bins 0
    for {set i [expr {$x / $::spare_dbu - 1}]} {$i <= ($x + $width) / $::spare_dbu + 1} {incr i} {
        for {set j [expr {$y / $::spare_row_height - 1}]} {$j <= $y / $::spare_row_height + $rows} {incr j} {
            if {[dict exists $::spare_density [list $i $j]]} { incr total [dict get $::spare_density [list $i $j]] }
            incr bins
        }
    }
    expr {double($total) / $bins / $::spare_dbu}
}

# Nearest place for a group around a point, in one row or two adjacent rows, as
# {cost y x rows distance}. With a crowding weight, places within 4 um of the nearest one
# are weighed by the placed cells around them, so that a group takes the emptiest room near
# its point and the legalizer has fewer cells to push aside. Run r13-c tried a weight of 8 um
# for a full bin: 9 overflowing edges after the repair, against 8 without (r13-b).
set spare_search [spare_um 12.0]
set spare_crowding_weight 0.0
set spare_crowding_reach [spare_um 4.0]
proc spare_find {cells split tx ty {nearest 0}} {
    set one [spare_width $cells]
    set two [expr {max([spare_width [lrange $cells 0 [expr {$split - 1}]]], [spare_width [lrange $cells $split end]])}]
    set best {}
    set step [spare_um 0.54]
    foreach y $::spare_row_ys {
        set yc [expr {$y + $::spare_row_height}]
        if {abs($yc - $ty) > ($nearest ? $::spare_build_reach : $::spare_search)} continue
        set spans [spare_free $y]
        set upper [expr {$y + $::spare_row_height}]
        set pairs [expr {[dict exists $::spare_rows $upper] ? [spare_overlap $spans [spare_free $upper]] : {}}]
        foreach option [list [list $spans $one 1 [expr {$y + $::spare_row_height / 2}]] [list $pairs $two 2 $yc]] {
            lassign $option candidates width rows centre
            foreach span $candidates {
                set wants [list [expr {$tx - $width / 2}]]
                if {$::spare_crowding_weight > 0 && abs($centre - $ty) <= $::spare_crowding_reach} {
                    for {set shift $step} {$shift <= $::spare_crowding_reach} {incr shift $step} {
                        lappend wants [expr {$tx - $width / 2 - $shift}] [expr {$tx - $width / 2 + $shift}]
                    }
                }
                foreach want $wants {
                    set x [spare_fit $span [lindex $span 2] $want $width]
                    if {$x eq ""} continue
                    set distance [expr {abs($x + $width / 2 - $tx) + abs($centre - $ty)}]
                    set cost $distance
                    if {!$nearest && $::spare_crowding_weight > 0 && $distance <= 2 * $::spare_crowding_reach} {
                        set cost [expr {$distance + $::spare_crowding_weight * $::spare_dbu * [spare_crowding $x $y $width $rows]}]
                    }
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $y $x $rows $distance] }
                }
            }
        }
    }
    return $best
}

# Register and clock gate centres
set spare_registers {}
foreach inst [$spare_block getInsts] {
    if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend spare_registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Zone registers, where functional changes land: the configuration decoder, the input port
# registers, the stream network and each stage's control and post-processing
set spare_zone {}
foreach entry $spare_registers {
    set name [string map {\\ ""} [[lindex $entry 0] getName]]
    if {[regexp {^(u_config_decoder|u_input[01]|u_stream_network)\.|\.(u_stage_control|u_post_process)\.} $name]} {
        lappend spare_zone $entry
    }
}

# Stage regions by the x span of each stage's SRAMs
set spare_stage_spans [dict create]
foreach inst [$spare_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {![regexp {^gen_stage\\?\[(\d+)\\?\]} [$inst getName] -> stage]} continue
    set box [$inst getBBox]
    if {[dict exists $spare_stage_spans $stage]} {
        lassign [dict get $spare_stage_spans $stage] x0 x1
        dict set spare_stage_spans $stage [list [expr {min($x0, [$box xMin])}] [expr {max($x1, [$box xMax])}]]
    } else {
        dict set spare_stage_spans $stage [list [$box xMin] [$box xMax]]
    }
}
proc spare_region {x} {
    dict for {stage span} $::spare_stage_spans {
        if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return stage$stage }
    }
    return shared
}

# Make one group at a place: cells, ties and their nets. The cells are LOCKED, which the
# placers treat as fixed and which, unlike FIRM, the repair steps do not free with the slices.
set spare_groups {}
set spare_bins [dict create]
set spare_bin [spare_um 10.0]
set spare_clock [[$spare_block findBTerm core_clk] getNet]
proc spare_make {place kind} {
    global spare_block spare_master spare_groups spare_bins spare_bin spare_row_height spare_clock
    lassign $place cost y x rows
    set cells [expr {$kind eq "full" ? $::spare_full : $::spare_logic}]
    set split [expr {$kind eq "full" ? $::spare_split_full : $::spare_split_logic}]
    set group [format g%03d [llength $spare_groups]]
    set lines [expr {$rows == 1 ? [list $cells] : [list [lrange $cells 0 [expr {$split - 1}]] [lrange $cells $split end]]}]
    set insts [dict create]
    set row_y $y
    set xs {}
    foreach line $lines {
        set orient [lindex [dict get $::spare_rows $row_y] 0 2]
        set cursor $x
        foreach kind_cell $line {
            set cell_kind [lindex $kind_cell 0]
            set master $spare_master($cell_kind)
            set inst [odb::dbInst_create $spare_block $master spare_${group}_$cell_kind]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus LOCKED
            dict set insts $cell_kind $inst
            set width [$master getWidth]
            lappend xs [expr {$cursor + $width / 2}]
            dict lappend spare_bins [list [expr {($cursor + $width / 2) / $spare_bin}] [expr {($row_y + $spare_row_height / 2) / $spare_bin}]] \
                [list [expr {$cursor + $width / 2}] [expr {$row_y + $spare_row_height / 2}]]
            incr cursor $width
        }
        spare_block_box $x $row_y $cursor [expr {$row_y + $spare_row_height}]
        incr row_y $spare_row_height
    }

    # Tie every input, the flops' D on TIELO
    set low [odb::dbNet_create $spare_block spare_${group}_low]
    set high [odb::dbNet_create $spare_block spare_${group}_high]
    [[dict get $insts tielo] findITerm L] connect $low
    [[dict get $insts tiehi] findITerm H] connect $high
    dict for {cell_kind inst} $insts {
        if {$cell_kind in {tielo tiehi}} continue
        if {[string match sdfh* $cell_kind]} {
            [$inst findITerm D] connect $low
            [$inst findITerm CLK] connect $spare_clock
            continue
        }
        set net [expr {$cell_kind in $::spare_high_inputs ? $high : $low}]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $net }
        }
    }

    # Keep the gates, ties and tie nets from repair. The flops stay free for the tree builder.
    dict for {cell_kind inst} $insts {
        if {![string match sdfh* $cell_kind]} { $inst setDoNotTouch 1 }
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    lappend spare_groups [list $group $kind [spare_region $centre_x] $x $y $rows $insts]
}

# Manhattan distance from a point to the nearest spare cell centre, up to a bound
proc spare_distance {x y bound} {
    set best $bound
    set reach [expr {int(ceil(double($bound) / $::spare_bin))}]
    set bx [expr {$x / $::spare_bin}]
    set by [expr {$y / $::spare_bin}]
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
        for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
            if {![dict exists $::spare_bins [list $i $j]]} continue
            foreach point [dict get $::spare_bins [list $i $j]] {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$distance < $best} { set best $distance }
            }
        }
    }
    return $best
}

# Lay full groups on a 20 um grid. Each row piece at a grid line gets its points spread
# evenly, so that the channels between SRAM columns are covered from their middle. A point
# with no place within half a pitch is dropped (the west strip's 5 um pieces end in feed
# stacks on both sides), and the reach pass below covers what it leaves.
set spare_dropped 0
set spare_pitch [spare_um 20.0]
set core [$spare_block getCoreArea]
set spare_lines {}
for {set y [expr {[$core yMin] + $spare_pitch / 2}]} {$y < [$core yMax]} {incr y $spare_pitch} {
    lappend spare_lines $y
}
proc spare_row_at {y} {
    foreach row_y $::spare_row_ys {
        if {$row_y <= $y && $y < $row_y + $::spare_row_height} { return $row_y }
    }
    return {}
}
foreach y $spare_lines {
    set row_y [spare_row_at $y]
    if {$row_y eq ""} continue
    foreach piece [dict get $spare_rows $row_y] {
        lassign $piece x0 x1
        set count [expr {max(1, round(double($x1 - $x0) / $spare_pitch))}]
        for {set i 0} {$i < $count} {incr i} {
            set tx [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / $count)}]
            set place [spare_find $spare_full $spare_split_full $tx $y]
            if {$place eq "" || [lindex $place 4] > $spare_pitch / 2} {
                incr spare_dropped
                continue
            }
            spare_make $place [expr {[lindex $place 1] < $spare_band_top ? "logic" : "full"}]
        }
    }
}
set spare_grid_groups [llength $spare_groups]
puts "spares: $spare_grid_groups grid groups, $spare_dropped grid points without a place"

# Add groups without flops where a register or clock gate is still farther than the build reach from
# a spare cell. The build reach keeps 3 um of the 20 um rule for the legalizer's moves.
# Registers that global placement left off the rows (over an SRAM or its halo) are left to
# the grid, since the legalizer moves them into the channel beside.
proc spare_on_rows {x y} {
    set row_y [spare_row_at $y]
    if {$row_y eq ""} { return 0 }
    foreach piece [dict get $::spare_rows $row_y] {
        if {$x >= [lindex $piece 0] && $x < [lindex $piece 1]} { return 1 }
    }
    return 0
}
set spare_off_rows 0
foreach entry $spare_registers {
    if {![spare_on_rows [lindex $entry 1] [lindex $entry 2]]} { incr spare_off_rows }
}
puts "spares: $spare_off_rows of [llength $spare_registers] registers off the rows after global placement"
set spare_reach [spare_um 20.0]
set spare_build_reach [spare_um 17.0]

# Pull a register that the nearest group still misses towards that group's nearest cell, to 1 um
# inside the build reach. Registers packed against the east edge below the SRAM columns can lie
# just beyond every free row, and legalization moves them by less than the 3 um left.
proc spare_pull {x y} {
    set bound [expr {2 * $::spare_reach}]
    set best {}
    set reach [expr {int(ceil(double($bound) / $::spare_bin))}]
    set bx [expr {$x / $::spare_bin}]
    set by [expr {$y / $::spare_bin}]
    for {set i [expr {$bx - $reach}]} {$i <= $bx + $reach} {incr i} {
        for {set j [expr {$by - $reach}]} {$j <= $by + $reach} {incr j} {
            if {![dict exists $::spare_bins [list $i $j]]} continue
            foreach point [dict get $::spare_bins [list $i $j]] {
                set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
                if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance {*}$point] }
            }
        }
    }
    set where "[expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}]"
    if {$best eq "" || [lindex $best 0] > $bound} {
        error "spares: no place within reach of the register at $where"
    }
    lassign $best distance px py
    set share [expr {double($distance - $::spare_build_reach + [spare_um 1.0]) / $distance}]
    set dx [expr {round($share * ($px - $x))}]
    set dy [expr {round($share * ($py - $y))}]
    set pulled 0
    set index 0
    foreach entry $::spare_registers {
        lassign $entry inst rx ry
        if {$rx == $x && $ry == $y} {
            set box [$inst getBBox]
            $inst setLocation [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}]
            lset ::spare_registers $index [list $inst [expr {$rx + $dx}] [expr {$ry + $dy}]]
            incr pulled
        }
        incr index
    }
    puts "spares: $pulled register(s) at $where pulled by [expr {$dx / double($::spare_dbu)}] [expr {$dy / double($::spare_dbu)}] um"
}
for {set round 0} {1} {incr round} {
    set far {}
    foreach entry $spare_registers {
        lassign $entry inst x y
        if {![spare_on_rows $x $y]} continue
        if {[spare_distance $x $y $spare_reach] > $spare_build_reach} { lappend far [list $x $y] }
    }
    if {![llength $far]} break
    if {$round >= 100} { error "spares: [llength $far] registers still beyond reach after $round added groups" }
    lassign [lindex $far 0] fx fy
    set xs {}
    set ys {}
    foreach point $far {
        lassign $point x y
        if {abs($x - $fx) + abs($y - $fy) <= $spare_pitch / 2} {
            lappend xs $x
            lappend ys $y
        }
    }
    set tx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set ty [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set place [spare_find $spare_logic $spare_split_logic $tx $ty]
    if {$place eq ""} { error "spares: no place for a group near [expr {$tx / $spare_dbu}] [expr {$ty / $spare_dbu}]" }

    # Take the nearest place to the first register, searched over the whole reach, where the least
    # crowded one near the centre of its neighbours lies beyond it
    if {[lindex $place 4] + abs($tx - $fx) + abs($ty - $fy) > $spare_build_reach} {
        set place [spare_find $spare_logic $spare_split_logic $fx $fy 1]
    }
    spare_make $place logic
    if {[spare_distance $fx $fy $spare_reach] > $spare_build_reach} {
        spare_pull $fx $fy
    }
}
set spare_reach_groups [expr {[llength $spare_groups] - $spare_grid_groups}]

# Candidate points at half the pitch along y, midway between two grid lines, each with the
# count of zone registers within 10 um across and 5 um along y, the busiest first
proc spare_zone_points {} {
    set points {}
    foreach y [lrange $::spare_lines 0 end-1] {
        set my [expr {$y + $::spare_pitch / 2}]
        set row_y [spare_row_at $my]
        if {$row_y eq ""} continue
        foreach piece [dict get $::spare_rows $row_y] {
            lassign $piece x0 x1
            set count [expr {max(1, round(double($x1 - $x0) / $::spare_pitch))}]
            for {set i 0} {$i < $count} {incr i} {
                set tx [expr {$x0 + round(($i + 0.5) * ($x1 - $x0) / $count)}]
                set near 0
                foreach entry $::spare_zone {
                    if {abs([lindex $entry 1] - $tx) <= $::spare_pitch / 2 && abs([lindex $entry 2] - $my) <= $::spare_pitch / 4} { incr near }
                }
                lappend points [list $tx $my $near [spare_region $tx]]
            }
        }
    }
    return [lsort -integer -decreasing -index 2 $points]
}

# Points on a 10 um lattice of a region, the most registers first
proc spare_lattice {region} {
    set points {}
    set core [$::spare_block getCoreArea]
    set step [expr {$::spare_pitch / 2}]
    for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
        if {[spare_row_at $y] eq ""} continue
        for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
            if {[spare_region $x] ne $region} continue
            set near 0
            foreach entry $::spare_registers {
                if {abs([lindex $entry 1] - $x) <= $step && abs([lindex $entry 2] - $y) <= $step / 2} { incr near }
            }
            lappend points [list $x $y $near $region]
        }
    }
    return [lsort -integer -decreasing -index 2 $points]
}

# Groups of each stage region
proc spare_counts {} {
    set counts [dict create]
    dict for {stage span} $::spare_stage_spans { dict set counts stage$stage 0 }
    foreach group $::spare_groups {
        set region [lindex $group 2]
        if {[dict exists $counts $region]} { dict incr counts $region }
    }
    return $counts
}

# Add a group without flops near a point, if it lands in the wanted region and at least
# half a pitch from every other spare cell
proc spare_add_logic {point region} {
    lassign $point tx ty
    set place [spare_find $::spare_logic $::spare_split_logic $tx $ty]
    if {$place eq ""} { return 0 }
    set centre [expr {[lindex $place 2] + [spare_width $::spare_logic] / 2}]
    if {[spare_region $centre] ne $region} { return 0 }
    if {[spare_distance $centre [lindex $place 1] $::spare_pitch] < $::spare_pitch / 2} { return 0 }
    spare_make $place logic
    return 1
}

# Halve the pitch along y in the zones. Every stage region gets groups without flops at its
# busiest zone points until it holds at least spare_zone_min of them and as many groups as
# the fullest region; the shared strips get one wherever four zone registers are near.
set spare_zone_min 4
set spare_zone_count 4
set spare_points [spare_zone_points]
set counts [spare_counts]
puts "spares: [llength $spare_groups] groups before the zones ($spare_grid_groups grid, $spare_reach_groups reach), by region $counts"
set spare_target [expr {[tcl::mathfunc::max {*}[dict values $counts]] + $spare_zone_min}]
dict for {region count} $counts {
    set candidates [concat [lsearch -all -inline -index 3 $spare_points $region] [spare_lattice $region]]
    foreach point $candidates {
        if {$count >= $spare_target} break
        if {[spare_add_logic $point $region]} { incr count }
    }
    if {$count < $spare_target} { error "spares: $region has $count groups, short of $spare_target" }
}
foreach point [lsearch -all -inline -index 3 $spare_points shared] {
    if {[lindex $point 2] >= $spare_zone_count} { spare_add_logic $point shared }
}
set counts [spare_counts]
if {[llength [lsort -unique [dict values $counts]]] != 1} { error "spares: stage regions differ: $counts" }
set spare_zone_groups [expr {[llength $spare_groups] - $spare_grid_groups - $spare_reach_groups}]

# Write the table of spares
set spare_cells 0
set spare_flops 0
set spare_area 0.0
set table [open [file join $::env(RESULTS_DIR) spare_cells.txt] w]
puts $table "# Spare cells written by spares/flow/spare_cells.tcl: instance group cell x y orient, in DBU ($spare_dbu per um)"
set summary [open [file join $::env(RESULTS_DIR) spare_groups.txt] w]
puts $summary "# Spare groups written by spares/flow/spare_cells.tcl: group kind region x y rows, in DBU ($spare_dbu per um)"
foreach group $spare_groups {
    lassign $group name kind region x y rows insts
    puts $summary "$name $kind $region $x $y $rows"
    dict for {cell_kind inst} $insts {
        set master [$inst getMaster]
        lassign [$inst getLocation] ix iy
        puts $table "[$inst getName] $name [$master getName] $ix $iy [$inst getOrient]"
        incr spare_cells
        if {[string match sdfh* $cell_kind]} { incr spare_flops }
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $spare_dbu / $spare_dbu}]
    }
}
close $table
close $summary
puts [format "spares: %d groups (%d on the grid, %d for reach, %d in the zones), %d cells, %d flops, %.1f um2" \
    [llength $spare_groups] $spare_grid_groups $spare_reach_groups $spare_zone_groups $spare_cells $spare_flops $spare_area]
puts "spares: groups by stage region $counts"
global_connect
