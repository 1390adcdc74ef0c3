{
  "top": "psc_top",
  "files": [
    "build/psc_top_metal/src/rtl/psc_pkg.sv",
    "build/psc_top_metal/src/rtl/psc_clock_gate.sv",
    "build/psc_top_metal/src/rtl/psc_sram_256x128.sv",
    "build/psc_top_metal/src/rtl/psc_bank_array.sv",
    "build/psc_top_metal/src/rtl/psc_extract.sv",
    "build/psc_top_metal/src/rtl/psc_lane_coord.sv",
    "build/psc_top_metal/src/rtl/psc_return_buffer.sv",
    "build/psc_top_metal/src/rtl/psc_bilinear.sv",
    "build/psc_top_metal/src/rtl/psc_part.sv",
    "build/psc_top_metal/src/rtl/psc_sync.sv",
    "build/psc_top_metal/src/rtl/psc_reset_sync.sv",
    "build/psc_top_metal/src/rtl/psc_sram_256x32.sv",
    "build/psc_top_metal/src/rtl/psc_apb_regs.sv",
    "build/psc_top_metal/src/rtl/psc_eye_intake.sv",
    "build/psc_top_metal/src/rtl/psc_axi_read.sv",
    "build/psc_top_metal/src/rtl/psc_mesh_store.sv",
    "build/psc_top_metal/src/rtl/psc_blender.sv",
    "build/psc_top_metal/src/rtl/psc_tile_sched.sv",
    "build/psc_top_metal/src/rtl/psc_credit_queue.sv",
    "build/psc_top_metal/src/rtl/psc_lane_decode.sv",
    "build/psc_top_metal/src/rtl/psc_fill_sched.sv",
    "build/psc_top_metal/src/rtl/psc_tile_tracker.sv",
    "build/psc_top_metal/src/rtl/psc_latency_monitor.sv",
    "build/psc_top_metal/src/rtl/psc_coalescer.sv",
    "build/psc_top_metal/src/rtl/psc_xbar.sv",
    "build/psc_top_metal/src/rtl/psc_pixel_out.sv",
    "build/psc_top_metal/src/rtl/psc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.888888,
      "target_ns": 0.888888
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "psc_tb",
    "files": [
      "build/psc_top_metal/src/tb/psc_ref_pkg.sv",
      "build/psc_top_metal/src/tb/psc_bench_if.sv",
      "build/psc_top_metal/src/tb/psc_bench_pkg.sv",
      "build/psc_top_metal/src/tb/psc_axi_fabric.sv",
      "build/psc_top_metal/src/tb/psc_apb_master.sv",
      "build/psc_top_metal/src/tb/psc_compositor.sv",
      "build/psc_top_metal/src/tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=peak",
      "+test=workload",
      "+test=stall",
      "+test=axi",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=eye",
      "+test=border",
      "+test=error",
      "+test=metal"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/psc_top_metal/src/tb/psc_ref_pkg.sv",
  "macros": [
    "psc_part",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/psc_top/settings.tcl",
    "sdc": [
      "constraints/psc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
