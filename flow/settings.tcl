# Stencil array layout settings

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(PLATFORM_DIR)

set_thread_count $::env(THREADS)

# Kit views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt {L R SL} { string cat $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeram_256x128.lef]

# Corners: LVT and SLVT cells, the RVT clock gate and port driver, and the SRAM's typical view
set libraries(slow) {}
set libraries(fast) {}
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            lappend libraries($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_2*.lib*]
        }
    }
    foreach group {SEQ INVBUF} {
        lappend libraries($corner) {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_RVT_${process}_nldm_2*.lib*]
    }
    lappend libraries($corner) $platform/lib/NLDM/fakeram_256x128.lib
}

# Cells that no step may add: the kit's crowding cells, flops without a scan twin, clock
# gates other than those instantiated, and RVT cells. Hold repair alone may add the delay
# cells, which setup repair would otherwise take for buffers.
set barred_cells {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFL* ICG*
    *_ASAP7_75t_R
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set slvt_cells {*_ASAP7_75t_SL}

# Clock tree cells
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L

# Rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Read the kit's views at both corners
proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs libraries barred_cells
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    define_corners slow fast
    foreach corner {slow fast} {
        foreach library $libraries($corner) {
            read_liberty -corner $corner $library
        }
    }
    set_dont_use [get_lib_cells $barred_cells]
}

# Repair setup with LVT cells first and with SLVT cells only for what is left, so that SLVT
# stays on the paths that need it
proc repair_setup_in_steps {} {
    global slvt_cells barred_cells
    set_dont_use [get_lib_cells $slvt_cells]
    repair_timing -setup
    unset_dont_use [get_lib_cells $slvt_cells]
    set_dont_use [get_lib_cells $barred_cells]
    repair_timing -setup
}

# Repair hold at both corners, with the delay cells freed for this step only
proc repair_hold {} {
    global hold_cells barred_cells
    unset_dont_use [get_lib_cells $hold_cells]
    repair_timing -hold -hold_margin 0
    set_dont_use [get_lib_cells $barred_cells]
}

# The sliced registers are FIRM so that the placers leave them at their sites, which also
# keeps repair from sizing them. Free them for a repair, then put each back at its site.
proc free_slices {} {
    set slices {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] isBlock]} continue
        lappend slices [list $inst {*}[$inst getLocation] [$inst getOrient]]
        $inst setPlacementStatus PLACED
    }
    return $slices
}

