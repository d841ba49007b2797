# Release 1.2 power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the first ground rail above the core's lower edge
set pdn_block [ord::get_db_block]
set pdn_dbu [$pdn_block getDbUnitsPerMicron]
set pdn_core_bottom [[$pdn_block getCoreArea] yMin]
set pdn_first_row [lindex [lsort -command {apply {{a b} {
    expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}
}}} [$pdn_block getRows]] 0]
set pdn_ground_rail [lindex [$pdn_first_row getOrigin] 1]
if {[$pdn_first_row getOrient] ni {R0 MY}} {
    set pdn_ground_rail [expr {$pdn_ground_rail + [[$pdn_first_row getSite] getHeight]}]
}
set pdn_rail_offset [expr {double($pdn_ground_rail - $pdn_core_bottom) / $pdn_dbu}]

# Define the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Draw rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Draw M8 straps midway between rails. A strap over a rail would block the stack that feeds the
# rail of the other net below it, so each strap stays in the 0.27 um gap between two rails.
add_pdn_stripe -grid core -layer M8 -width 0.12 -spacing 0.15 -pitch 0.54 \
    -offset [expr {fmod($pdn_rail_offset, 0.54) + 0.135}]

# Draw M9 straps 7.2 um apart for each net, the pitch of the rail stacks. At twice the mean current
# density of 92 mW over the L, a rail fed from both ends then drops about 0.5 mV and a stack about
# 1 mV, and every 16 um bump opening and every SRAM has a strap of each net. The straps stay under
# 1 um wide, where M9 needs only 0.5 um of spacing, so that a pair fits a 5 um port strip.
set pdn_strap_width 0.96
set pdn_strap_spacing 0.5
set pdn_strap_pitch 7.2

# Shift the M9 pattern so that the narrow row pieces (the port strips, the rows between SRAMs) each
# lie under straps of both nets. A piece that sees only one net would be left to pdngen's channel
# repair, whose narrow straps can break M9 spacing.
set pdn_pieces {}
foreach row [$pdn_block getRows] {
    set box [$row getBBox]
    set length [expr {double([$box dx]) / $pdn_dbu}]
    if {$length < 3 * $pdn_strap_pitch} {
        lappend pdn_pieces [list [expr {double([$box xMin]) / $pdn_dbu}] [expr {double([$box xMax]) / $pdn_dbu}]]
    }
}
set pdn_pieces [lsort -unique $pdn_pieces]
set pdn_core_left [expr {double([[$pdn_block getCoreArea] xMin]) / $pdn_dbu}]
set pdn_pair [expr {$pdn_strap_width + $pdn_strap_spacing}]
proc pdn_covers {base left right} {
    set half [expr {$::pdn_strap_width / 2}]
    set centre [expr {$base + ceil(($left + $half - $base) / $::pdn_strap_pitch) * $::pdn_strap_pitch}]
    expr {$centre + $half <= $right}
}
set pdn_best {-1 0}
for {set step 0} {$step < round($pdn_strap_pitch / 0.08)} {incr step} {
    set offset [expr {0.5 + $step * 0.08}]
    set ground [expr {$pdn_core_left + $offset}]
    set served 0
    foreach piece $pdn_pieces {
        lassign $piece left right
        if {[pdn_covers $ground $left $right] && [pdn_covers [expr {$ground + $pdn_pair}] $left $right]} { incr served }
    }
    if {$served > [lindex $pdn_best 0]} { set pdn_best [list $served $offset] }
}
lassign $pdn_best pdn_served pdn_strap_offset
puts [format "pdn: M9 pattern at %.2f um serves %d of %d narrow row pieces with both nets" \
    $pdn_strap_offset $pdn_served [llength $pdn_pieces]]
add_pdn_stripe -grid core -layer M9 -width $pdn_strap_width -spacing $pdn_strap_spacing \
    -pitch $pdn_strap_pitch -offset $pdn_strap_offset

