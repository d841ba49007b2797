# Final views

source $::env(FLOW_DIR)/settings.tcl
read_stage 6_eco

# Fill the empty sites, then join the fill's supply pins. Each Vt needs fillers of its own
# implant. Decap cells stay out, since their M1 added after routing can break spacing
# to the wires.
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# Report timing on extracted wires at both corners
time_extracted 7_final
report_stage 7_final
report_hold_buffers 7_final
report_port_clocks 7_final
report_clock_skew > $reports/7_final_skew.rpt
report_clock_latency >> $reports/7_final_skew.rpt

# Report the SRAM read paths and the longest network hops, into the stage input registers
# and into the output port registers
set sram_reads [get_pins -of_objects [get_cells -quiet -filter "ref_name == fakeram_256x128" *] \
    -filter "direction == output"]
report_checks -corner slow -path_delay max -through $sram_reads -group_path_count 3 \
    > $reports/7_final_key_paths.rpt
set hop_sinks [get_cells -quiet -filter "is_sequential == true" {u_stream_network.* u_output0.* u_output1.*}]
report_checks -corner slow -path_delay max -to $hop_sinks -group_path_count 3 \
    >> $reports/7_final_key_paths.rpt

# Write the database, layout, netlists and constraints
write_stage 7_final
write_verilog -include_pwr_gnd $results/7_final_pg.v
write_sdc $results/7_final.sdc