proc fix_slices {slices} {
    set moved 0
    foreach slice $slices {
        lassign $slice inst x y orient
        if {[$inst getLocation] ne [list $x $y] || [$inst getOrient] ne $orient} {
            incr moved
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
    puts "[llength $slices] sliced registers back at their sites, $moved of them moved there again"
}

# Repair slew, load, setup and hold with the sliced registers free for sizing, then put them
# back at their sites and repair setup once more around them
proc repair_all {} {
    set slices [free_slices]
    repair_design
    repair_setup_in_steps
    repair_hold
    fix_slices $slices
    detailed_placement
    repair_timing -setup
    detailed_placement
}

# Give SLVT cells with slack to spare back to their LVT twins, which have the same layout, the
# cells with the most slack first, until SLVT makes at most the given share of the cells. A
# batch that takes setup at the slow corner below the kept slack is taken back, and the
# recovery ends there.
proc recover_slvt {stage share kept_slack} {
    set block [ord::get_db_block]
    set cells 0
    set candidates {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        if {![regexp {^(.*)_ASAP7_75t_SL$} [$master getName] -> base]} continue
        set name [string map {\\ ""} [$inst getName]]
        set outputs [get_pins -quiet -of_objects [get_cells $name] -filter "direction == output"]
        if {![llength $outputs]} continue
        lappend candidates [list $name ${base}_ASAP7_75t_L [get_property [lindex $outputs 0] slack_max]]
    }
    set limit [expr {int($share / 100.0 * $cells)}]
    set excess [expr {[llength $candidates] - $limit}]
    set floor [expr {min($kept_slack, [worst_slack -max -corner slow])}]
    set swapped 0
    set candidates [lsort -real -decreasing -index 2 $candidates]
    while {$swapped < $excess} {
        set batch [lrange $candidates $swapped [expr {min($swapped + 500, $excess) - 1}]]
        foreach candidate $batch {
            replace_cell [lindex $candidate 0] [lindex $candidate 1]
        }
        if {[worst_slack -max -corner slow] < $floor} {
            foreach candidate $batch {
                replace_cell [lindex $candidate 0] [regsub {_L$} [lindex $candidate 1] _SL]
            }
            break
        }
        incr swapped [llength $batch]
    }
    puts [format "%s: %d SLVT cells back to LVT, %d SLVT of %d cells left (limit %.0f %%)" \
        $stage $swapped [expr {[llength $candidates] - $swapped}] $cells $share]
}

# Read the functional constraints with scan_en free, so that shift paths get hold repair.
# Behind the clock tree the clocks are propagated, and port delays count from its mean arrival.
proc read_constraints {} {
    global platform
    set ::scan_en_free 1
    read_sdc $::env(SDC_FILE)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    if {[info exists ::env(POST_SDC_TCL)]} {
        source $::env(POST_SDC_TCL)
    }
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
}

# Open the database of an earlier stage
proc read_stage {stage} {
    global results
    set ::clock_tree_built [expr {$stage ni {2_floorplan 3_place}}]
    read_libraries
    read_db $results/$stage.odb
    read_constraints
}

# Save a stage's database, its DEF for the open tools and its netlist for the equivalence check
proc write_stage {stage} {
    global results
    write_db $results/$stage.odb
    write_def $results/$stage.def
    write_verilog $results/$stage.v
}

# Count cells, taps and macros, and the utilization over the L-shaped die, which is also the core
proc usage_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set points [lmap point [[$block getDieAreaPolygon] getPoints] { lmap value $point { expr {double($value) / $dbu} } }]
    set core 0.0
    foreach a $points b [concat [lrange $points 1 end] [lrange $points 0 0]] {
        set core [expr {$core + [lindex $a 0] * [lindex $b 1] - [lindex $b 0] * [lindex $a 1]}]
    }
    set core [expr {abs($core) / 2}]
    foreach kind {cells taps fill macros slvt} {
        set count($kind) 0
        set area($kind) 0.0
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            set kind macros
        } elseif {[string match TAPCELL* $name]} {
            set kind taps
        } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
            set kind fill
        } else {
            set kind cells
        }
        set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        incr count($kind)
        set area($kind) [expr {$area($kind) + $cell_area}]
        if {$kind eq "cells" && [string match *_ASAP7_75t_SL $name]} {
            incr count(slvt)
        }
    }
    set used [expr {$area(cells) + $area(taps) + $area(macros)}]
    format "%d cells of %.1f um2 (%.1f %% SLVT), %d taps, %d macros; utilization %.1f %% of the %.1f um2 L" \
        $count(cells) $area(cells) [expr {100.0 * $count(slvt) / max(1, $count(cells))}] $count(taps) $count(macros) \
        [expr {100.0 * $used / $core}] $core
}

