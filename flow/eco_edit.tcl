# Functional ECO procedures

set eco_cell_prefix magnitude_eco_
set eco_fill_cells {}
foreach vt {L R SL} {
    lappend eco_fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Instance of a register or cell by its name as written in a netlist. The database keeps
# brackets escaped.
proc eco_find_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the database"
    }
    return $inst
}

# Net of a plan key: new:N is a net that the ECO makes, pin:INSTANCE/PIN the net on a pin
# of the start design, port:NAME the net of a port
proc eco_net {key} {
    global eco_cell_prefix
    set block [ord::get_db_block]
    lassign [split $key :] kind value
    set value [string range $key [expr {[string length $kind] + 1}] end]
    switch $kind {
        new {
            set name ${eco_cell_prefix}net_$value
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        pin {
            set slash [string last / $value]
            set inst [eco_find_inst [string range $value 0 [expr {$slash - 1}]]]
            set iterm [$inst findITerm [string range $value [expr {$slash + 1}] end]]
            if {$iterm eq "NULL"} {
                error "eco: no pin $value"
            }
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_[[$iterm getMTerm] getName]"]
                $iterm connect $net
            }
            return $net
        }
        port {
            set bterm [$block findBTerm $value]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco: no net on port $value"
            }
            return [$bterm getNet]
        }
    }
    error "eco: plan key $key not understood"
}

proc eco_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco: no master $name"
    }
    return $master
}

# Place of every instance, to compare after the ECO
proc eco_record_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus] \
            [[$inst getMaster] getName]]
    }
    return $places
}

# Net on every signal input of every start cell, to show at the end that the ECO rewired only
# what it meant to: the data inputs of the changed registers and the scan inputs it took over
proc eco_record_inputs {} {
    set inputs [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
            set net [$iterm getNet]
            dict set inputs [list [$inst getName] [[$iterm getMTerm] getName]] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $inputs
}

proc eco_check_inputs {inputs rewired released} {
    set block [ord::get_db_block]
    set changed 0
    set moved_on_released 0
    dict for {key net_name} $inputs {
        lassign $key name pin
        if {[dict exists $rewired $key]} continue
        if {[dict exists $released $net_name]} {
            set inst [$block findInst $name]
            if {$inst ne "NULL" && [[[$inst findITerm $pin] getNet] getName] ne $net_name} {
                incr moved_on_released
            }
            continue
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set net [[$inst findITerm $pin] getNet]
        set now [expr {$net eq "NULL" ? "" : [$net getName]}]
        if {$now ne $net_name} {
            incr changed
            if {$changed <= 20} {
                puts "eco: start pin $name/$pin moved from net $net_name to $now"
            }
        }
    }
    puts "eco: $changed start inputs on another net than at the start, [dict size $rewired] rewired by the ECO itself, $moved_on_released moved behind a buffer on [dict size $released] released nets"
    if {$changed} {
        error "eco: start inputs were rewired"
    }
}

# Write and read the start inputs and the pins that the ECO rewired
proc eco_write_inputs {path inputs} {
    set stream [open $path w]
    dict for {key net} $inputs {
        puts $stream [list {*}$key $net]
    }
    close $stream
}

proc eco_read_inputs {path} {
    set inputs [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        dict set inputs [lrange $line 0 1] [lindex $line 2]
    }
    close $stream
    return $inputs
}

proc eco_write_names {path names} {
    set stream [open $path w]
    foreach name $names {
        puts $stream [list $name]
    }
    close $stream
}

proc eco_read_names {path} {
    set names [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        dict set names [lindex $line 0] 1
    }
    close $stream
    return $names
}

proc eco_write_rewired {path rewired} {
    set stream [open $path w]
    foreach key [dict keys $rewired] {
        puts $stream [list {*}$key]
    }
    close $stream
}

proc eco_read_rewired {path} {
    set rewired [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        dict set rewired [lrange $line 0 1] 1
    }
    close $stream
    return $rewired
}

# Write and read the start places, for the stages after the first
proc eco_write_places {path places} {
    set stream [open $path w]
    dict for {name place} $places {
        puts $stream [list $name {*}$place]
    }
    close $stream
}

proc eco_read_places {path} {
    set places [dict create]
    set stream [open $path]
    while {[gets $stream line] >= 0} {
        dict set places [lindex $line 0] [lrange $line 1 end]
    }
    close $stream
    return $places
}

# Take out the fill that the ECO itself placed
proc eco_remove_own_fill {} {
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ECO_FILLER_* [$inst getName]]} {
            odb::dbInst_destroy $inst
            incr removed
        }
    }
    puts "eco: $removed fill cells of the ECO taken out"
}

