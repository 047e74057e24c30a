{
  "top": "dispatch_top",
  "files": [
    "rtl/amdu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_ff.sv",
    "rtl/skid_buffer.sv",
    "rtl/bist_engine.sv",
    "rtl/sram_64x256.sv",
    "rtl/sram_256x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/ingress.sv",
    "rtl/msg_queue.sv",
    "rtl/scoreboard.sv",
    "rtl/lock_bank.sv",
    "rtl/dispatcher.sv",
    "rtl/msg_dispatch.sv",
    "rtl/fetch_unit.sv",
    "rtl/mem_chain_stage.sv",
    "rtl/mem_port.sv",
    "rtl/mem_rsp_stage.sv",
    "rtl/reply_chain_stage.sv",
    "rtl/egress.sv",
    "rtl/nbr_stage.sv",
    "rtl/ctl_axil.sv",
    "rtl/core_regs.sv",
    "rtl/test_ctrl.sv",
    "rtl/ijtag_bist_reg.sv",
    "rtl/ijtag_network.sv",
    "rtl/lane_alu.sv",
    "rtl/lane.sv",
    "rtl/tile_fetch_arb.sv",
    "rtl/tile_mem_arb.sv",
    "rtl/tile_reply_arb.sv",
    "rtl/dispatch_tile.sv",
    "rtl/dispatch_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    },
    {
      "port": "tck",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "tck_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dispatch_tb",
    "files": [
      "model/fakeram7_64x256.sv",
      "model/fakeram7_256x32.sv",
      "model/fakeram_256x64.sv",
      "model/amdu_model.sv",
      "tb/status_crossing_check.sv",
      "tb/dispatch_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=virus",
      "+test=locks",
      "+test=memory",
      "+test=tables",
      "+test=reset_core",
      "+test=reset_other",
      "+test=bist",
      "+test=lsib",
      "+test=lsib_write",
      "+test=scan_guard"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/amdu_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram7_256x32",
    "fakeram_256x64",
    "dispatch_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/setup.tcl",
    "sdc": [
      "sdc/dispatch_top_func.sdc"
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
