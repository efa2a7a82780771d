{
  "top": "dwp_top",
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
    "rtl/dwp_channel.sv",
    "rtl/dwp_reset_sync.sv",
    "rtl/dwp_reg_bridge.sv",
    "rtl/dwp_ahb_slave.sv",
    "rtl/dwp_top_regs.sv",
    "rtl/dwp_tap.sv",
    "rtl/dwp_bist_ctrl.sv",
    "rtl/dwp_hub.sv",
    "rtl/dwp_axi_master.sv",
    "rtl/dwp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    },
    {
      "port": "tap_tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "tb/dwp_ref_model.sv",
      "tb/dwp_bench_pkg.sv",
      "tb/top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bist",
      "+test=bist_disabled",
      "+test=reset_engine",
      "+test=reset_ahb",
      "+test=reset_tap",
      "+test=errors",
      "+test=tap_boot",
      "+test=registers",
      "+test=stalls",
      "+test=lookahead",
      "+test=last_block"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/dwp_ref_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_32x46",
    "dwp_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dwp_top.mk",
    "sdc": [
      "constraints/dwp_top_func.sdc"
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
