# Release 1.5 clock tree

source $::env(FLOW_DIR)/settings.tcl
read_stage 3_place

# Build the tree from LVT buffers with bounded skew
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Keep strong clock buffers off each other's supply rails. A root or strong buffer and a leaf
# buffer that share a stretch of rail add their currents along the thin M1 and M2 rails, and such
# a pair set the worst VDD drop of the block (release 1.5) and the worst VSS drop (two BUFx12f
# leaf buffers in rows on either side of one VSS rail, 1.96% in run r16-i). The smaller buffer
# goes to the nearest free place in a row that shares neither rail, and stays FIRM there so that
# legalization moves its neighbours.
set rail_share_reach 2.0
set rail_share_rows 6
# Sites tried left and right of a buffer, nearest first: one site at a time up to 10, then in
# growing steps out to 80 sites (4.3 um), since the SRAM clock buffers of a stage all start at
# its clock gate and run r15-l found no free rail for 13 of them within 10 sites and 3 rows
set rail_share_steps {0}
for {set site 1} {$site <= 80} {incr site [expr {$site < 10 ? 1 : ($site < 30 ? 2 : 5)}]} {
    lappend rail_share_steps $site -$site
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set strong_masters {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_masters {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

# Index the VDD rails, the row pieces and the cells that legalization must not move
set vdd_rails [dict create]
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M1"} continue
        dict set vdd_rails [expr {([$box yMin] + [$box yMax]) / 2}] 1
    }
}
set row_pieces [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_pieces [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set fixed_cells [dict create]
set clock_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] in {FIRM FIXED LOCKED}} {
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
    if {[string match clkbuf_* [$inst getName]] && [[$inst getMaster] getName] in $clock_masters} {
        lappend clock_cells $inst
    }
}

# Give the VDD rail of a cell's row
proc vdd_rail {bottom top} {
    global vdd_rails
    return [expr {[dict exists $vdd_rails $bottom] ? $bottom : $top}]
}

# Move each clock buffer that shares a rail of a strong buffer within reach to the nearest free
# place in a row that shares neither of its rails and has no strong buffer within reach on its
# own rails. A row's rails are its bottom and top edges, one VDD and one VSS.
proc keep_off_strong_rails {clock_cells report} {
    global strong_masters rail_share_reach rail_share_rows rail_share_steps dbu row_pieces fixed_cells
    set moved 0

    # Index the strong buffers by rail, so that no buffer moves next to another one
    set strong_spans [dict create]
    foreach cell $clock_cells {
        if {[[$cell getMaster] getName] ni $strong_masters} continue
        set box [$cell getBBox]
        foreach rail [list [$box yMin] [$box yMax]] {
            dict lappend strong_spans $rail [list $cell [$box xMin] [$box xMax]]
        }
    }
    foreach strong $clock_cells {
        if {[[$strong getMaster] getName] ni $strong_masters} continue
        set strong_box [$strong getBBox]
        set rails [list [$strong_box yMin] [$strong_box yMax]]
        foreach other $clock_cells {
            if {$other eq $strong || [$other getPlacementStatus] eq "FIRM"} continue
            set box [$other getBBox]
            set shared [expr {[$box yMin] in $rails ? [$box yMin] : ([$box yMax] in $rails ? [$box yMax] : "")}]
            if {$shared eq ""} continue
            set gap [expr {max([$box xMin] - [$strong_box xMax], [$strong_box xMin] - [$box xMax])}]
            if {$gap > $rail_share_reach * $dbu} continue
            set width [expr {[$box xMax] - [$box xMin]}]
            set height [expr {[$box yMax] - [$box yMin]}]
            set best {}
            for {set shift -$rail_share_rows} {$shift <= $rail_share_rows} {incr shift} {
                set bottom [expr {[$box yMin] + $shift * $height}]
                if {![dict exists $row_pieces $bottom]} continue
                if {$bottom in $rails || $bottom + $height in $rails} continue
                foreach piece [dict get $row_pieces $bottom] {
                    lassign $piece low high site_width orient
                    foreach step $rail_share_steps {
                        set left [expr {$low + round(double([$box xMin] - $low) / $site_width) * $site_width + $step * $site_width}]
                        if {$left < $low || $left + $width > $high} continue
                        set free 1
                        if {[dict exists $fixed_cells $bottom]} {
                            foreach span [dict get $fixed_cells $bottom] {
                                if {[lindex $span 0] < $left + $width && [lindex $span 1] > $left} { set free 0; break }
                            }
                        }
                        if {!$free} continue
                        foreach new_rail [list $bottom [expr {$bottom + $height}]] {
                            if {![dict exists $strong_spans $new_rail]} continue
                            foreach span [dict get $strong_spans $new_rail] {
                                lassign $span cell low_x high_x
                                if {$cell eq $other} continue
                                if {max($low_x - ($left + $width), $left - $high_x) <= $rail_share_reach * $dbu} { set free 0; break }
                            }
                        }
                        if {!$free} continue
                        set distance [expr {abs($left - [$box xMin]) + abs($bottom - [$box yMin])}]
                        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $left $bottom $orient] }
                    }
                }
            }
            if {$best eq ""} {
                puts $report [format "%-40s shares a rail of %s, no free place on other rails" [$other getName] [$strong getName]]
                continue
            }
            lassign $best distance left bottom orient
            puts $report [format "%-40s %-20s shared the %s rail at %.3f with %s, moved %.3f um in x and %.3f um in y" \
                [$other getName] [[$other getMaster] getName] \
                [expr {[vdd_rail [$box yMin] [$box yMax]] == $shared ? "VDD" : "VSS"}] [expr {double($shared) / $dbu}] [$strong getName] \
                [expr {double($left - [$box xMin]) / $dbu}] [expr {double($bottom - [$box yMin]) / $dbu}]]
            $other setPlacementStatus PLACED
            $other setOrient $orient
            $other setLocation $left $bottom
            $other setPlacementStatus FIRM
            dict lappend fixed_cells $bottom [list $left [expr {$left + $width}]]
            if {[[$other getMaster] getName] in $strong_masters} {
                foreach new_rail [list $bottom [expr {$bottom + $height}]] {
                    dict lappend strong_spans $new_rail [list $other $left [expr {$left + $width}]]
                }
            }
            incr moved
        }
    }

    return $moved
}

