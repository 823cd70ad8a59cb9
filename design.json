{
  "top": "handloom",
  "files": [
    "rtl/hl_pkg.sv",
    "rtl/hl_sync.sv",
    "rtl/hl_reset_sync.sv",
    "rtl/hl_clock_gate.sv",
    "rtl/hl_sram_256x32.sv",
    "rtl/hl_sram_256x128.sv",
    "rtl/hl_length.sv",
    "rtl/hl_lane.sv",
    "rtl/hl_dispatch.sv",
    "rtl/hl_context.sv",
    "rtl/hl_event.sv",
    "rtl/hl_loader.sv",
    "rtl/hl_ring.sv",
    "rtl/handloom.sv"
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
      "tb/handloom_tb.sv"
    ],
    "inc": [],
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
      "+test=framing",
      "+test=race",
      "+test=ring_frames"
    ]
  },
  "spec": "doc/plan.rst",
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