# Feed the rail ends beside the SRAM halos and the port strips. A rail gets its current from
# the stacks of its net, and the M9 strap beyond a row end stands over a halo with no rail
# below it, so up to 6.4 um of rail hangs from one stack. In the sign-off drop of the first
# grade layout every VDD point over 1.59 % and every VSS point over 1.75 % sat on such an end
# (clock-tree buffers at three of them). Where a rail end runs more than 2 um past its last
# stack, each rail of that net gets a stack up to M7 just inside the row end, the same stack as
# under an M9 strap, whose M7 landing runs on to the M8 strap of its net beside the rail, with
# the cut to M8 on that strap; the M9 straps feed the M8 strap. No feed stack is drawn within
# 1 um of an SRAM. A feed keeps 0.98 um from every M9 strap centre (clear of the stacks under
# it) and 0.6 um from every other feed; where no place at a row end meets that, a second pass
# lets it come to 0.45 um of a strap of the other net, whose stacks then lie in other rows and
# whose M2 to M4 landings (0.38 um wide) do not overlap the feed's in x. Four row ends had no
# place under the first rule (the VDD end at 179.658 um, 0.84 um west of a VSS strap, and three
# VSS ends at the east die edge, 0.92 um east of a VDD strap) and hung 2.3 to 2.4 um.
# The positions are found here, the stacks are drawn after pdngen.
set pdn_feed_limit 2.0
set pdn_feed_width 0.4
set pdn_feed_clear [expr {$pdn_strap_width / 2 + 0.3 + $pdn_feed_width / 2}]
set pdn_other_clear 0.45
set pdn_feed_gap [expr {$pdn_feed_width + 0.2}]
# A stack keeps 0.5 um from the core's west and east edges, whose pins lie on M4: a feed
# 0.3 um inside the east edge broke the M4 spacing rules against six of them
set pdn_edge_clear [expr {0.3 + $pdn_feed_width / 2}]
set pdn_m9_centres [dict create VSS {} VDD {}]
set pdn_core_box [$pdn_block getCoreArea]
set pdn_core_right [expr {double([$pdn_core_box xMax]) / $pdn_dbu}]
for {set centre [expr {$pdn_core_left + $pdn_strap_offset}]} {$centre < $pdn_core_right} \
        {set centre [expr {$centre + $pdn_strap_pitch}]} {
    dict lappend pdn_m9_centres VSS $centre
    dict lappend pdn_m9_centres VDD [expr {$centre + $pdn_pair}]
}
set pdn_macro_boxes {}
foreach inst [$pdn_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend pdn_macro_boxes [list [expr {[$box xMin] - $pdn_dbu}] [expr {[$box yMin] - $pdn_dbu}] \
        [expr {[$box xMax] + $pdn_dbu}] [expr {[$box yMax] + $pdn_dbu}]]
}
# Whether a stack of a net may stand at x (um): clear of the core's west and east edges, of the
# feeds, of the M9 straps of its own net by pdn_feed_clear, and of those of the other net by
# other_clear
proc pdn_feed_free {x net other_clear} {
    if {$x - $::pdn_core_left < $::pdn_edge_clear || $::pdn_core_right - $x < $::pdn_edge_clear} { return 0 }
    foreach feed $::pdn_feeds {
        if {abs([lindex $feed 1] - $x) < $::pdn_feed_gap} { return 0 }
    }
    foreach strap_net {VSS VDD} {
        set clear [expr {$strap_net eq $net ? $::pdn_feed_clear : $other_clear}]
        foreach centre [dict get $::pdn_m9_centres $strap_net] {
            if {abs($centre - $x) < $clear} { return 0 }
        }
    }
    return 1
}
# Whether a stack at (x, y) in database units would stand within 1 um of an SRAM
proc pdn_near_macro {x y} {
    set half [expr {round($::pdn_feed_width / 2 * $::pdn_dbu)}]
    foreach box $::pdn_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
}
# The first place inward from a row end, on the M7 track grid, where a feed of the net may stand,
# or {} when there is none before the last strap stack
proc pdn_feed_place {net end last step other_clear} {
    set x [expr {$end + $step * 0.3}]
    set x [expr {0.016 + ($step > 0 ? ceil(($x - 0.016) / 0.064) : floor(($x - 0.016) / 0.064)) * 0.064}]
    while {![pdn_feed_free $x $net $other_clear] && abs($x - $end) < abs($last - $end) - $::pdn_feed_clear} {
        set x [expr {$x + $step * 0.064}]
    }
    if {[pdn_feed_free $x $net $other_clear]} { return [format %.3f $x] }
    return {}
}
set pdn_feeds {}
set pdn_feeds_skipped {}
set pdn_row_spans {}
foreach row [$pdn_block getRows] {
    set box [$row getBBox]
    lappend pdn_row_spans [list [expr {double([$box xMin]) / $pdn_dbu}] [expr {double([$box xMax]) / $pdn_dbu}]]
}
foreach span [lsort -unique $pdn_row_spans] {
    lassign $span left right
    foreach net {VSS VDD} {
        set inside {}
        foreach centre [dict get $pdn_m9_centres $net] {
            # pdngen stacks a strap that overlaps the row, and extends the rail to it
            if {$centre + $pdn_strap_width / 2 > $left && $centre - $pdn_strap_width / 2 < $right} { lappend inside $centre }
        }
        if {![llength $inside]} continue
        foreach {end last step} [list $left [tcl::mathfunc::min {*}$inside] 1 $right [tcl::mathfunc::max {*}$inside] -1] {
            if {abs($last - $end) <= $pdn_feed_limit} continue
            set x [pdn_feed_place $net $end $last $step $pdn_feed_clear]
            if {$x ne ""} {
                lappend pdn_feeds [list $net $x]
                set pdn_feeds [lsort -unique $pdn_feeds]
            } else {
                lappend pdn_feeds_skipped [list $net $end $last $step]
            }
        }
    }
}
set pdn_feeds_second {}
set pdn_feeds_unplaced {}
foreach skipped $pdn_feeds_skipped {
    lassign $skipped net end last step
    set x [pdn_feed_place $net $end $last $step $pdn_other_clear]
    if {$x ne ""} {
        lappend pdn_feeds [list $net $x]
        lappend pdn_feeds_second "$net $x"
    } else {
        lappend pdn_feeds_unplaced [format "%s %.3f" $net $end]
    }
}
set pdn_feeds [lsort -unique $pdn_feeds]
puts "pdn: [llength $pdn_feeds] rail-end feed columns ([join $pdn_feeds {, }]), [llength $pdn_feeds_second]\
    of them by the second pass ([join $pdn_feeds_second {, }]); [llength $pdn_feeds_unplaced] row ends\
    without a place ([join $pdn_feeds_unplaced {, }])"

