# Release 1.3 power grid

# Draw release 1.2's grid, with its VSS stacks left under the M9 straps and their four-cut
# arrays from M2 to M4. Release 1.2 left VSS 0.02 points under its 1.83% share, and with the
# spares the VSS drop rose to 1.87% (run r13-a) and 1.92% (r13-g1), at clock buffers in the
# south band and mid-span on rails between stacks. VSS stacks moved with four-cut arrays left
# 11 overflowing edges after the repair (r13-v1); left in the columns, VSS dropped 1.61% and
# the route left 1 edge (r13-v4). VDD keeps release 1.2's moved single-cut stacks.
set pdn_move_nets {VDD}
set pdn_narrow_nets {VDD}
source $::env(FLOW_DIR)/grade_pdn.tcl

# Reshape every rail stack's M5 to M6 level. pdngen joins M5 to M6 with a generated via whose M6
# enclosure is 46 x 54 nm and pads M6 to its minimum area with a 54 x 54 nm square, which at
# the 64 nm M6 pitch closes two or three horizontal tracks. Every overflowing gcell edge of the
# first release 1.3 layouts held a moved stack, most of them on M6. The kit's own VIA56 has a
# 46 x 32 nm M6 enclosure, and a 70 x 32 nm bar along the track meets the M6 minimum area
# (0.0021875 um2) and covers it and the M6 enclosure of the cut to M7. M5 then keeps only the
# cut enclosures, so a 24 x 84 nm bar along its vertical tracks meets its minimum area
# (0.002 um2). The cuts stay where they are, one V5 cut a stack as before.
set pdn_tech [[ord::get_db] getTech]
set pdn_via56 [$pdn_tech findVia VIA56]
set pdn_m5 [$pdn_tech findLayer M5]
set pdn_m6 [$pdn_tech findLayer M6]
set pdn_m6_bar {-35 -16 35 16}
set pdn_m5_bar {-12 -42 12 42}
set pdn_stack_via56 via5_6_24_32_1_1_114_114

# Stand the M6 bar on the nearest M6 track, if asked, moving the V5 and V6 cuts with it. The rails
# lie off the 64 nm M6 grid, so a bar at the rail still closes two tracks; on a track it closes
# one. The M5 bar then runs from the V4 cut at the rail to the V5 cut, and an M7 piece covers the
# V6 cut as far as the rail. A bar off the track also breaks the kit's M6 tip-to-tip rule
# (M6.S.3, 40 nm between tips on adjacent tracks, read within 48 nm): a signal wire's tip on
# the next track lies 46 nm away, beyond the router's end-of-line reach of 40 nm, so the router
# does not keep it clear (30 markers in 72 DRC windows of r13-g5). On the track the router's
# end-to-end rule of 40 nm covers it. Runs r13-g2 and r13-g3 (on the track) left 4 overflowing
# edges after the repair and r13-g1 (at the rails) 1; with the VSS stacks in the columns,
# r13-v5 (on the track) left 2 and r13-v4 (at the rails) 1.
set pdn_m6_on_track 1

# Keep a vertical piece inside the die, moving it inward where a die-edge rail's stack would
# push it out
set pdn_die [$pdn_block getDieArea]
proc pdn_inside {low high} {
    set bottom [$::pdn_die yMin]
    set top [$::pdn_die yMax]
    if {$low < $bottom} { return [list $bottom [expr {$high + $bottom - $low}]] }
    if {$high > $top} { return [list [expr {$low - ($high - $top)}] $top] }
    return [list $low $high]
}
set pdn_m7 [$pdn_tech findLayer M7]
set pdn_m6_tracks [[$pdn_block findTrackGrid $pdn_m6] getGridY]
set pdn_m6_origin [lindex $pdn_m6_tracks 0]
set pdn_m6_step [expr {[lindex $pdn_m6_tracks 1] - $pdn_m6_origin}]
foreach net_name {VDD VSS} {
    set swire [lindex [[$pdn_block findNet $net_name] getSWires] 0]
    set cuts {}
    set pads [dict create]
    set uppers [dict create]
    foreach sw [[$pdn_block findNet $net_name] getSWires] {
        foreach shape [$sw getWires] {
            if {[$shape isVia]} {
                set via [$shape getBlockVia]
                if {$via eq "NULL"} continue
                if {[string match via6_7_* [$via getName]]} {
                    dict set uppers [$shape getViaXY] $shape
                }
                if {[$via getName] ne $pdn_stack_via56} continue
                lappend cuts [list $shape {*}[$shape getViaXY] [$shape getWireShapeType]]
            } elseif {[[$shape getTechLayer] getName] eq "M6" && [$shape getDX] == 54 && [$shape getDY] == 54} {
                dict set pads [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]] $shape
            }
        }
    }
    set reshaped 0
    foreach cut $cuts {
        lassign $cut shape x y type
        if {![dict exists $pads [list $x $y]]} {
            error "pdn: the $net_name stack at [expr {$x / double($pdn_dbu)}] [expr {$y / double($pdn_dbu)}] has no M6 pad"
        }
        set pad [dict get $pads [list $x $y]]
        set fill_type [$pad getWireShapeType]
        odb::dbSBox_destroy $pad
        odb::dbSBox_destroy $shape
        set t $y
        if {$pdn_m6_on_track} {
            if {![dict exists $uppers [list $x $y]]} {
                error "pdn: the $net_name stack at [expr {$x / double($pdn_dbu)}] [expr {$y / double($pdn_dbu)}] has no cut to M7"
            }
            set upper [dict get $uppers [list $x $y]]
            set upper_via [$upper getBlockVia]
            set upper_type [$upper getWireShapeType]
            set index [expr {max(0, min([llength $pdn_m6_tracks] - 1, round(double($y - $pdn_m6_origin) / $pdn_m6_step)))}]
            set t [lindex $pdn_m6_tracks $index]
            if {abs($t - $y) > $pdn_m6_step / 2} { set t $y }
            odb::dbSBox_destroy $upper
            odb::dbSBox_create $swire $upper_via $x $t $upper_type
            lassign [pdn_inside [expr {min($y, $t) - 35}] [expr {max($y, $t) + 35}]] low high
            odb::dbSBox_create $swire $pdn_m7 [expr {$x - 16}] $low [expr {$x + 16}] $high $fill_type
        }
        odb::dbSBox_create $swire $pdn_via56 $x $t $type
        lassign $pdn_m6_bar x0 y0 x1 y1
        odb::dbSBox_create $swire $pdn_m6 [expr {$x + $x0}] [expr {$t + $y0}] [expr {$x + $x1}] [expr {$t + $y1}] $fill_type
        lassign $pdn_m5_bar x0 y0 x1 y1
        set low [expr {min($y - 23, $t - 27)}]
        set high [expr {max($y + 23, $t + 27)}]
        set middle [expr {($low + $high) / 2}]
        set low [expr {min($low, $middle + $y0)}]
        set high [expr {max($high, $middle + $y1)}]
        lassign [pdn_inside $low $high] low high
        odb::dbSBox_create $swire $pdn_m5 [expr {$x + $x0}] $low [expr {$x + $x1}] $high $fill_type
        incr reshaped
    }
    if {[dict size $pads] != $reshaped} {
        error "pdn: [dict size $pads] M6 pads of $net_name but $reshaped stacks reshaped"
    }
    puts "pdn: $reshaped $net_name stacks reshaped at M5 and M6"
}