# Cells of the new cones, unplaced for now
proc eco_build_cones {} {
    global eco_cells eco_cell_prefix
    set block [ord::get_db_block]
    foreach cell $eco_cells {
        lassign $cell index master connections
        set inst [odb::dbInst_create $block [eco_master $master] ${eco_cell_prefix}$index]
        foreach {pin key} $connections {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                error "eco: $master has no pin $pin"
            }
            $iterm connect [eco_net $key]
        }
    }
    puts "eco: [llength $eco_cells] cone cells built"
}

# New registers as scan flops on the clock and scan enable of a register of their own scope
proc eco_build_registers {} {
    global eco_registers
    set block [ord::get_db_block]
    foreach register $eco_registers {
        lassign $register name master data output sibling_name
        set sibling [eco_find_inst $sibling_name]
        set inst [odb::dbInst_create $block [eco_master $master] [string map {[ \\[ ] \\]} $name]]
        [$inst findITerm D] connect [eco_net $data]
        [$inst findITerm QN] connect [eco_net $output]
        [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
        [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
    }
    puts "eco: [llength $eco_registers] registers built"
}

# Move each changed register's data input onto its new cone
proc eco_reconnect_changed {} {
    global eco_changed eco_old_nets eco_rewired
    set eco_old_nets {}
    foreach change $eco_changed {
        lassign $change name key
        dict set eco_rewired [list [[eco_find_inst $name] getName] D] 1
        set data [[eco_find_inst $name] findITerm D]
        lappend eco_old_nets [$data getNet]
        $data disconnect
        $data connect [eco_net $key]
    }
    puts "eco: [llength $eco_changed] registers moved onto their new cones"
}

# A net has a load when an input pin or a port is on it
proc eco_has_load {net} {
    if {[llength [$net getBTerms]]} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

# Remove the logic that fed the old data inputs and now reaches no load, cell by cell
# back from those inputs. Registers, macros and clock gates are never removed.
proc eco_sweep_dead_cells {} {
    global eco_old_nets
    set block [ord::get_db_block]
    set removed {}
    set pending [lmap net $eco_old_nets { $net getName }]
    while {[llength $pending]} {
        set pending [lassign $pending net_name]
        set net [$block findNet $net_name]
        if {$net eq "NULL" || [eco_has_load $net]} continue
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            odb::dbNet_destroy $net
            continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} continue
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net \
                    && [eco_has_load [$iterm getNet]]} {
                set others 1
            }
        }
        if {$others} continue
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [[$iterm getNet] getName]
            }
        }
        set outputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend outputs [$iterm getNet]
            }
        }
        lappend removed "[$driver getName] [$master getName]"
        odb::dbInst_destroy $driver
        foreach output $outputs {
            if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
                odb::dbNet_destroy $output
            }
        }
        lappend pending {*}$inputs
    }
    puts "eco: [llength $removed] cells of the old cones removed"
    return $removed
}

proc eco_write_list {path lines} {
    set stream [open $path w]
    foreach line $lines {
        puts $stream $line
    }
    close $stream
}

# Centre of an instance
proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# New instances: the cone cells and the new registers
proc eco_new_insts {} {
    global eco_cells eco_registers eco_cell_prefix
    set insts {}
    foreach cell $eco_cells {
        lappend insts [eco_find_inst ${eco_cell_prefix}[lindex $cell 0]]
    }
    foreach register $eco_registers {
        lappend insts [eco_find_inst [lindex $register 0]]
    }
    return $insts
}

