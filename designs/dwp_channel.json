{
  "top": "dwp_channel",
  "files": [
    "rtl/dwp_pkg.sv",
    "rtl/dwp_sram_256x64.sv",
    "rtl/dwp_sram_32x46.sv",
    "rtl/dwp_clock_gate.sv",
    "rtl/dwp_sync.sv",
    "rtl/dwp_bist_collar.sv",
    "rtl/dwp_block_seq.sv",
    "rtl/dwp_mesh_buffer.sv",
    "rtl/dwp_grid_interp.sv",
    "rtl/dwp_tag_stage.sv",
    "rtl/dwp_miss_queue.sv",
    "rtl/dwp_rob.sv",
    "rtl/dwp_bank_array.sv",
    "rtl/dwp_window_xbar.sv",
    "rtl/dwp_bicubic.sv",
    "rtl/dwp_out_pack.sv",
    "rtl/dwp_channel_regs.sv",
    "rtl/dwp_read_arbiter.sv",
    "rtl/dwp_channel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "channel_tb",
    "files": [
      "tb/dwp_ref_model.sv",
      "tb/dwp_bench_pkg.sv",
      "tb/channel_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mesh_burst",
      "+test=edges",
      "+test=hits",
      "+test=cache",
      "+test=errors",
      "+test=registers",
      "+test=bist",
      "+test=reset",
      "+test=findings"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dwp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwp_channel.mk",
    "sdc": [
      "constraints/dwp_channel_func.sdc"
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
