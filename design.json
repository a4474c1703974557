{
  "top": "backprojector",
  "files": [
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/perf_counter.sv",
    "rtl/lite_slave.sv",
    "rtl/regfile.sv",
    "rtl/two_entry_buffer.sv",
    "rtl/ingress.sv",
    "rtl/ramp_filter.sv",
    "rtl/ray_direction.sv",
    "rtl/ray_divider.sv",
    "rtl/ray_intercept.sv",
    "rtl/ray_dispatch.sv",
    "rtl/ray_lane.sv",
    "rtl/voq.sv",
    "rtl/islip.sv",
    "rtl/crossbar.sv",
    "rtl/sram_wrapper.sv",
    "rtl/bank.sv",
    "rtl/retire.sv",
    "rtl/band_control.sv",
    "rtl/backprojector.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "lite_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "backprojector_tb",
    "files": [
      "tb/backprojector_tb_pkg.sv",
      "tb/backprojector_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases/workload_geometry.txt",
      "tests/cases/model_geometry.txt",
      "tests/cases/model_beats.txt",
      "tests/cases/model_slices.txt"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=filter",
      "+test=geometry",
      "+test=saturation",
      "+test=stalls",
      "+test=framing",
      "+test=control",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=model",
      "+test=retire",
      "+test=drain"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
