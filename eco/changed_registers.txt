# Registers of the frozen design whose next state the patch changes. The ECO rebuilds their
# fan-in cones from the patched netlist; registers that only the patch has are found by name.

# Magnitude mode in post-processing
gen_stage[*].u_filter_stage.u_post_process.pixel_q*

# A page 1 header loads 31 as the first page 0 index
u_config_decoder.gen_input[*].first_q*
