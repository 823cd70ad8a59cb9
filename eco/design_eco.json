{
  "top": "handloom",
  "files": [
    "build/eco/src/rtl/hl_pkg.sv",
    "build/eco/src/rtl/hl_sync.sv",
    "build/eco/src/rtl/hl_reset_sync.sv",
    "build/eco/src/rtl/hl_clock_gate.sv",
    "build/eco/src/rtl/hl_sram_256x32.sv",
    "build/eco/src/rtl/hl_sram_256x128.sv",
    "build/eco/src/rtl/hl_length.sv",
    "build/eco/src/rtl/hl_lane.sv",
    "build/eco/src/rtl/hl_dispatch.sv",
    "build/eco/src/rtl/hl_context.sv",
    "build/eco/src/rtl/hl_event.sv",
    "build/eco/src/rtl/hl_loader.sv",
    "build/eco/src/rtl/hl_ring.sv",
    "build/eco/src/rtl/handloom.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "handloom_tb",
    "files": [
      "build/eco/src/tb/handloom_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=reset_min",
      "+test=backpressure +seed=3",
      "+test=tables",
      "+test=flows512",
      "+test=body",
      "+test=malformed",
      "+test=eco_framing",
      "+test=race",
      "+test=ring_frames"
    ]
  },
  "spec": "doc/eco.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram7_256x32",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/handloom_func.sdc",
      "constraints/handloom_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_header_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