# Report setup at the slow corner, hold at the fast one, the limits and the usage
proc report_stage {stage} {
    global reports
    set usage [usage_summary]
    puts "$stage: $usage"
    set setup_wns [worst_slack -max -corner slow]
    set setup_tns [total_negative_slack -max -corner slow]
    set hold_wns [worst_slack -min -corner fast]
    set hold_tns [total_negative_slack -min -corner fast]
    set summary [format "%s: setup WNS %.1f ps TNS %.1f ps (slow), hold WNS %.1f ps TNS %.1f ps (fast)" \
        $stage $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $summary

    set report [open $reports/${stage}_timing.rpt w]
    puts $report $summary
    puts $report $usage
    close $report
    report_checks -corner slow -path_delay max -group_path_count 20 -format end >> $reports/${stage}_timing.rpt
    report_checks -corner slow -path_delay max -fields {slew capacitance fanout} >> $reports/${stage}_timing.rpt
    report_checks -corner fast -path_delay min -group_path_count 20 -format end >> $reports/${stage}_timing.rpt
    report_checks -corner fast -path_delay min >> $reports/${stage}_timing.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_limits.rpt
    report_design_area > $reports/${stage}_area.rpt
    report_cell_usage -verbose >> $reports/${stage}_area.rpt
}

# Clock path of a pin, from its net's driver up to the clock port
proc clock_path_cells {iterm} {
    set cells {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver {}
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        lappend cells $inst
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return $cells
}

proc clock_iterm {inst} {
    if {$inst eq "NULL"} {
        return ""
    }
    foreach name {CLK clk} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

proc clock_gate_of {cells} {
    foreach cell $cells {
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return [$cell getName]
        }
    }
    return none
}

proc db_instance {cell} {
    set block [ord::get_db_block]
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    return $inst
}

# Count the hold buffers by the end of the worst early path through each chain of them (shift
# into a scan input, functional, into an SRAM, from or to a port) and by where the launch and
# capture clocks hang in the tree. A chain that serves several loads counts once for each.
proc report_hold_buffers {stage} {
    global reports
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set holds [dict create]
    set area 0.0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            dict set holds [$inst getName] 1
            set master [$inst getMaster]
            set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
    set classes [dict create]
    set relations [dict create]
    dict for {name flag} $holds {
        set inst [$block findInst $name]
        set output [$inst findITerm Y]
        foreach load [[$output getNet] getITerms] {
            set load_inst [$load getInst]
            if {[dict exists $holds [$load_inst getName]] || [$load isOutputSignal]} continue

            # Count the chain behind this load
            set length 0
            set cursor $inst
            while {[dict exists $holds [$cursor getName]]} {
                incr length
                set driver ""
                foreach candidate [[[$cursor findITerm A] getNet] getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver $candidate
                    }
                }
                if {$driver eq ""} break
                set cursor [$driver getInst]
            }

            # Classify by the worst early path through the load
            set pin [get_pins "[string map {\\ {}} [$load_inst getName]]/[[$load getMTerm] getName]"]
            set ends [find_timing_paths -through $pin -path_delay min -corner fast]
            if {![llength $ends]} {
                dict incr classes untimed $length
                continue
            }
            set start [get_property [lindex $ends 0] startpoint]
            set end [get_property [lindex $ends 0] endpoint]
            set start_cell [get_cells -quiet -of_objects $start]
            set end_cell [get_cells -quiet -of_objects $end]
            if {$start_cell eq ""} {
                set class from_port
            } elseif {$end_cell eq ""} {
                set class to_port
            } elseif {[get_property $end_cell ref_name] eq "fakeram_256x128"} {
                set class sram
            } elseif {[get_property $end lib_pin_name] eq "SI"} {
                set class shift
            } else {
                set class functional
            }
            dict incr classes $class $length
            if {$class in {from_port to_port}} continue
            set launch [clock_iterm [db_instance $start_cell]]
            set capture [clock_iterm [db_instance $end_cell]]
            if {$launch eq "" || $capture eq ""} {
                set relation latch_or_gate
            } elseif {[$launch getNet] eq [$capture getNet]} {
                set relation same_leaf
            } elseif {[clock_gate_of [clock_path_cells $launch]] ne [clock_gate_of [clock_path_cells $capture]]} {
                set relation across_gate
            } else {
                set relation other_leaf
            }
            dict incr relations "$class $relation" $length
        }
    }
    set report [open $reports/${stage}_hold_buffers.rpt w]
    puts $report [format "%s: %d hold buffers of %.1f um2" $stage [dict size $holds] $area]
    puts $report "Buffers by class of the path end"
    foreach class [lsort [dict keys $classes]] {
        puts $report [format "  %-14s %6d" $class [dict get $classes $class]]
    }
    puts $report "Buffers by class and by where launch and capture hang in the tree"
    foreach key [lsort [dict keys $relations]] {
        puts $report [format "  %-30s %6d" $key [dict get $relations $key]]
    }
    close $report
    puts [format "%s: %d hold buffers of %.1f um2 (%s)" $stage [dict size $holds] $area \
        [join [lmap class [lsort [dict keys $classes]] { string cat $class " " [dict get $classes $class] }] ", "]]
}

# Rising clock arrival at a pin, midway between early and late
proc clock_arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# Clock pins of the registers on port paths. scan_en is left out, since every flop reads it.
proc port_clock_pins {} {
    set inputs [lsearch -all -inline -not [lmap port [all_inputs -no_clocks] { get_full_name $port }] scan_en]
    set pins {}
    foreach register [concat [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
            [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
        if {$clock_pin ne ""} {
            lappend pins $clock_pin
        }
    }
    return $pins
}

# Hold the clocks of the port registers within 25 ps of the mean arrival at the slow corner,
# inside sign-off's 30 ps: an early register gets a buffer before its clock pin, a late one
# moves one level up the tree
set port_clock_window 25.0
proc balance_port_clocks {stage} {
    global port_clock_window clock_buffers
    set mean [mean_clock_arrival core_clk slow]
    set moves 0
    foreach clock_pin [port_clock_pins] {
        for {set step 0} {$step < 3} {incr step} {
            set offset [expr {[clock_arrival $clock_pin slow] - $mean}]
            if {abs($offset) <= $port_clock_window} break
            set net [get_nets -of_objects $clock_pin]
            if {$offset < 0} {
                insert_buffer -buffer_cell [lindex $clock_buffers 0] -load_pins $clock_pin \
                    -buffer_name port_clock_delay -net_name port_clock_delay
            } else {
                set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
                if {![string match BUF* [get_property $driver ref_name]]} break
                set upper_net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == input"]]
                disconnect_pin $net $clock_pin
                connect_pin $upper_net $clock_pin
            }
            incr moves
        }
    }
    puts "$stage: $moves moves of port register clock pins"
    return $moves
}

# Largest distance of a port register's clock from the mean arrival at a corner
proc worst_port_clock {corner} {
    set mean [mean_clock_arrival core_clk $corner]
    set worst 0.0
    foreach clock_pin [port_clock_pins] {
        set offset [expr {[clock_arrival $clock_pin $corner] - $mean}]
        if {abs($offset) > abs($worst)} {
            set worst $offset
        }
    }
    return $worst
}

# Report how far the clocks of the port registers lie from the mean arrival; sign-off allows 30 ps
proc report_port_clocks {stage} {
    global reports
    set report [open $reports/${stage}_port_clocks.rpt w]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival core_clk $corner]
        set worst 0.0
        foreach clock_pin [port_clock_pins] {
            set offset [expr {[clock_arrival $clock_pin $corner] - $mean}]
            puts $report [format "%-5s %-76s %7.1f ps" $corner [get_full_name $clock_pin] $offset]
            if {abs($offset) > abs($worst)} {
                set worst $offset
            }
        }
        puts [format "%s: port registers lie up to %.1f ps from the mean arrival of %.1f ps (%s)" \
            $stage $worst $mean $corner]
    }
    close $report
}

# Extract the routed wires and time them. The kit has one set of extraction rules, so both
# corners read the same file, each by its own read.
proc time_extracted {stage} {
    global platform results
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/$stage.spef
    foreach corner {slow fast} {
        read_spef -corner $corner $results/$stage.spef
    }
}

# Count the router's violations in its report, which it writes empty when none are left
proc report_router_violations {stage drc_report} {
    set channel [open $drc_report]
    set count [llength [regexp -all -inline {violation type} [read $channel]]]
    close $channel
    puts "$stage: $count router violations"
    return $count
}
