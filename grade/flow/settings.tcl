# Release 1.2 layout settings

# Start from the released settings, which the grade changes only where named below
source $::env(FLOW_DIR)/released_settings.tcl

# Pipeline edge of a register, from the specification's pipeline table; control registers
# and macros have none
proc pipeline_edge {family} {
    foreach {pattern edge} {
        {^u_input}              0
        {u_stream_network}      1
        {u_window}              2
        {partial_q}             3
        {product_q}             4
        {gen_level1}            5
        {gen_level2}            6
        {total_q}               7
        {stitch_sum_q}          8p
        {merge_q}               9p
        {u_post_process}        8
        {^u_output}             9
        {^port:}                port
    } {
        if {[regexp $pattern $family]} {
            return $edge
        }
    }
    return -
}

# Name a register family: stage, tap and bit indices folded, cell suffix dropped
proc register_family {pin} {
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
        return port:[regsub -all {\[[0-9]+\]} [get_full_name $pin] {}]
    }
    set name [get_full_name $cell]
    regsub {\$_.*$} $name {} name
    regsub {^gen_stage\[[0-9]+\]\.u_filter_stage\.} $name {} name
    regsub -all {\[[0-9]+\]} $name {[*]} name
    return $name
}

# Group the setup ends within 35 ps of the worst by start and end register family, with the
# end's pipeline edge, and count the ends that fail
set class_window 35.0
proc report_path_classes {stage} {
    global reports class_window
    set worst [worst_slack -max -corner slow]
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max [expr {max(0.0, $worst + $class_window)}]]
    set failing 0
    set classes [dict create]
    foreach path $paths {
        set slack [get_property $path slack]
        if {$slack < 0} {
            incr failing
        }
        if {$slack > $worst + $class_window} continue
        set start [register_family [get_property $path startpoint]]
        set end [register_family [get_property $path endpoint]]
        set key [list $start $end]
        if {![dict exists $classes $key]} {
            dict set classes $key [list $slack 0]
        }
        lassign [dict get $classes $key] class_worst count
        dict set classes $key [list [expr {min($class_worst, $slack)}] [incr count]]
    }
    set report [open $reports/${stage}_classes.rpt w]
    puts $report [format "%s: setup WNS %.1f ps TNS %.1f ps, %d failing ends (slow); classes of the ends within %.0f ps of the worst" \
        $stage $worst [total_negative_slack -max -corner slow] $failing $class_window]
    puts $report [format "%-58s %-58s %5s %9s %5s" start end edge "worst ps" ends]
    foreach item [lsort -real -index 1 [lmap {key value} $classes { list $key [lindex $value 0] [lindex $value 1] }]] {
        lassign $item key class_worst count
        lassign $key start end
        puts $report [format "%-58s %-58s %5s %9.1f %5d" $start $end [pipeline_edge $end] $class_worst $count]
    }
    close $report
    puts [format "%s: %d failing setup ends, %d classes within %.0f ps of the worst" $stage $failing [dict size $classes] $class_window]
}

# Report the functional-mode slack into every clock-gate enable and out of every scan output,
# setup at the slow corner and hold at the fast one, with scan_en held at 0 for the report.
# At the final stage a negative or untimed end stops the flow.
proc report_gates_and_scan_outputs {stage} {
    global reports
    set_case_analysis 0 [get_ports scan_en]
    set report [open $reports/${stage}_gates_scan_out.rpt w]
    set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == ENA"]
    set failures {}
    foreach {label ends} [list "clock-gate enables" $gate_enables "scan outputs" [get_ports {scan_out[*]}]] {
        if {![llength $ends]} {
            lappend failures "no $label found"
        }
        foreach {corner delay} {slow max fast min} {
            set worst ""
            foreach end $ends {
                set paths [find_timing_paths -to $end -path_delay $delay -corner $corner]
                if {![llength $paths]} {
                    puts $report [format "%-18s %-4s %-60s untimed" $label $corner [get_full_name $end]]
                    lappend failures "[get_full_name $end] untimed at $corner"
                    continue
                }
                set slack [get_property [lindex $paths 0] slack]
                puts $report [format "%-18s %-4s %-60s %8.1f ps" $label $corner [get_full_name $end] $slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            set check [expr {$delay eq "max" ? "setup" : "hold"}]
            if {$worst ne "" && $worst < 0} {
                lappend failures [format "%s %s at %s %.1f ps" $label $check $corner $worst]
            }
            set summary [format "%s: %s, %d ends, worst %s slack at %s %s" $stage $label [llength $ends] $check $corner \
                [expr {$worst eq "" ? "none" : [format "%.1f ps" $worst]}]]
            puts $report $summary
            puts $summary
        }
    }
    close $report
    unset_case_analysis [get_ports scan_en]
    if {[llength $failures] && $stage eq "7_final"} {
        error "$stage: functional-mode check of clock-gate enables and scan outputs failed: [join $failures {; }]"
    }
}

# Report each stage as released, then its path classes, and at the end the gates and scan outputs
rename report_stage released_report_stage
proc report_stage {stage} {
    released_report_stage $stage
    report_path_classes $stage
    if {$stage in {6_eco 7_final}} {
        report_gates_and_scan_outputs $stage
    }
}
