# Timer comparison with sign-off

source $::env(FLOW_DIR)/settings.tcl

# Read the final database as the flow times it, or with the sign-off parasitics
read_stage 7_final
set label flow
if {[info exists ::env(COMPARE_HOOK)]} {
    source $::env(COMPARE_HOOK)
    set label flow_aim
}
set spef_slow $results/7_final.spef
set spef_fast $results/7_final.spef
if {[info exists ::env(COMPARE_SPEF_DIR)]} {
    set spef_slow $::env(COMPARE_SPEF_DIR)/SS.spef
    set spef_fast $::env(COMPARE_SPEF_DIR)/FF.spef
    append label _signoff_spef
}
read_spef -corner slow $spef_slow
read_spef -corner fast $spef_fast

# Take the 20 worst setup ends at SS and hold ends at FF from sign-off's timing facts
proc worst_ends {facts side check} {
    set ends {}
    set stream [open $facts]
    foreach line [split [read $stream] \n] {
        set fields [split $line \t]
        if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq $side && [lindex $fields 2] eq $check} {
            lappend ends [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 5]]
        }
    }
    close $stream
    if {![llength $ends]} {
        error "compare: no $check slack in $facts"
    }
    lrange [lsort -real -index 0 $ends] 0 19
}

# Report both readings at each end, with the terms of the flow's worst path there
set timing $::env(COMPARE_SIGNOFF_DIR)
set out [open $reports/7_final_timer_$label.tsv w]
puts $out "corner\tcheck\tend\tsignoff_ps\tflow_ps\tdifference_ps\tarrival_ps\trequired_ps\tcapture_clock_ps\tcrpr_ps"
foreach {corner side check facts} [list slow max setup $timing/SS/sta.tsv fast min hold $timing/FF/sta.tsv] {
    set differences {}
    foreach end [worst_ends $facts $side $check] {
        lassign $end signoff_slack pin
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $side -corner $corner] 0]
        set slack [expr {[$path slack] * 1e12}]
        lappend differences [expr {$slack - $signoff_slack}]
        puts $out [format "%s\t%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $corner $check $pin \
            $signoff_slack $slack [expr {$slack - $signoff_slack}] [expr {[$path data_arrival_time] * 1e12}] \
            [expr {[$path data_required_time] * 1e12}] [expr {[$path target_clk_delay] * 1e12}] \
            [expr {[$path check_crpr] * 1e12}]]
    }
    set mean [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]
    set largest [tcl::mathfunc::max {*}[lmap value $differences { expr {abs($value)} }]]
    puts [format "compare %s: %s at %s over 20 ends, flow minus sign-off %.2f ps on average, %.2f ps at most" \
        $label $check $corner $mean $largest]
}
close $out
