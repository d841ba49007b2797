# Port timing of the block or its model

source $::env(FLOW_DIR)/settings.tcl
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)

# Read the kit's views at this corner alone
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
foreach library $libraries($corner) {
    read_liberty $library
}

# Load the flat routed block, or the wrapper around the block's abstract and timing model
if {$view eq "flat"} {
    read_verilog $::env(CHECK_NETLIST)
    link_design $design
    read_spef $::env(CHECK_SPEF)
} else {
    read_lef $::env(CHECK_LEF)
    read_liberty $::env(CHECK_MODEL)
    read_verilog $::env(CHECK_WRAPPER)
    link_design ${design}_wrapper
}

# Read the constraints behind the tree
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
puts "check: $view at $corner with [file tail $::env(CHECK_SDC)]"

# Read a path's arrival and slack from its report. The report goes through a file, because
# OpenROAD's with_output_to_variable returns nothing for it inside a proc.
proc path_figures {side args} {
    set path $::env(CHECK_OUT).path
    report_checks -path_delay $side -digits 3 {*}$args > $path
    set stream [open $path]
    set text [read $stream]
    close $stream
    if {![regexp {([-0-9.]+)\s+data arrival time} $text -> arrival]
            || ![regexp {\n\s*([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        return [list none none]
    }
    return [list $arrival $slack]
}

# Write the slack at every port and, for the ports named, the arrival on the worst path
set named $::env(CHECK_PORTS)
set report [open $::env(CHECK_OUT) w]
puts $report "port\tdirection\tside\tslack\tarrival"
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "core_clk"} continue
    set direction [get_property $port direction]
    foreach side {max min} {
        set slack [get_property $port slack_$side]
        set arrival none
        if {$name in $named} {
            set where [expr {$direction eq "input" ? "-from" : "-to"}]
            lassign [path_figures $side $where $port] arrival slack
        }
        puts $report "$name\t$direction\t$side\t$slack\t$arrival"
    }
}
close $report

# With the project's constraints, write the register that they count the port budgets from in
# this timer, and the one that the hand-off constraints name, with the early and late clock
# arrival at each
if {[info exists ::env(CHECK_REFERENCE)] && [info commands at_mean_arrival] ne ""} {
    set stream [open $::env(CHECK_OUT).reference w]
    foreach {which pin} [list project [lindex [at_mean_arrival core_clk] 3] views [get_pins $::env(CHECK_REFERENCE)]] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            error "check: no rising core_clk arrival at [get_full_name $pin]"
        }
        puts $stream "$which\t[get_full_name $pin]\t$early\t$late"
    }
    close $stream
}

# Print the worst paths through the named ports for the record
foreach name $named {
    set port [get_ports $name]
    set where [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
    report_checks -path_delay min_max -digits 1 $where $port
}
report_clock_latency -include_internal_latency
puts "check: wrote $::env(CHECK_OUT)"
