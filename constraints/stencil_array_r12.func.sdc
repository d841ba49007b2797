# Stencil array release 1.2, functional mode

# Clock
create_clock -name core_clk -period 625 [get_ports core_clk]
set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Hold the chains idle. Only the flow's own runs set ::scan_en_free, so that hold repair also sees the
# shift paths from every scan flop to the next one.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    set_case_analysis 0 [get_ports scan_en]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the SRAM by 10% because its Liberty is a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Input streams and reset
set stream_inputs [get_ports {s0_axis_* s1_axis_* rst_n}]
set_input_delay {*}$outside -max 270 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs

# Output streams
set stream_outputs [get_ports {m0_axis_* m1_axis_*}]
set_output_delay {*}$outside -max 340 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Scan chain ends
set_input_delay {*}$outside -max 270 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 340 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
