# Hand-off views

source $::env(FLOW_DIR)/settings.tcl

# Each session writes one group of views: the physical views (VIEWS_STEP physical), the
# constraints of one mode at one corner (constraints, with VIEWS_MODE and VIEWS_CORNER), or the
# timing model of one corner (model). No session loads a second corner, so that no corner's
# figures leak into another's views.
set step $::env(VIEWS_STEP)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$results/views"}]
set final [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$results/7_final.odb"}]
set scratch [file dirname $views]/views_work
file mkdir $views $scratch

# Read the kit's views, with the Liberty of this session's corner only
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$step ne "physical"} {
    set corner $::env(VIEWS_CORNER)
    set tag [dict get {slow ss fast ff} $corner]
    foreach library $libraries($corner) {
        read_liberty $library
    }
}
read_db $final

# Read and write files as lists of lines
proc read_lines {path} {
    set stream [open $path]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    return $lines
}

proc write_lines {path lines} {
    set stream [open $path w]
    puts $stream [join $lines \n]
    close $stream
}

if {$step eq "physical"} {

    # Cut the die into one rectangle for each band between the outline's corner heights
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set outline [[$block getDieAreaPolygon] getPoints]
    set heights [lsort -integer -unique [lmap point $outline { lindex $point 1 }]]
    set pieces {}
    foreach low [lrange $heights 0 end-1] high [lrange $heights 1 end] {
        set middle [expr {($low + $high) / 2.0}]
        set crossings {}
        foreach start $outline end [concat [lrange $outline 1 end] [list [lindex $outline 0]]] {
            lassign $start x0 y0
            lassign $end x1 y1
            if {$x0 == $x1 && min($y0, $y1) < $middle && $middle < max($y0, $y1)} { lappend crossings $x0 }
        }
        foreach {left right} [lsort -integer $crossings] {
            lappend pieces [lmap value [list $left $low $right $high] { expr {double($value) / $dbu} }]
        }
    }
    set box [$block getDieArea]
    set die [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $dbu} }]
    puts "views: outline cut into [llength $pieces] rectangles: $pieces"

    # Write the abstract with every layer blocked over the die
    write_abstract_lef -bloat_occupied_layers $scratch/$design.full.lef

    # Cut each blockage over the whole die into the L, so that the notch stays free at the
    # parent. Keep the supply pins on M9 alone: the parent feeds the block from above, and
    # the rail and strap ends on M1, M2, M5 and M8 that the abstract also lists along the
    # die edge are no place to connect.
    set cut 0
    set dropped 0
    set text [list "# Stencil array abstract, written by flow/views.tcl"]
    set supply 0
    set layer ""
    foreach line [read_lines $scratch/$design.full.lef] {
        if {[string match "# generated-by*" $line]} continue
        if {[regexp {^\s*PIN (VDD|VSS)\s*$} $line]} { set supply 1 }
        if {$supply && [regexp {^\s*END (VDD|VSS)\s*$} $line]} { set supply 0 }
        if {[regexp {^\s*LAYER (\S+) ;} $line -> layer] && $supply && $layer ne "M9"} {
            continue
        }
        if {$supply && $layer ne "M9" && [regexp {^\s*RECT } $line]} {
            incr dropped
            continue
        }
        if {[regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)\s*;} $line -> lead x0 y0 x1 y1]
                && $x0 <= [lindex $die 0] && $y0 <= [lindex $die 1] && $x1 >= [lindex $die 2] && $y1 >= [lindex $die 3]} {
            foreach piece $pieces {
                set edges [lmap value $piece limit [list $x0 $y0 $x1 $y1] side $die {
                    expr {$value == $side ? $limit : $value}
                }]
                lappend text [format "%s%g %g %g %g ;" $lead {*}$edges]
            }
            incr cut
        } else {
            lappend text $line
        }
    }
    if {!$cut} {
        error "views: the abstract has no blockage over the whole die to cut into the L"
    }
    write_lines $views/$design.lef $text
    puts "views: $cut blockages cut into the L, $dropped supply pin shapes below M9 left out"

    # Write the netlists: one without fill and tap cells for timing and simulation, and one
    # with every cell and the supply connections for LVS
    set physical_cells [list $tap_cell]
    foreach vt {L R SL} {
        lappend physical_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
    }
    write_verilog -remove_cells $physical_cells $views/$design.v
    write_verilog -include_pwr_gnd $views/${design}_pg.v

    # Extract the routed wires
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef
    puts "views: $design.lef, $design.v, ${design}_pg.v and $design.spef in $views"

} elseif {$step eq "constraints"} {

    # Read the project constraints of this mode on the routed tree
    set mode $::env(VIEWS_MODE)
    read_spef $views/$design.spef
    set ::clock_tree_built 1
    set mode_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : "[file dirname $::env(SDC_FILE)]/$design.$mode.sdc"}]
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]

    # Apply the flow's settings after the constraints, which time the block as sign-off does
    if {[info exists ::env(POST_SDC_TCL)]} {
        source $::env(POST_SDC_TCL)
    }

    # Find the register that the port delays count from, and its early and late arrival
    set reference [dict get [at_mean_arrival core_clk] -reference_pin]
    set reference_name [get_full_name $reference]
    set mean [mean_clock_arrival core_clk]
    with_output_to_variable text { report_arrival -digits 3 $reference }
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "views: no rising core_clk arrival at $reference_name"
    }
    puts [format "views: %s at %s: mean arrival %.1f ps, reference %s early %.1f late %.1f ps" \
        $mode $tag $mean $reference_name $early $late]

    # Write the constraints as the timer holds them, then put each port delay on the clock
    # edge at the port. The timer counts a -max delay from the reference register's late
    # arrival and a -min delay from its early one, so the same times are added here, and
    # the file gives the same port slack without the register or the procedure that found it.
    write_sdc -digits 3 $scratch/$design.$mode.$tag.sdc
    set text [list \
        "# Stencil array, $mode mode at [dict get {ss {SS 0.63 V 100 C} ff {FF 0.77 V 0 C}} $tag]" \
        "#" \
        "# Written by flow/views.tcl from constraints/[file tail $mode_sdc] on the routed database." \
        "# Port delays count from the clock edge at the core_clk port. Each is the budget plus the" \
        "# clock arrival at the register nearest the tree's mean ($reference_name)," \
        [format "# late (%.1f ps) for -max and early (%.1f ps) for -min; the mean is %.1f ps." $late $early $mean] \
        "# An output delay subtracts that arrival, so it can be negative."]
    set resolved 0
    foreach line [read_lines $scratch/$design.$mode.$tag.sdc] {
        if {[string match "# generated-by*" $line] || [string match "# libraries:*" $line]} {
            continue
        }
        if {[regexp {^(set_(input|output)_delay) (\S+) (.*)-(min|max) (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$} \
                $line -> command kind budget before side after ports]} {
            set arrival [expr {$side eq "max" ? $late : $early}]
            set value [expr {$kind eq "input" ? $budget + $arrival : $budget - $arrival}]
            set line [format "%s %.3f %s-%s %s%s" $command $value $before $side $after $ports]
            incr resolved
        } elseif {[string match *-reference_pin* $line] || [regexp {^\s*(source|set outside)} $line]} {
            error "views: line left unresolved: $line"
        }
        lappend text $line
    }
    if {!$resolved} {
        error "views: no port delay with a reference pin in the $mode constraints"
    }
    write_lines $views/$design.$mode.$tag.sdc $text
    puts "views: $resolved port delays resolved in $design.$mode.$tag.sdc"

} elseif {$step eq "model"} {

    # Time the routed block in functional mode, from its resolved constraints without the port
    # drivers: a driver on the clock port would be counted into every arc of the model and
    # hide hold at the parent
    read_spef $views/$design.spef
    set text {}
    foreach line [read_lines $views/$design.func.$tag.sdc] {
        if {![string match set_driving_cell* $line]} { lappend text $line }
    }
    write_lines $scratch/$design.func.$tag.model.sdc $text
    read_sdc $scratch/$design.func.$tag.model.sdc
    if {[info exists ::env(POST_SDC_TCL)]} {
        source $::env(POST_SDC_TCL)
    }
    report_clock_latency

    # Write the model under a title of its own
    write_timing_model -library_name ${design}_$tag -cell_name $design $scratch/${design}_$tag.lib
    set text [list "/* Stencil array timing model at [string toupper $tag], written by flow/views.tcl */"]
    foreach line [read_lines $scratch/${design}_$tag.lib] {
        if {![string match "/\* generated-by*" $line]} { lappend text $line }
    }
    write_lines $views/${design}_$tag.lib $text
    puts "views: ${design}_$tag.lib in $views"

} else {
    error "views: unknown step $step"
}
