{
  "top": "vbw_slice",
  "files": [
    "rtl/vbw_slice_pkg.sv",
    "rtl/vbw_clock_gate.sv",
    "rtl/vbw_sram_256x128.sv",
    "rtl/vbw_quad_in.sv",
    "rtl/vbw_range_tree.sv",
    "rtl/vbw_order_tracker.sv",
    "rtl/vbw_summary_cache.sv",
    "rtl/vbw_plane_terms.sv",
    "rtl/vbw_sample_depth.sv",
    "rtl/vbw_lane.sv",
    "rtl/vbw_refine_cache.sv",
    "rtl/vbw_allocator.sv",
    "rtl/vbw_miss_unit.sv",
    "rtl/vbw_slice_regs.sv",
    "rtl/vbw_export_pipe.sv",
    "rtl/vbw_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vbw_slice_tb",
    "files": [
      "rtl/vbw_slice_pkg.sv",
      "rtl/vbw_clock_gate.sv",
      "rtl/vbw_sram_256x128.sv",
      "rtl/vbw_quad_in.sv",
      "rtl/vbw_range_tree.sv",
      "rtl/vbw_order_tracker.sv",
      "rtl/vbw_summary_cache.sv",
      "rtl/vbw_plane_terms.sv",
      "rtl/vbw_sample_depth.sv",
      "rtl/vbw_lane.sv",
      "rtl/vbw_refine_cache.sv",
      "rtl/vbw_allocator.sv",
      "rtl/vbw_miss_unit.sv",
      "rtl/vbw_slice_regs.sv",
      "rtl/vbw_export_pipe.sv",
      "rtl/vbw_slice.sv",
      "model/vbw_model_pkg.sv",
      "tb/fakeram_256x128.sv",
      "tb/vbw_slice_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=slow +seed=2",
      "+test=same_bank +seed=1",
      "+test=parity +seed=1",
      "+test=misses +seed=1",
      "+test=flush +seed=1",
      "+test=reset +seed=1",
      "+test=evictions +seed=1",
      "+test=write_buffer +seed=1",
      "+test=status +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/vbw_model_pkg.sv",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vbw_slice/setup.tcl",
    "sdc": [
      "constraints/vbw_slice.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
