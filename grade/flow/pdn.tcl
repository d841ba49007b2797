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
# the M2 to M9 stacks under the M9 straps of its net, and the M9 strap beyond a row end stands
# over a halo with no rail below it, so up to 6.4 um of rail hangs from one stack. In the
# sign-off drop of the first grade layout every VDD point over 1.59 % and every VSS point over
# 1.75 % sat on such an end (clock-tree buffers at three of them). Where a rail end runs more
# than 2 um past its last stack, each rail of that net gets a stack up to M8 just inside the
# row end, the same stack as under an M9 strap, whose M7 landing runs on 0.2 um to the M8
# strap of its net beside the rail, with the cut to M8 on that strap; the M9 straps over the
# halo feed the M8 strap. The supply thus stays on M8 and M9 with stacks between, as
# everywhere else in the grid. No feed stack is drawn within 1 um of an SRAM; a first version
# left out every column whose x fell inside an SRAM's width (with 1 um more each side) anywhere
# in the die, so the rails below stage 3's first SRAM, which start beside stage 2's last one,
# kept 6.4 um ends and held the grade's worst VSS drop (2.02 %, at a clock-tree buffer there).
# The positions are found here, the stacks are drawn after pdngen.
set pdn_feed_limit 2.0
set pdn_feed_width 0.4
set pdn_feed_clear [expr {$pdn_strap_width / 2 + 0.3 + $pdn_feed_width / 2}]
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
proc pdn_feed_free {x} {
    foreach feed $::pdn_feeds {
        if {abs([lindex $feed 1] - $x) < $::pdn_feed_width + 0.2} { return 0 }
    }
    foreach net {VSS VDD} {
        foreach centre [dict get $::pdn_m9_centres $net] {
            if {abs($centre - $x) < $::pdn_feed_clear} { return 0 }
        }
    }
    return 1
}
# Whether a feed stack at (x, y) in database units would stand within 1 um of an SRAM
proc pdn_near_macro {x y} {
    set half [expr {round($::pdn_feed_width / 2 * $::pdn_dbu)}]
    foreach box $::pdn_macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x + $half > $x0 && $x - $half < $x1 && $y > $y0 && $y < $y1} { return 1 }
    }
    return 0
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
            # The first place inward from the row end, on the M7 track grid, where the stack
            # stands on the rail and clear of the M9 stacks and the other feeds
            set x [expr {$end + $step * 0.3}]
            set x [expr {0.016 + ($step > 0 ? ceil(($x - 0.016) / 0.064) : floor(($x - 0.016) / 0.064)) * 0.064}]
            while {![pdn_feed_free $x] && abs($x - $end) < abs($last - $end) - $pdn_feed_clear} {
                set x [expr {$x + $step * 0.064}]
            }
            if {[pdn_feed_free $x]} {
                lappend pdn_feeds [list $net [format %.3f $x]]
                set pdn_feeds [lsort -unique $pdn_feeds]
            } else {
                lappend pdn_feeds_skipped [list $net [format %.3f $end]]
            }
        }
    }
}
set pdn_feeds [lsort -unique $pdn_feeds]
puts "pdn: [llength $pdn_feeds] rail-end feed columns ([join $pdn_feeds {, }]);\
    [llength $pdn_feeds_skipped] row ends left without one ([join $pdn_feeds_skipped {, }])"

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

