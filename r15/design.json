{
  "top": "stencil_array",
  "files": [
    "build/stencil_array_r15/src/rtl/clock_gate.sv",
    "build/stencil_array_r15/src/rtl/sram_256x128.sv",
    "build/stencil_array_r15/src/rtl/line_buffer.sv",
    "build/stencil_array_r15/src/rtl/window.sv",
    "build/stencil_array_r15/src/rtl/mac_array.sv",
    "build/stencil_array_r15/src/rtl/adder_tree.sv",
    "build/stencil_array_r15/src/rtl/post_process.sv",
    "build/stencil_array_r15/src/rtl/stage_control.sv",
    "build/stencil_array_r15/src/rtl/filter_stage.sv",
    "build/stencil_array_r15/src/rtl/stream_input.sv",
    "build/stencil_array_r15/src/rtl/config_decoder.sv",
    "build/stencil_array_r15/src/rtl/stream_network.sv",
    "build/stencil_array_r15/src/rtl/stream_output.sv",
    "build/stencil_array_r15/src/rtl/stencil_array.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "stencil_array_tb",
    "files": [
      "build/stencil_array_r15/src/tb/stencil_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/stencil_array_r15/src/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=latency +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=short_lines +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=long_lines +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=phase_switch +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=cascade_commit +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=enable_abort +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=join_split +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=packet_rules +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=reset_traffic +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=packet_slots +cases=build/stencil_array_r15/src/tests/cases/",
      "+case=gaps_rearm +cases=build/stencil_array_r15/src/tests/cases/"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/stencil_array_r15/src/model/stencil_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "grade/flow/settings.tcl",
    "sdc": [
      "constraints/stencil_array_r12.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stage_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
