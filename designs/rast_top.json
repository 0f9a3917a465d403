{
  "top": "rast_top",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_sync.sv",
    "rtl/rast_reset_sync.sv",
    "rtl/rast_sram_128x64.sv",
    "rtl/rast_convert.sv",
    "rtl/rast_adjoint.sv",
    "rtl/rast_classify.sv",
    "rtl/rast_walk.sv",
    "rtl/rast_emit.sv",
    "rtl/rast_lane.sv",
    "rtl/rast_input.sv",
    "rtl/rast_in_fifo.sv",
    "rtl/rast_feeder.sv",
    "rtl/rast_out_fifo.sv",
    "rtl/rast_drain.sv",
    "rtl/rast_apb.sv",
    "rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.8889, "target_ns": 0.8889},
    {"port": "pclk", "period_ns": 5.0, "target_ns": 5.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "presetn", "active": "low", "sync": false}],
  "bench": {
    "top": "rast_tb",
    "files": ["tb/rast_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=quarter",
      "+test=backpressure",
      "+test=sparse",
      "+test=edge",
      "+test=cull",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=latency",
      "+test=walk"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": ["fakeregfile_128x64", "rast_lane"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/rast_top.func.sdc"]},
  "goal": {"figure": "setup_slack_ns", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
