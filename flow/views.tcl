# Hand-off views

source $::env(FLOW_DIR)/settings.tcl

# Each session writes either the physical views or one corner's timing model (VIEWS_STEP physical,
# slow or fast), so that no corner's figures leak into another's model
set step $::env(VIEWS_STEP)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "$results/views"}]
set final [expr {[info exists ::env(VIEWS_DB)] ? $::env(VIEWS_DB) : "$results/7_final.odb"}]
file mkdir $views

# Read the kit's views, at this session's corner only
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {$step ne "physical"} {
    foreach library $libraries($step) {
        read_liberty $library
    }
}
read_db $final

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

    # Write the abstract with every layer blocked, then cut each blockage over the whole box into
    # the L, so that the notch stays free at the parent
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    set stream [open $views/$design.lef]
    set lines [split [read $stream] \n]
    close $stream
    set cut 0
    set text {}
    foreach line $lines {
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
    set stream [open $views/$design.lef w]
    puts -nonewline $stream [join $text \n]
    close $stream

    # Write the netlist and the parasitics
    write_verilog $views/$design.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$design.spef

    # Keep the functional constraints without port drivers, because a driver on the clock port
    # would be counted into every arc of the timing models and hide hold at the parent
    set source [open $::env(SDC_FILE)]
    set target [open $views/$design.views.sdc w]
    puts $target "# Functional constraints for the timing models, written by flow/views.tcl without port drivers"
    foreach line [split [read $source] \n] {
        if {![string match *set_driving_cell* $line]} { puts $target $line }
    }
    close $source
    close $target
    puts "views: $design.lef, $design.v, $design.spef and $design.views.sdc in $views"

} else {

    # Time the routed block at this corner alone and write its model
    set ::clock_tree_built 1
    read_sdc $views/$design.views.sdc
    set_propagated_clock [all_clocks]
    read_spef $views/$design.spef
    set corner [dict get {slow ss fast ff} $step]
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "views: ${design}_$corner.lib in $views"
}