# First places: every new cell and register at the mean of the pins it connects to, found by
# relaxation from the start design's placed cells. A new register starts at a register of its
# own scope.
proc eco_seed_places {} {
    global eco_registers eco_cell_prefix
    set block [ord::get_db_block]
    set new [dict create]
    foreach inst [eco_new_insts] {
        dict set new [$inst getName] 1
    }
    set starts [dict create]
    foreach register $eco_registers {
        lassign $register name master data output sibling_name
        dict set starts [[eco_find_inst $name] getName] [eco_centre [eco_find_inst $sibling_name]]
    }
    set registers [dict keys $starts]
    set neighbours [dict create]
    dict for {name flag} $new {
        set inst [$block findInst $name]
        set anchors {}
        set links {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                set other_name [$other_inst getName]
                if {[dict exists $new $other_name]} {
                    lappend links $other_name
                } elseif {[$other_inst isPlaced]} {
                    lappend anchors [eco_centre $other_inst]
                }
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        }
        dict set neighbours $name [list $anchors $links]
    }

    # Relax towards the mean of the neighbours
    set places [dict create]
    set die [$block getDieArea]
    set centre [list [expr {([$die xMin] + [$die xMax]) / 2.0}] [expr {([$die yMin] + [$die yMax]) / 2.0}]]
    dict for {name entry} $neighbours {
        lassign $entry anchors links
        if {[dict exists $starts $name]} {
            dict set places $name [dict get $starts $name]
        } elseif {[llength $anchors]} {
            dict set places $name [eco_mean $anchors]
        } else {
            dict set places $name $centre
        }
    }
    for {set round 0} {$round < 40} {incr round} {
        set next [dict create]
        dict for {name entry} $neighbours {
            lassign $entry anchors links
            set points $anchors
            foreach link $links {
                lappend points [dict get $places $link]
            }
            if {$name in $registers} {
                set points [concat [eco_load_points $name $places] [list [dict get $places $name]]]
            }
            dict set next $name [expr {[llength $points] ? [eco_mean $points] : [dict get $places $name]}]
        }
        set places $next
    }

    # Put each cell there, centred
    dict for {name point} $places {
        set inst [$block findInst $name]
        set master [$inst getMaster]
        $inst setLocation [expr {int([lindex $point 0] - [$master getWidth] / 2)}] \
            [expr {int([lindex $point 1] - [$master getHeight] / 2)}]
        $inst setPlacementStatus PLACED
    }
    puts "eco: [dict size $places] new cells and registers seeded"
}

# Places of the loads of a register's output, new cells at their present estimate. A new
# register goes beside the logic it drives, since its own input has a whole cycle.
proc eco_load_points {name places} {
    set inst [[ord::get_db_block] findInst $name]
    set points {}
    foreach other [[[$inst findITerm QN] getNet] getITerms] {
        if {![$other isInputSignal]} continue
        set other_name [[$other getInst] getName]
        if {[dict exists $places $other_name]} {
            lappend points [dict get $places $other_name]
        } elseif {[[$other getInst] isPlaced]} {
            lappend points [eco_centre [$other getInst]]
        }
    }
    return $points
}

proc eco_mean {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Take out fill that lies within the given distance of a new cell's first place, so that the
# legalizer finds free sites beside it
proc eco_clear_fill_near_new {distance_um} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {int($distance_um * $dbu)}]
    set bin [expr {2 * $dbu}]
    set fill [dict create]
    foreach inst [$block getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        dict lappend fill "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
    }
    global start_places
    set removed 0
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} continue
        set box [$inst getBBox]
        set x0 [expr {([$box xMin] - $reach) / $bin}]
        set x1 [expr {([$box xMax] + $reach) / $bin}]
        set y0 [expr {([$box yMin] - $reach) / $bin}]
        set y1 [expr {([$box yMax] + $reach) / $bin}]
        for {set x $x0} {$x <= $x1} {incr x} {
            for {set y $y0} {$y <= $y1} {incr y} {
                if {![dict exists $fill "$x $y"]} continue
                foreach filler [dict get $fill "$x $y"] {
                    odb::dbInst_destroy $filler
                    incr removed
                }
                dict unset fill "$x $y"
            }
        }
    }
    puts "eco: $removed fill cells taken out beside the new cells"
}

# Lock every start cell in place, and free them again
proc eco_lock_start_cells {} {
    global start_places eco_locked
    set eco_locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend eco_locked [$inst getName]
        }
    }
}