# Draw the rail-end feeds. The stack is copied from one that pdngen drew under an M9 strap (its
# vias from M2 to M8 and the fill metal between them, with their shape types), so that its cuts
# keep the same pitch and enclosures. The rail's own M1 to M2 cuts are not part of the copy. A
# first version joined the stack's top to the strap with an M8 piece, which broke the M8
# spacing rules against the other net's strap.
proc pdn_via_of {shape} {
    expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}
}
set pdn_feed_stacks 0
set pdn_feed_near_macro 0
foreach net {VDD VSS} {
    set net_obj [$pdn_block findNet $net]
    set swire [lindex [$net_obj getSWires] 0]
    # Template: the first M2 to M3 cut array under an M9 strap, and every shape of its stack
    # below M8 within the strap's width and 60 nm of the rail
    set template {}
    set rails {}
    set m8 {}
    foreach sw [$net_obj getSWires] {
        foreach shape [$sw getWires] {
            if {[$shape isVia]} {
                set via [pdn_via_of $shape]
                if {$template eq "" && [[$via getBottomLayer] getName] eq "M2"
                        && [$shape getDX] > [expr {round(0.3 * $pdn_dbu)}]} {
                    set template [$shape getViaXY]
                }
                continue
            }
            set layer [[$shape getTechLayer] getName]
            if {$layer eq "M2" && [$shape getDX] > [expr {round(2.0 * $pdn_dbu)}]} {
                lappend rails [list [$shape xMin] [$shape xMax] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
            } elseif {$layer eq "M8" && [$shape getDX] > [expr {round(10.0 * $pdn_dbu)}]} {
                lappend m8 [list [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax]]
            }
        }
    }
    if {$template eq ""} { error "pdn: no M2 stack of $net to copy for the rail-end feeds" }
    lassign $template tx ty
    set parts {}
    set top {}
    set landing {}
    set reach [expr {round(0.5 * $pdn_dbu)}]
    set near [expr {round(0.06 * $pdn_dbu)}]
    foreach sw [$net_obj getSWires] {
        foreach shape [$sw getWires] {
            set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
            if {abs($cx - $tx) > $reach || abs($cy - $ty) > $near} continue
            if {[$shape getDX] > 2 * $reach} continue
            if {[$shape isVia]} {
                set via [pdn_via_of $shape]
                if {[[$via getBottomLayer] getName] ni {M2 M3 M4 M5 M6 M7}} continue
                lassign [$shape getViaXY] vx vy
                if {[[$via getBottomLayer] getName] eq "M7"} {
                    # The cut to M8 moves onto the M8 strap, below
                    set top [list $via [expr {$vx - $tx}] [$shape getWireShapeType]]
                    continue
                }
                lappend parts [list via $via [expr {$vx - $tx}] [expr {$vy - $ty}] [$shape getWireShapeType]]
            } else {
                set layer [$shape getTechLayer]
                if {[$layer getName] ni {M3 M4 M5 M6 M7}} continue
                if {[$layer getName] eq "M7"} {
                    set landing [list $layer [expr {[$shape xMin] - $tx}] [expr {[$shape yMin] - $ty}] \
                        [expr {[$shape xMax] - $tx}] [expr {[$shape yMax] - $ty}] [$shape getWireShapeType]]
                    continue
                }
                lappend parts [list wire $layer [expr {[$shape xMin] - $tx}] [expr {[$shape yMin] - $ty}] \
                    [expr {[$shape xMax] - $tx}] [expr {[$shape yMax] - $ty}] [$shape getWireShapeType]]
            }
        }
    }
    set layers [lsort -unique [lmap part $parts { expr {[lindex $part 0] eq "via" ? [[[lindex $part 1] getBottomLayer] getName] : [[lindex $part 1] getName]} }]]
    if {"M6" ni $layers || "M2" ni $layers || $top eq "" || $landing eq ""} {
        error "pdn: the $net stack template lacks a level ($layers)"
    }
    lassign $top top_via top_dx top_type
    lassign $landing land_layer land_x0 land_y0 land_x1 land_y1 land_type
    set m8_layer [[ord::get_db_tech] findLayer M8]
    set half_pad [expr {round($pdn_feed_width / 2 * $pdn_dbu)}]
    foreach feed $pdn_feeds {
        lassign $feed feed_net x
        if {$feed_net ne $net} continue
        set fx [expr {round($x * $pdn_dbu)}]
        foreach rail $rails {
            lassign $rail x0 x1 ry
            if {$x0 > $fx - $half_pad || $x1 < $fx + $half_pad} continue
            if {[pdn_near_macro $fx $ry]} {
                incr pdn_feed_near_macro
                continue
            }
            # The M8 strap of the net nearest the rail
            set strap {}
            foreach wire $m8 {
                lassign $wire sx0 sx1 sy0 sy1
                if {$sx0 > $fx - $half_pad || $sx1 < $fx + $half_pad} continue
                set gap [expr {min(abs($sy0 - $ry), abs($sy1 - $ry))}]
                if {$gap < round(0.3 * $pdn_dbu) && ($strap eq "" || $gap < [lindex $strap 0])} {
                    set strap [list $gap $sy0 $sy1]
                }
            }
            if {$strap eq ""} continue
            foreach part $parts {
                if {[lindex $part 0] eq "via"} {
                    lassign $part kind via dx dy type
                    odb::dbSBox_create $swire $via [expr {$fx + $dx}] [expr {$ry + $dy}] $type
                } else {
                    lassign $part kind layer ax0 ay0 ax1 ay1 type
                    odb::dbSBox_create $swire $layer [expr {$fx + $ax0}] [expr {$ry + $ay0}] [expr {$fx + $ax1}] [expr {$ry + $ay1}] $type
                }
            }
            # The stack's M7 landing runs on from the rail to the middle of the net's M8 strap,
            # where the cut to M8 stands, as pdngen puts it on a strap; M8 gets no new shape
            lassign $strap gap sy0 sy1
            set sy [expr {($sy0 + $sy1) / 2}]
            set y0 [expr {min($ry + $land_y0, $sy + $land_y0)}]
            set y1 [expr {max($ry + $land_y1, $sy + $land_y1)}]
            odb::dbSBox_create $swire $land_layer [expr {$fx + $land_x0}] $y0 [expr {$fx + $land_x1}] $y1 $land_type
            odb::dbSBox_create $swire $top_via [expr {$fx + $top_dx}] $sy $top_type
            incr pdn_feed_stacks
        }
    }
}
puts "pdn: $pdn_feed_stacks rail-end stacks drawn, $pdn_feed_near_macro left out within 1 um of an SRAM"
