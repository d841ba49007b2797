# Release 1.2 L-shaped outline

# Take die and notch from the release 1.1 layout. The released flow sized them from the
# synthesized area at 62 %, which a larger netlist would round up to a taller box.
source $::env(FLOW_DIR)/released_layout.tcl
set xs [lmap {x y} $released_outline { set x }]
set ys [lmap {x y} $released_outline { set y }]
set die_width [tcl::mathfunc::max {*}$xs]
set die_height [tcl::mathfunc::max {*}$ys]
set notch_x [lindex [lsort -real -unique $xs] 1]
set notch_y [lindex [lsort -real -unique $ys] 1]

# Sum the standard cells at the area of their scan twins, for the report
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Stop the rows two rows short of the notch's lower edge, as released
set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set outline [lmap value $outline { format %.3f $value }]
set notch_core_inset 0.54
set core_outline [list 0 0 $die_width 0 $die_width [expr {$notch_y - $notch_core_inset}] \
    $notch_x [expr {$notch_y - $notch_core_inset}] $notch_x $die_height 0 $die_height]
set core_outline [lmap value $core_outline { format %.3f $value }]
initialize_floorplan -site $site -die_area $outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

# Record the outline and the starting utilization
set core_area [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]
set report [open $reports/2_floorplan_outline.rpt w]
puts $report [format "outline (um)            %s" $outline]
puts $report [format "bounding box (um)       %.3f x %.3f" $die_width $die_height]
puts $report [format "notch (um)              %.3f x %.3f" [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}]]
puts $report [format "L area (um2)            %.1f" $core_area]
puts $report [format "standard cells (um2)    %.1f, flops at their scan twins' area" $cell_area]
puts $report [format "macros (um2)            %.1f" $macro_area]
puts $report [format "utilization             %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
puts [format "Released outline %.3f x %.3f um with a %.3f x %.3f um notch, starting utilization %.1f %%" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