# Fill taken out meanwhile is skipped
proc eco_unlock_start_cells {} {
    global eco_locked
    set block [ord::get_db_block]
    foreach name $eco_locked {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Spread the new cells among the locked start cells, then legalize them
proc eco_place_new {} {
    eco_lock_start_cells
    global_placement -incremental -skip_io -density 0.95
    eco_clear_fill_near_new 2.0
    detailed_placement
    eco_unlock_start_cells
}

# Legalize what the ECO added with every start cell locked in place
proc eco_legalize_new {} {
    eco_lock_start_cells
    detailed_placement
    eco_unlock_start_cells
}

# Hang each new flop on the clock and scan enable nets of the nearest start flop behind the
# same clock gate as its sibling, so that the new clock wire stays short
proc eco_rehook_clocks {} {
    global eco_registers start_places
    set block [ord::get_db_block]
    set flops {}
    foreach inst [$block getInsts] {
        if {[string match SDF* [[$inst getMaster] getName]] && [dict exists $start_places [$inst getName]]} {
            lappend flops [list $inst {*}[eco_centre $inst]]
        }
    }
    set gates [dict create]
    foreach register $eco_registers {
        lassign $register name master data output sibling_name
        set inst [eco_find_inst $name]
        set sibling [eco_find_inst $sibling_name]
        set gate [clock_gate_of [clock_path_cells [$sibling findITerm CLK]]]
        lassign [eco_centre $inst] x y
        set candidates [lsort -real -index 1 [lmap flop $flops {
            list [lindex $flop 0] [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
        }]]
        set chosen ""
        foreach candidate $candidates {
            set other [lindex $candidate 0]
            if {![dict exists $gates [$other getName]]} {
                dict set gates [$other getName] [clock_gate_of [clock_path_cells [$other findITerm CLK]]]
            }
            if {[dict get $gates [$other getName]] eq $gate} {
                set chosen $other
                break
            }
        }
        if {$chosen eq ""} {
            error "eco: no flop near $name behind clock gate $gate"
        }
        foreach pin {CLK SE} {
            set iterm [$inst findITerm $pin]
            $iterm disconnect
            $iterm connect [[$chosen findITerm $pin] getNet]
        }
        puts [format "eco: %s clocked beside %s, %.1f um away" $name [$chosen getName] [expr {[lindex $candidate 1] / [$block getDbUnitsPerMicron]}]]
    }
}

# Insert each new flop into the chain of the nearest flop, among the chains that are shortest
# at that moment, just ahead of that flop. The flop takes over the link into it, hold buffers
# included, so the chains stay balanced within one flop.
proc eco_stitch_new_registers {chain_file out_file} {
    global eco_registers eco_rewired
    set header {}
    set chains {}
    set heads {}
    set stream [open $chain_file]
    foreach line [split [read $stream] "\n"] {
        if {[string match "#*" $line]} {
            lappend header $line
        } elseif {[string match "chain *" $line]} {
            lappend heads [lrange $line 0 3]
            lappend chains {}
        } elseif {[string trim $line] ne ""} {
            lset chains end [concat [lindex $chains end] [list [string trim $line]]]
        }
    }
    close $stream
    if {[llength $chains] != 12} {
        error "eco: $chain_file holds [llength $chains] chains, not 12"
    }

    foreach register $eco_registers {
        set inst [eco_find_inst [lindex $register 0]]
        lassign [eco_centre $inst] x y
        set shortest [tcl::mathfunc::min {*}[lmap chain $chains { llength $chain }]]
        set best {}
        set best_distance Inf
        for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
            set chain [lindex $chains $chain_index]
            if {[llength $chain] != $shortest} continue
            for {set position 1} {$position < [llength $chain]} {incr position} {
                lassign [eco_centre [eco_find_inst [lindex $chain $position]]] fx fy
                set distance [expr {abs($fx - $x) + abs($fy - $y)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $chain_index $position]
                }
            }
        }
        lassign $best chain_index position
        set next [eco_find_inst [lindex $chains $chain_index $position]]
        dict set eco_rewired [list [$next getName] SI] 1
        set link [$next findITerm SI]
        set link_net [$link getNet]
        $link disconnect
        [$inst findITerm SI] connect $link_net
        $link connect [[$inst findITerm QN] getNet]
        lset chains $chain_index [linsert [lindex $chains $chain_index] $position [$inst getName]]
        puts [format "eco: %s into chain %d ahead of %s, %.1f um away" [$inst getName] $chain_index \
            [$next getName] [expr {$best_distance / [[ord::get_db_block] getDbUnitsPerMicron]}]]
    }

    set stream [open $out_file w]
    puts $stream [lindex $header 0]
    puts $stream "# The functional ECO inserted its new flops, each just ahead of a flop of the frozen chains."
    puts $stream [lindex $header 1]
    foreach head $heads chain $chains {
        puts $stream "[join [lrange $head 0 3] { }] [llength $chain]"
        foreach name $chain {
            puts $stream "  $name"
        }
    }
    close $stream
    puts "eco: chains of [join [lsort -integer -unique [lmap chain $chains { llength $chain }]] { and }] flops"
}

# Confine repair to the ECO: every start cell is locked in place and held, and so is every
# net that a start input is on, unless it is released, and the clock and scan enable nets of
# the new flops
proc eco_confine_repair {} {
    global start_places
    set block [ord::get_db_block]
    eco_lock_start_cells
    set free_cells {}
    set free_nets [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} continue
        lappend free_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm isSpecial] || [$net getSigType] ne "SIGNAL" \
                    || [[$iterm getMTerm] getName] in {CLK SE}} continue
            if {[eco_has_start_load $net]} continue
            dict set free_nets [$net getName] 1
        }
    }
    set_dont_touch [get_cells *]
    set_dont_touch [get_nets *]
    unset_dont_touch [get_cells $free_cells]
    unset_dont_touch [get_nets [dict keys $free_nets]]
    puts "eco: repair may touch [llength $free_cells] cells and [dict size $free_nets] nets; the rest is held"
}