# Join the layers. Every cut in a stack keeps a 0.114 um pitch, which the V6 and V8 spacing rules need
# (pdngen's own arrays break them), and the stacks keep M5 to M7 at minimum width to leave the
# vertical signal tracks under the straps open.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4 -min_width_layers {M5 M6 M7}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Reach the SRAM supply pins on M4 through M5 straps over each SRAM, joined to the M8 straps above.
# A stack from M9 would cut the M8 straps over every SRAM, and the channels between the SRAM
# columns would then be fed only along the south band.
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 0.696 -pitch 2.4 -offset 2.0 -number_of_straps 12
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -min_width_layers {M6 M7}

pdngen

# Thin the SRAM grid's stacks from M5 to M8 to every sixteenth M8 strap, 8.64 um apart. With a
# stack at every strap, M6, the only horizontal layer over the SRAMs, kept under half its
# tracks there. Release 1.0 kept every eighth; the grade's global routes still overflowed in
# the bands and channels beside the columns, where the horizontal routes that cannot cross
# over the SRAMs on M6 squeeze through. An SRAM draws about 1 mW, so the stacks carry little.
set pdn_stack_pitch [expr {round(0.54 * $pdn_dbu)}]
set pdn_stack_keep 16
set pdn_removed 0
set pdn_kept 0
foreach inst [$pdn_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
        set shapes {}
        foreach swire [[$pdn_block findNet $net] getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
                        || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} continue
                if {[$shape isVia]} {
                    set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                    set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
                    if {$layers ni {{M5 M6} {M6 M7} {M7 M8}}} continue
                } elseif {[[$shape getTechLayer] getName] ne "M7"} {
                    continue
                }
                lappend shapes [list $shape [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            }
        }
        if {![llength $shapes]} continue
        set first [tcl::mathfunc::min {*}[lmap shape $shapes { lindex $shape 1 }]]
        foreach shape $shapes {
            lassign $shape sbox center
            if {round(double($center - $first) / $pdn_stack_pitch) % $pdn_stack_keep == 0} {
                incr pdn_kept
            } else {
                odb::dbSBox_destroy $sbox
                incr pdn_removed
            }
        }
    }
}
puts "pdn: SRAM stacks thinned, $pdn_removed shapes removed and $pdn_kept kept"

