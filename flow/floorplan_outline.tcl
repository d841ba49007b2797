# L-shaped outline

set utilization 0.62
set aspect_ratio 2.0
set notch_width_share 0.35
set notch_height_share 0.45

# Heights are whole multiples of 8 rows (2.16 um), so that a macro flush with the top of a
# row stack also has its M4 pins on the 48 nm M4 tracks
set height_step 2.16
set width_step 0.054

# Sum the standard cells at the area of their scan twins, since scan replacement follows the floorplan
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

# Size the L for the utilization, then round to the grid
set l_area [expr {($cell_area + $macro_area) / $utilization}]
set l_share [expr {1.0 - $notch_width_share * $notch_height_share}]
set height [expr {sqrt($l_area / ($aspect_ratio * $l_share))}]
set die_height [expr {round($height / $height_step) * $height_step}]
set die_width [expr {ceil($aspect_ratio * $die_height / $width_step) * $width_step}]
set notch_x [expr {$die_width - round($notch_width_share * $die_width / $width_step) * $width_step}]
set notch_y [expr {$die_height - round($notch_height_share * $die_height / $height_step) * $height_step}]

set outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set outline [lmap value $outline { format %.3f $value }]
# Stop the rows two rows short of the notch's lower edge. A rail on that edge has half its
# width outside the die, so pdngen leaves it without a via stack and its cells float.
set notch_core_inset 0.54
set core_outline [list 0 0 $die_width 0 $die_width [expr {$notch_y - $notch_core_inset}] \
    $notch_x [expr {$notch_y - $notch_core_inset}] $notch_x $die_height 0 $die_height]
set core_outline [lmap value $core_outline { format %.3f $value }]
initialize_floorplan -site $site -die_area $outline -core_area $core_outline
source $platform/openRoad/make_tracks.tcl

# Record the outline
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
puts [format "Outline %.3f x %.3f um with a %.3f x %.3f um notch, utilization %.1f %%" \
    $die_width $die_height [expr {$die_width - $notch_x}] [expr {$die_height - $notch_y}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
