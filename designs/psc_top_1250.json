{
  "top": "psc_top",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/psc_clock_gate.sv",
    "rtl/psc_sram_256x128.sv",
    "rtl/psc_bank_array.sv",
    "rtl/psc_extract.sv",
    "rtl/psc_lane_coord.sv",
    "rtl/psc_return_buffer.sv",
    "rtl/psc_bilinear.sv",
    "rtl/psc_part.sv",
    "rtl/psc_sync.sv",
    "rtl/psc_reset_sync.sv",
    "rtl/psc_sram_256x32.sv",
    "rtl/psc_revision_bit.sv",
    "rtl/psc_revision.sv",
    "rtl/psc_apb_regs.sv",
    "rtl/psc_eye_intake.sv",
    "rtl/psc_axi_read.sv",
    "rtl/psc_mesh_store.sv",
    "rtl/psc_blender.sv",
    "rtl/psc_tile_sched.sv",
    "rtl/psc_credit_queue.sv",
    "rtl/psc_lane_decode.sv",
    "rtl/psc_fill_sched.sv",
    "rtl/psc_tile_tracker.sv",
    "rtl/psc_latency_monitor.sv",
    "rtl/psc_coalescer.sv",
    "rtl/psc_xbar.sv",
    "rtl/psc_pixel_out.sv",
    "rtl/psc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/psc_ref_pkg.sv",
      "tb/psc_bench_if.sv",
      "tb/psc_bench_pkg.sv",
      "tb/psc_axi_fabric.sv",
      "tb/psc_apb_master.sv",
      "tb/psc_compositor.sv",
      "tb/psc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=peak",
      "+test=workload +latency=110",
      "+test=stall",
      "+test=axi",
      "+test=reset_clk",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=apb",
      "+test=eye",
      "+test=border",
      "+test=error",
      "+test=error_seen"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/psc_ref_pkg.sv",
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
