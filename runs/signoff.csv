name,figure,value
stencil_array,bench_cycles,7024
stencil_array,bench_latency_direct,2
stencil_array,bench_latency_pair,14
stencil_array,bench_latency_single,12
stencil_array,bench_latency_two_stages,22
stencil_array,bench_stage_macs_per_cycle,25
stencil_array,cell_area_um2,12537.9
stencil_array,core_area_um2,65840.9
stencil_array,die_area_um2,65840.9
stencil_array,excepted_endpoints,0
stencil_array,exceptions,2
stencil_array,hold_slack_ns,0.006333
stencil_array,period_ns,0.68
stencil_array,power_mw,89.7162
stencil_array,setup_slack_ns,0.022374
stencil_array,synth_cells,72657
stencil_array,timed_endpoints,65498
stencil_array,wire_length_um,678481
stencil_array-eco,bench_cycles,7024
stencil_array-eco,bench_latency_direct,2
stencil_array-eco,bench_latency_pair,14
stencil_array-eco,bench_latency_single,12
stencil_array-eco,bench_latency_two_stages,22
stencil_array-eco,bench_stage_macs_per_cycle,25
stencil_array-eco,cell_area_um2,12659.8
stencil_array-eco,core_area_um2,65840.9
stencil_array-eco,die_area_um2,65840.9
stencil_array-eco,excepted_endpoints,0
stencil_array-eco,exceptions,2
stencil_array-eco,hold_slack_ns,0.007121
stencil_array-eco,period_ns,0.68
stencil_array-eco,power_mw,90.1175
stencil_array-eco,setup_slack_ns,0.019857
stencil_array-eco,synth_cells,74259
stencil_array-eco,timed_endpoints,65602
stencil_array-eco,wire_length_um,694159
stencil_array-r12,bench_cycles,7024
stencil_array-r12,bench_latency_direct,2
stencil_array-r12,bench_latency_pair,14
stencil_array-r12,bench_latency_single,12
stencil_array-r12,bench_latency_two_stages,22
stencil_array-r12,bench_stage_macs_per_cycle,25
stencil_array-r12,cell_area_um2,12873.7
stencil_array-r12,core_area_um2,65840.9
stencil_array-r12,die_area_um2,65840.9
stencil_array-r12,excepted_endpoints,0
stencil_array-r12,exceptions,2
stencil_array-r12,hold_slack_ns,0.007028
stencil_array-r12,period_ns,0.625
stencil_array-r12,power_mw,98.612
stencil_array-r12,setup_slack_ns,0.017343
stencil_array-r12,synth_cells,75815
stencil_array-r12,timed_endpoints,65602
stencil_array-r12,wire_length_um,701254
stencil_array-r13,bench_cycles,7024
stencil_array-r13,bench_latency_direct,2
stencil_array-r13,bench_latency_pair,14
stencil_array-r13,bench_latency_single,12
stencil_array-r13,bench_latency_two_stages,22
stencil_array-r13,bench_stage_macs_per_cycle,25
stencil_array-r13,cell_area_um2,13299.5
stencil_array-r13,core_area_um2,65840.9
stencil_array-r13,die_area_um2,65840.9
stencil_array-r13,excepted_endpoints,0
stencil_array-r13,exceptions,2
stencil_array-r13,hold_slack_ns,0.00604
stencil_array-r13,period_ns,0.625
stencil_array-r13,power_mw,99.9821
stencil_array-r13,setup_slack_ns,0.012469
stencil_array-r13,synth_cells,75815
stencil_array-r13,timed_endpoints,65826
stencil_array-r13,wire_length_um,711664
stencil_array-r14,bench_cycles,7024
stencil_array-r14,bench_latency_direct,2
stencil_array-r14,bench_latency_pair,14
stencil_array-r14,bench_latency_single,12
stencil_array-r14,bench_latency_two_stages,22
stencil_array-r14,bench_stage_macs_per_cycle,25
stencil_array-r14,cell_area_um2,13284.2
stencil_array-r14,core_area_um2,65840.9
stencil_array-r14,die_area_um2,65840.9
stencil_array-r14,excepted_endpoints,0
stencil_array-r14,exceptions,2
stencil_array-r14,hold_slack_ns,0.006988
stencil_array-r14,period_ns,0.625
stencil_array-r14,power_mw,99.5276
stencil_array-r14,setup_slack_ns,0.014831
stencil_array-r14,synth_cells,77272
stencil_array-r14,timed_endpoints,66202
stencil_array-r14,wire_length_um,706557
stencil_array-r15,bench_cycles,7024
stencil_array-r15,bench_latency_direct,2
stencil_array-r15,bench_latency_pair,14
stencil_array-r15,bench_latency_single,12
stencil_array-r15,bench_latency_two_stages,22
stencil_array-r15,bench_stage_macs_per_cycle,25
stencil_array-r15,cell_area_um2,17205
stencil_array-r15,core_area_um2,65840.9
stencil_array-r15,die_area_um2,65840.9
stencil_array-r15,excepted_endpoints,0
stencil_array-r15,exceptions,2
stencil_array-r15,hold_slack_ns,0.004954
stencil_array-r15,period_ns,0.625
stencil_array-r15,power_mw,113.933
stencil_array-r15,setup_slack_ns,0.005742
stencil_array-r15,synth_cells,96948
stencil_array-r15,timed_endpoints,84858
stencil_array-r15,wire_length_um,919207