# Move the strap stacks out of the strap columns, narrow them, and draw the rail-end feeds.
# pdngen stands an M2 to M9 stack on every rail of a net under each M9 strap of that net, so the
# stacks' M2 to M4 landings (four cuts, 0.38 um wide) and their M6 and M7 pieces sit in the one
# gcell column under each strap, on every other rail; every gcell edge of the grade's global
# routes that overflowed in release 1.0 and in the first grade layouts lay in those columns.
# The M8 straps run over every rail pair, so a rail needs no stack under the M9 strap: below it,
# the stack's M2 to M7 part moves along the rail, away from both nets' M9 straps, and its M7
# landing runs on to the M8 strap of its net beside the rail, with the cut to M8 on that strap,
# as at the rail-end feeds. The M8 piece and the V8 cuts of the old stack stay under the M9
# strap, joined to M9, so that M9 and the cuts on it are those of release 1.1; the M8 strap
# carries a moved stack's current to the strap's own V8 arrays, at most 2.2 um away. VDD stacks
# move east of their strap, VSS stacks west of theirs, into the 5.74 um between a VDD strap and
# the next VSS strap, by 0.98, 1.55 or 2.12 um (one gcell apart, on the M7 track grid) in turn
# from rail to rail of the net, so that the landings of a column spread over three gcell
# columns for each net and every rail keeps its 7.2 um feed pitch. Every stack, moved, kept or
# feed, has single cuts from M2 to M4 in place of the four-cut arrays, with M3 and M4 pieces at
# their minimum areas (0.11 um wide at M4, 0.02 um at M3), as pdngen draws where a strap only
# touches a rail; the stack's other levels have single cuts already. At 14 to 19 uA a stack,
# the two single cuts (17 ohm each, against 4.3 ohm for four) add about 0.5 mV at most. The
# stacks that end a rail (its first and last drawn stack, feeds included) stay where they are,
# since a moved end stack lengthens the rail's unfed end. A die-edge rail at the core's top
# or bottom without an M8 strap of its net within 0.3 um keeps its strap stacks under
# the M9 straps: the VSS rail on the top edge, whose own M8 strap would lie outside the core. Its
# feeds join the next VSS strap, 0.345 um below its edge, by an M7 landing that runs past the
# VDD rail between them; no VDD stack stands within 0.45 um of a feed, so that landing has its
# M7 track to itself. Its ends hung 2.9 to 6.1 um in the grade of flow-r8, whose feeds found no
# strap there and were left out without a message. The script stops at any stack that finds no
# strap of its net. After the stacks are drawn, every rail end must lie within 2 um of a drawn
# stack of its rail, or the script stops.

