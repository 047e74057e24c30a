{
  "top": "dispatch_tile",
  "files": [
    "rtl/amdu_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/skid_buffer.sv",
    "rtl/lane_alu.sv",
    "rtl/lane.sv",
    "rtl/tile_fetch_arb.sv",
    "rtl/tile_mem_arb.sv",
    "rtl/tile_reply_arb.sv",
    "rtl/dispatch_tile.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "dispatch_tb",
    "files": ["@TOP_FILES@"],
    "inc": [],
    "instance": "dut.u_tile_0",
    "seconds": 40,
    "plusargs": ["+test=virus"]
  },
  "spec": "doc/specification.rst",
  "model": "model/amdu_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {"config": "flow/tile/setup.tcl", "sdc": ["sdc/dispatch_tile_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
