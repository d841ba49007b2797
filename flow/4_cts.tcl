# Clock tree

source $::env(FLOW_DIR)/settings.tcl
read_stage 3_place

# Build the tree from LVT buffers with bounded skew
set clock_max_skew 25
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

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

# Hold the clocks of the port registers near the mean arrival
balance_port_clocks 4_cts

# Repair slew, load and setup at the slow corner, and hold at both
repair_all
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
