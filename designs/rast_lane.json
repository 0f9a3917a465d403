{
  "top": "rast_lane",
  "files": [
    "rtl/rast_pkg.sv",
    "rtl/rast_clock_gate.sv",
    "rtl/rast_convert.sv",
    "rtl/rast_adjoint.sv",
    "rtl/rast_classify.sv",
    "rtl/rast_walk.sv",
    "rtl/rast_emit.sv",
    "rtl/rast_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "rast_tb",
    "files": [
      "rtl/rast_sync.sv",
      "rtl/rast_reset_sync.sv",
      "rtl/rast_sram_128x64.sv",
      "rtl/rast_input.sv",
      "rtl/rast_in_fifo.sv",
      "rtl/rast_feeder.sv",
      "rtl/rast_out_fifo.sv",
      "rtl/rast_drain.sv",
      "rtl/rast_apb.sv",
      "rtl/rast_top.sv",
      "tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/specification.rst",
  "model": "model/rast_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rast_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
