{
  "top": "fse_top",
  "files": [
    "rtl/fse_sync.sv",
    "rtl/fse_reset_sync.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_skid.sv",
    "rtl/fse_sram.sv",
    "rtl/fse_ring.sv",
    "rtl/fse_ctrl.sv",
    "rtl/fse_stream_in_port.sv",
    "rtl/fse_stream_in.sv",
    "rtl/fse_resample_kernel.sv",
    "rtl/fse_resample_cubic.sv",
    "rtl/fse_resample_linear.sv",
    "rtl/fse_resample_fifo.sv",
    "rtl/fse_resample_window.sv",
    "rtl/fse_resample.sv",
    "rtl/fse_focus_fifo.sv",
    "rtl/fse_focus_energy.sv",
    "rtl/fse_focus_sum.sv",
    "rtl/fse_focus.sv",
    "rtl/fse_mapupd_code.sv",
    "rtl/fse_mapupd.sv",
    "rtl/fse_smooth_range.sv",
    "rtl/fse_smooth_divider.sv",
    "rtl/fse_smooth_fifo.sv",
    "rtl/fse_smooth_lane.sv",
    "rtl/fse_smooth.sv",
    "rtl/fse_blend.sv",
    "rtl/fse_stream_out.sv",
    "rtl/fse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 9.09,
      "target_ns": 9.09
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=n1 +backpressure",
      "+test=n32",
      "+test=lead",
      "+test=ring",
      "+test=queue",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_xfer +seed=3",
      "+test=depth_edge",
      "+test=framing"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fse_model.py",
  "macros": [
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/fse_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