# A net is held while an input of a start cell is on it that the ECO did not rewire itself,
# unless the net is released, so that no repair moves such an input behind a buffer
proc eco_has_start_load {net} {
    global start_places eco_rewired eco_released
    if {[info exists eco_released] && [dict exists $eco_released [$net getName]]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[dict exists $start_places $name] && ![dict exists $eco_rewired [list $name [[$iterm getMTerm] getName]]]} {
            return 1
        }
    }
    return [expr {[llength [$net getBTerms]] > 0}]
}

# Release every start net that a new cell's input joins. These nets are the ECO's too, since
# it changed their loads, and repair may buffer them for the new pins. Holding them and giving
# the new pins a buffer of their own cost 30 ps on the post-processing path, which repair of
# the new cells alone could not recover (runs/eco_magnitude.rst). The start inputs that repair
# moves behind a buffer on these nets are counted at the end.
proc eco_release_shared_nets {} {
    global start_places eco_released
    set block [ord::get_db_block]
    set count 0
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm isSpecial]} continue
            if {[[$iterm getMTerm] getName] in {CLK SE}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![eco_has_start_load $net]} continue
            dict set eco_released [$net getName] 1
            incr count
        }
    }
    puts "eco: [dict size $eco_released] start nets joined by new cells released for repair"
}


# Release the output nets of the start registers that launch the paths that still miss setup,
# so that repair may buffer them; their start inputs may then move behind a buffer, and the
# check of the start inputs lists them
proc eco_release_missing_starts {} {
    global eco_released
    if {![info exists eco_released]} {
        set eco_released [dict create]
    }
    set count 0
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -slack_max 0] {
        set cell [get_cells -quiet -of_objects [get_property $path startpoint]]
        if {$cell eq ""} continue
        set inst [db_instance $cell]
        if {$inst eq "NULL"} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set name [[$iterm getNet] getName]
            if {![dict exists $eco_released $name]} {
                dict set eco_released $name 1
                incr count
            }
        }
    }
    puts "eco: $count start nets released for repair, from the start registers of paths that miss"
    return $count
}

proc eco_release_repair {} {
    unset_dont_touch [get_cells *]
    unset_dont_touch [get_nets *]
    eco_unlock_start_cells
}

# Start cells that moved, changed orientation or were removed, fill aside
proc eco_check_places {places} {
    set block [ord::get_db_block]
    set moved 0
    set resized 0
    set removed 0
    dict for {name place} $places {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr removed
            continue
        }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $place 0 2]} {
            incr moved
            puts "eco: start cell $name moved"
        }
        if {[[$inst getMaster] getName] ne [lindex $place 4]} {
            incr resized
            puts "eco: start cell $name resized"
        }
    }
    puts "eco: $moved start cells moved, $resized resized, $removed removed (old cone cells and fill)"
    if {$moved || $resized} {
        error "eco: start cells moved or resized"
    }
}

proc eco_added_cells {places} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $places [$inst getName]]} {
            lappend added "[$inst getName] [[$inst getMaster] getName]"
        }
    }
    return $added
}
