{
  "top": "rast_top",
  "files": [
    "build/eco/src/rtl/rast_pkg.sv",
    "build/eco/src/rtl/rast_clock_gate.sv",
    "build/eco/src/rtl/rast_sync.sv",
    "build/eco/src/rtl/rast_reset_sync.sv",
    "build/eco/src/rtl/rast_sram_128x64.sv",
    "build/eco/src/rtl/rast_convert.sv",
    "build/eco/src/rtl/rast_adjoint.sv",
    "build/eco/src/rtl/rast_classify.sv",
    "build/eco/src/rtl/rast_walk.sv",
    "build/eco/src/rtl/rast_emit.sv",
    "build/eco/src/rtl/rast_lane.sv",
    "build/eco/src/rtl/rast_input.sv",
    "build/eco/src/rtl/rast_in_fifo.sv",
    "build/eco/src/rtl/rast_feeder.sv",
    "build/eco/src/rtl/rast_out_fifo.sv",
    "build/eco/src/rtl/rast_drain.sv",
    "build/eco/src/rtl/rast_apb.sv",
    "build/eco/src/rtl/rast_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "rast_tb",
    "files": [
      "build/eco/src/tb/rast_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/src/tests/cases"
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
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/model/rast_model.py",
  "macros": [
    "fakeregfile_128x64",
    "rast_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/rast_top.func.sdc"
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
