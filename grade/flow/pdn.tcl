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