# Draw a list of parts (cuts and pieces, relative to the stack's M2 cut) at (fx, ry), in
# database units
proc pdn_draw_parts {swire parts fx ry} {
    foreach part $parts {
        if {[lindex $part 0] eq "via"} {
            lassign $part kind via dx dy type
            odb::dbSBox_create $swire $via [expr {$fx + $dx}] [expr {$ry + $dy}] $type
        } else {
            lassign $part kind layer ax0 ay0 ax1 ay1 type
            odb::dbSBox_create $swire $layer [expr {$fx + $ax0}] [expr {$ry + $ay0}] [expr {$fx + $ax1}] [expr {$ry + $ay1}] $type
        }
    }
}
# Draw a stack from M2 to M7 at (fx, ry), whose M7 landing runs on to the middle of the net's
# M8 strap, where the cut to M8 stands, as pdngen puts it on a strap
proc pdn_draw_stack {swire parts landing top fx ry strap} {
    pdn_draw_parts $swire $parts $fx $ry
    lassign $landing land_layer land_x0 land_y0 land_x1 land_y1 land_type
    lassign $top top_via top_dx top_type
    lassign $strap gap sy0 sy1
    set sy [expr {($sy0 + $sy1) / 2}]
    set y0 [expr {min($ry + $land_y0, $sy + $land_y0)}]
    set y1 [expr {max($ry + $land_y1, $sy + $land_y1)}]
    odb::dbSBox_create $swire $land_layer [expr {$fx + $land_x0}] $y0 [expr {$fx + $land_x1}] $y1 $land_type
    odb::dbSBox_create $swire $top_via [expr {$fx + $top_dx}] $sy $top_type
}
proc pdn_via_of {shape} {
    expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}
}
set pdn_core_top [[$pdn_block getCoreArea] yMax]
set pdn_core_bottom_dbu [[$pdn_block getCoreArea] yMin]
set pdn_half_pad [expr {round($pdn_feed_width / 2 * $pdn_dbu)}]
set pdn_reach [expr {round(0.3 * $pdn_dbu)}]
set pdn_edge_reach [expr {round(0.6 * $pdn_dbu)}]
set pdn_column_reach [expr {round($pdn_strap_width / 2 * $pdn_dbu) + 1}]
# The choices of the grid revision, each tried on the grade at global route (runs/grade_r12.rst,
# section Grid revision; overflowing gcell edges after the repair, 12 with release 1.1's grid):
# the moves alone (pdn_move 1, pdn_narrow 0, with a feed then allowed 0.3 um from the east
# edge) left 16 (run r12-g1), narrow stacks left in the columns (pdn_move 0, pdn_narrow 1) 12
# (r12-g3), both together 2 (r12-g2, kept); drawing a feed column only on the rails whose ends
# it serves (pdn_feeds_at_ends 1) took 425 feed stacks away and left 10 (r12-g4), so every
# rail that covers a feed column keeps its stack there. A flow layer over this script may
# name fewer nets in pdn_move_nets and pdn_narrow_nets before it is sourced.
set pdn_move_steps {0.98 1.55 2.12}
if {![info exists pdn_move_nets]} { set pdn_move_nets {VDD VSS} }
if {![info exists pdn_narrow_nets]} { set pdn_narrow_nets {VDD VSS} }
set pdn_tech [ord::get_db_tech]
set pdn_via23 [$pdn_tech findVia VIA23]
set pdn_via34 [$pdn_tech findVia VIA34]
set pdn_m3 [$pdn_tech findLayer M3]
set pdn_m4 [$pdn_tech findLayer M4]
# Pieces (database units, about the cut) that bring M3 and M4 to their minimum areas of 666 and
# 2,000 nm2, the sizes of pdngen's own fill on a single-cut stack
set pdn_m3_piece {-9 -28 9 28}
set pdn_m4_piece {-54 -12 54 12}
set pdn_narrowed 0
set pdn_feeds_at_ends 0
set pdn_feed_inner 0
set pdn_feed_stacks 0
set pdn_feed_near_macro 0
set pdn_moved 0
set pdn_kept_end 0
set pdn_kept_edge 0
set pdn_kept_blocked 0
set pdn_edge_feeds 0
set pdn_errors {}
set pdn_unfed {}
set pdn_hang_max 0.0
foreach net {VDD VSS} {
    set pdn_move [expr {$net in $pdn_move_nets}]
    set pdn_narrow [expr {$net in $pdn_narrow_nets}]
    set net_obj [$pdn_block findNet $net]
    set swire [lindex [$net_obj getSWires] 0]
    # Rails, M8 straps, the strap stacks (their M2 to M3 cut arrays) and, by the y of their
    # centre, the M2 to M7 shapes that a stack may hold
    set rails {}
    set m8 {}
    set columns {}
    set template {}
    set pieces [dict create]
    foreach sw [$net_obj getSWires] {
        foreach shape [$sw getWires] {
            set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
            set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
            if {[$shape isVia]} {
                set bottom [[[pdn_via_of $shape] getBottomLayer] getName]
                if {$bottom ni {M2 M3 M4 M5 M6 M7}} continue
                lassign [$shape getViaXY] cx cy
                if {$bottom eq "M2" && [$shape getDX] > round(0.3 * $pdn_dbu)} {
                    lappend columns [list $cx $cy]
                    if {$template eq ""} { set template [list $cx $cy] }
                }
                dict lappend pieces $cy [list $shape $cx]
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "M2" && [$shape getDX] > round(2.0 * $pdn_dbu)} {
                lappend rails [list [$shape xMin] [$shape xMax] $cy]
            } elseif {$layer eq "M8" && [$shape getDX] > round(10.0 * $pdn_dbu)} {
                lappend m8 [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
            } elseif {$layer in {M3 M4 M5 M6 M7} && [$shape getDX] <= round(1.0 * $pdn_dbu)} {
                dict lappend pieces $cy [list $shape $cx]
            }
        }
    }
    if {$template eq ""} { error "pdn: no M2 stack of $net to copy" }
    # Template: the first strap stack's shapes from M2 to M7, relative to its M2 cut array
    lassign $template tx ty
    set parts {}
    set top {}
    set landing {}
    foreach piece [dict get $pieces $ty] {
        lassign $piece shape cx
        if {abs($cx - $tx) > round(0.5 * $pdn_dbu)} continue
        if {[$shape isVia]} {
            set via [pdn_via_of $shape]
            lassign [$shape getViaXY] vx vy
            if {[[$via getBottomLayer] getName] eq "M7"} {
                # The cut to M8 moves onto the M8 strap, below
                set top [list $via [expr {$vx - $tx}] [$shape getWireShapeType]]
                continue
            }
            lappend parts [list via $via [expr {$vx - $tx}] [expr {$vy - $ty}] [$shape getWireShapeType]]
        } else {
            set layer [$shape getTechLayer]
            if {[$layer getName] eq "M7"} {
                set landing [list $layer [expr {[$shape xMin] - $tx}] [expr {[$shape yMin] - $ty}] \
                    [expr {[$shape xMax] - $tx}] [expr {[$shape yMax] - $ty}] [$shape getWireShapeType]]
                continue
            }
            lappend parts [list wire $layer [expr {[$shape xMin] - $tx}] [expr {[$shape yMin] - $ty}] \
                [expr {[$shape xMax] - $tx}] [expr {[$shape yMax] - $ty}] [$shape getWireShapeType]]
        }
    }
    set layers [lsort -unique [lmap part $parts { expr {[lindex $part 0] eq "via" ? [[[lindex $part 1] getBottomLayer] getName] : [[lindex $part 1] getName]} }]]
    if {"M6" ni $layers || "M2" ni $layers || $top eq "" || $landing eq ""} {
        error "pdn: the $net stack template lacks a level ($layers)"
    }
    lassign $top top_via top_dx top_type
    lassign $landing land_layer land_x0 land_y0 land_x1 land_y1 land_type
    # The narrow stack: the four-cut arrays from M2 to M4 give way to single cuts, with M3 and
    # M4 pieces at their minimum areas, as pdngen draws a single-cut stack where a strap only
    # touches a rail
    set fill_type {}
    foreach part $parts {
        if {[lindex $part 0] eq "wire"} { set fill_type [lindex $part end] }
    }
    set wide_parts {}
    set kept_parts {}
    foreach part $parts {
        if {[lindex $part 0] eq "via" && [[[lindex $part 1] getBottomLayer] getName] in {M2 M3}} {
            lappend wide_parts $part
        } else {
            lappend kept_parts $part
        }
    }
    if {[llength $wide_parts] != 2 || $fill_type eq ""} {
        error "pdn: the $net stack template has [llength $wide_parts] cut arrays from M2 to M4, 2 expected"
    }
    set narrow_low [list \
        [list via $pdn_via23 0 0 [lindex $wide_parts 0 end]] \
        [list via $pdn_via34 0 0 [lindex $wide_parts 1 end]] \
        [list wire $pdn_m3 {*}$pdn_m3_piece $fill_type] \
        [list wire $pdn_m4 {*}$pdn_m4_piece $fill_type]]
    # pdngen's stack: the parts, the M7 piece and the cut to M8
    set stack_shapes [expr {[llength $parts] + 2}]
    if {$pdn_narrow} {
        set parts [concat $narrow_low $kept_parts]
    }
    set move_sign [expr {$net eq "VDD" ? 1 : -1}]
    set first_rail [tcl::mathfunc::min {*}[lmap rail $rails { lindex $rail 2 }]]
    foreach rail [lsort -integer -index 2 $rails] {
        lassign $rail x0 x1 ry
        set edge [expr {$ry <= $pdn_core_bottom_dbu || $ry >= $pdn_core_top}]
        # The M8 strap of the net nearest the rail that runs over x (database units)
        set strap_of [list apply {{m8 x ry half reach} {
            set best {}
            foreach wire $m8 {
                lassign $wire sx0 sx1 sy0 sy1
                if {$sx0 > $x - $half || $sx1 < $x + $half} continue
                set gap [expr {min(abs($sy0 - $ry), abs($sy1 - $ry))}]
                if {$gap < $reach && ($best eq "" || $gap < [lindex $best 0])} { set best [list $gap $sy0 $sy1] }
            }
            return $best
        }} $m8]
        # The strap stacks and the feeds of this rail
        set rail_columns {}
        foreach column $columns {
            lassign $column cx cy
            # pdngen runs a rail on to a strap that overlaps its row, so a strap stack may stand
            # up to half a strap width past the row end
            if {$cy == $ry && $cx >= $x0 - $pdn_column_reach && $cx <= $x1 + $pdn_column_reach} { lappend rail_columns $cx }
        }
        set rail_feeds {}
        foreach feed $pdn_feeds {
            lassign $feed feed_net x
            if {$feed_net ne $net} continue
            set fx [expr {round($x * $pdn_dbu)}]
            if {$x0 > $fx - $pdn_half_pad || $x1 < $fx + $pdn_half_pad} continue
            if {[pdn_near_macro $fx $ry]} {
                incr pdn_feed_near_macro
                continue
            }
            # A feed column stands wherever a rail of its net covers it, but only a rail whose
            # end it serves needs it: an end more than 2 um from the rail's strap stacks, with
            # the feed between that end and them
            if {$pdn_feeds_at_ends && [llength $rail_columns]} {
                set first [tcl::mathfunc::min {*}$rail_columns]
                set last [tcl::mathfunc::max {*}$rail_columns]
                set limit [expr {round($pdn_feed_limit * $pdn_dbu)}]
                if {!(($first - $x0 > $limit && $fx < $first) || ($x1 - $last > $limit && $fx > $last))} {
                    incr pdn_feed_inner
                    continue
                }
            }
            lappend rail_feeds $fx
        }
        set all [concat $rail_columns $rail_feeds]
        set drawn $rail_columns
        if {![llength $all]} {
            lappend pdn_unfed [format "%s rail at y %.3f, x %.3f to %.3f: no stack" $net \
                [expr {double($ry) / $pdn_dbu}] [expr {double($x0) / $pdn_dbu}] [expr {double($x1) / $pdn_dbu}]]
            continue
        }
        set west [tcl::mathfunc::min {*}$all]
        set east [tcl::mathfunc::max {*}$all]
        set rail_index [expr {round(double($ry - $first_rail) / (2 * 0.27 * $pdn_dbu))}]
        # Feeds: drawn wherever the rail has a strap of its net within reach
        foreach fx $rail_feeds {
            set strap [{*}$strap_of $fx $ry $pdn_half_pad [expr {$edge ? $pdn_edge_reach : $pdn_reach}]]
            if {$strap eq ""} {
                lappend pdn_errors [format "%s feed at (%.3f, %.3f) finds no M8 strap of its net within 0.3 um" \
                    $net [expr {double($fx) / $pdn_dbu}] [expr {double($ry) / $pdn_dbu}]]
                continue
            }
            pdn_draw_stack $swire $parts $landing $top $fx $ry $strap
            lappend drawn $fx
            incr pdn_feed_stacks
            if {[lindex $strap 0] >= $pdn_reach} { incr pdn_edge_feeds }
        }
        # Strap stacks: the interior ones move off the column
        foreach cx $rail_columns {
            set target {}
            if {$cx == $west || $cx == $east} {
                incr pdn_kept_end
            } elseif {$edge && [{*}$strap_of $cx $ry $pdn_half_pad $pdn_reach] eq ""} {
                incr pdn_kept_edge
            } elseif {!$pdn_move} {
                incr pdn_kept_blocked
            } else {
                # The first of the three moves, taken in turn from rail to rail, that lands on
                # the rail, clear of the feeds, the straps and the SRAMs
                foreach turn {0 1 2} {
                    set step [lindex $pdn_move_steps [expr {($rail_index + $turn) % [llength $pdn_move_steps]}]]
                    set x [expr {double($cx) / $pdn_dbu + $move_sign * $step}]
                    # On the M7 track grid, away from the strap
                    set x [expr {0.016 + ($move_sign > 0 ? ceil(($x - 0.016) / 0.064) : floor(($x - 0.016) / 0.064)) * 0.064}]
                    set mx [expr {round($x * $pdn_dbu)}]
                    if {$mx - $pdn_half_pad < $x0 + $pdn_reach || $mx + $pdn_half_pad > $x1 - $pdn_reach} continue
                    if {![pdn_feed_free $x $net $pdn_feed_clear] || [pdn_near_macro $mx $ry]} continue
                    set strap [{*}$strap_of $mx $ry $pdn_half_pad $pdn_reach]
                    if {$strap eq ""} {
                        lappend pdn_errors [format "%s stack moved to (%.3f, %.3f) finds no M8 strap of its net within 0.3 um" \
                            $net $x [expr {double($ry) / $pdn_dbu}]]
                        break
                    }
                    set target [list $mx $strap]
                    break
                }
                if {$target eq ""} { incr pdn_kept_blocked }
            }
            if {$target eq ""} {
                # The stack stays: its cut arrays from M2 to M4 narrow in place
                if {$pdn_narrow} {
                    set taken 0
                    foreach piece [dict get $pieces $ry] {
                        lassign $piece shape px
                        if {$px != $cx || ![$shape isVia]} continue
                        if {[[[pdn_via_of $shape] getBottomLayer] getName] ni {M2 M3}} continue
                        odb::dbSBox_destroy $shape
                        incr taken
                    }
                    if {$taken != 2} {
                        error [format "pdn: the %s stack at (%.3f, %.3f) had %d cut arrays from M2 to M4, 2 expected" $net \
                            [expr {double($cx) / $pdn_dbu}] [expr {double($ry) / $pdn_dbu}] $taken]
                    }
                    pdn_draw_parts $swire $narrow_low $cx $ry
                    incr pdn_narrowed
                }
                continue
            }
            # Take the old stack's M2 to M7 shapes and its cut to M8 away; its M8 piece and V8
            # cuts under the M9 strap stay
            set taken 0
            foreach piece [dict get $pieces $ry] {
                lassign $piece shape px
                if {abs($px - $cx) > round(0.25 * $pdn_dbu)} continue
                odb::dbSBox_destroy $shape
                incr taken
            }
            if {$taken != $stack_shapes} {
                error [format "pdn: the %s stack at (%.3f, %.3f) had %d shapes from M2 to M7, %d expected" $net \
                    [expr {double($cx) / $pdn_dbu}] [expr {double($ry) / $pdn_dbu}] $taken $stack_shapes]
            }
            lassign $target mx strap
            pdn_draw_stack $swire $parts $landing $top $mx $ry $strap
            set drawn [lsearch -all -inline -not -exact $drawn $cx]
            lappend drawn $mx
            incr pdn_moved
        }
        # The rail-end rule, on the stacks drawn
        foreach end [list $x0 $x1] {
            set hang [tcl::mathfunc::min {*}[lmap x $drawn { expr {abs($x - $end)} }]]
            set hang [expr {double($hang) / $pdn_dbu}]
            if {$hang > $pdn_hang_max} { set pdn_hang_max $hang }
            if {$hang > $pdn_feed_limit + 0.0005} {
                lappend pdn_unfed [format "%s rail at y %.3f ends at x %.3f, %.3f um from its nearest stack" $net \
                    [expr {double($ry) / $pdn_dbu}] [expr {double($end) / $pdn_dbu}] $hang]
            }
        }
    }
}
puts "pdn: $pdn_moved strap stacks moved off the strap columns; kept in place: $pdn_kept_end that end a rail,\
    $pdn_kept_edge on die-edge rails without a strap of their net, $pdn_kept_blocked with no free place or\
    not moved; $pdn_narrowed kept stacks narrowed to single cuts from M2 to M4"
puts "pdn: $pdn_feed_stacks rail-end stacks drawn ($pdn_edge_feeds of them on die-edge rails, joined to the\
    second strap of their net), $pdn_feed_near_macro left out within 1 um of an SRAM, $pdn_feed_inner left\
    out on rails whose ends their strap stacks feed; longest rail end\
    past its nearest stack [format %.3f $pdn_hang_max] um"
if {[llength $pdn_errors]} {
    error "pdn: [llength $pdn_errors] stacks without an M8 strap of their net: [join [lrange $pdn_errors 0 9] {; }]"
}
if {[llength $pdn_unfed]} {
    error "pdn: [llength $pdn_unfed] rail ends more than $pdn_feed_limit um from a stack: [join [lrange $pdn_unfed 0 9] {; }]"
}