set report [open $reports/4_cts_rail_share.rpt w]
set moved [keep_off_strong_rails $clock_cells $report]
puts "$moved clock buffers moved off the rails of a strong clock buffer"
detailed_placement

# Time the ports from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Clock each SRAM ahead of the registers that drive it, so that its 50 ps hold is met by
# clock arrival: move its clock gate up the tree, one buffer at a time, to the level whose
# lead at the slow corner comes nearest the aim. Above the top buffer of its branch the gate
# gets a buffer of its own beside the stage clock gate, since that gate's weak output would
# slow the whole branch if it drove the long wire itself.
set sram_clock_lead 70.0
set register_mean [mean_clock_arrival core_clk slow]
set report [open $reports/4_cts_sram_clocks.rpt w]
puts $report [format "mean register arrival %.1f ps (slow); aimed lead %.1f ps" $register_mean $sram_clock_lead]
foreach gate [get_cells -filter "ref_name =~ ICG*" *u_sram.u_clock_gate.*] {
    set gate_name [get_full_name $gate]
    set clock_pin [get_pins $gate_name/CLK]
    set macro_pin [get_pins [regsub {u_clock_gate\..*$} $gate_name u_macro/clk]]
    set lead [expr {$register_mean - [clock_arrival $macro_pin slow]}]
    set levels 0
    while {$lead < $sram_clock_lead} {
        set net [get_nets -of_objects $clock_pin]
        set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
        if {![string match BUF* [get_property $driver ref_name]]} break
        set upper_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
        set upper_driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects $upper_net -filter "direction == output"]]
        if {$upper_driver eq ""} break
        disconnect_pin $net $clock_pin
        connect_pin $upper_net $clock_pin
        set branch_buffer {}
        if {![string match BUF* [get_property $upper_driver ref_name]]} {
            set origin [[sta::sta_to_db_inst $upper_driver] getLocation]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            set branch_buffer [insert_buffer -buffer_cell $clock_root_buffer -load_pins $clock_pin \
                -location [lmap value $origin { expr {double($value) / $dbu} }] \
                -buffer_name sram_clock_buffer -net_name sram_clock_net]
        }
        set upper_lead [expr {$register_mean - [clock_arrival $macro_pin slow]}]
        if {$upper_lead - $sram_clock_lead > $sram_clock_lead - $lead} {
            if {$branch_buffer ne ""} {
                remove_buffers $branch_buffer
            }
            disconnect_pin $upper_net $clock_pin
            connect_pin $net $clock_pin
            break
        }
        set lead $upper_lead
        incr levels
        if {$branch_buffer ne ""} break
    }
    puts $report [format "%-80s lead %6.1f ps, %d levels up" [get_full_name $macro_pin] $lead $levels]
}
close $report

# Keep the SRAM clock buffers off the rails of strong clock buffers too. They stand beside
# their stage's clock gate, and four BUFx16f on one rail there set the worst VDD drop of run
# r15-i (1.85%, at stage 2's gate).
set clock_cells {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match clkbuf_* $name] || [string match sram_clock_buffer* $name]) &&
        [[$inst getMaster] getName] in $clock_masters} {
        lappend clock_cells $inst
    }
}
set report [open $reports/4_cts_rail_share_sram.rpt w]
set moved [keep_off_strong_rails $clock_cells $report]
close $report
puts "$moved clock buffers moved off the rails of a strong clock buffer after the SRAM clocks"
detailed_placement

# Hold the clocks of the port registers near the mean arrival
balance_port_clocks 4_cts

# Repair slew, load and setup at the slow corner, and hold at both
repair_all

# Repair sizes registers in place, and one that grows into a clock buffer made FIRM beside it
# cannot move away from it (run r17-d stopped here). Release those buffers, let legalization move
# the ones that overlap, and make them FIRM again.
set firm_clock_buffers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "FIRM" && ([string match clkbuf_* $name] || [string match sram_clock_buffer* $name])} {
        lappend firm_clock_buffers $inst
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $firm_clock_buffers {
    $inst setPlacementStatus FIRM
}
check_placement -verbose
global_connect

# Report the tree and the timing
estimate_parasitics -placement

report_port_clocks 4_cts
report_cts -out_file $reports/4_cts_tree.rpt
report_clock_skew > $reports/4_cts_skew.rpt
report_clock_latency >> $reports/4_cts_skew.rpt
report_stage 4_cts
report_hold_buffers 4_cts
write_stage 4_cts
