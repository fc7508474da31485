{
  "top": "wfu",
  "files": [
    "build/wfu_eco/src/rtl/wfu_pkg.sv",
    "build/wfu_eco/src/rtl/reset_sync.sv",
    "build/wfu_eco/src/rtl/sync_cell.sv",
    "build/wfu_eco/src/rtl/clock_gate.sv",
    "build/wfu_eco/src/rtl/sram_256x64.sv",
    "build/wfu_eco/src/rtl/skid_buffer.sv",
    "build/wfu_eco/src/rtl/intake.sv",
    "build/wfu_eco/src/rtl/scoreboard.sv",
    "build/wfu_eco/src/rtl/pending_buffer.sv",
    "build/wfu_eco/src/rtl/replay.sv",
    "build/wfu_eco/src/rtl/warp_packer.sv",
    "build/wfu_eco/src/rtl/event_counters.sv",
    "build/wfu_eco/src/rtl/ring_sync.sv",
    "build/wfu_eco/src/rtl/ring_node.sv",
    "build/wfu_eco/src/rtl/wfu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "wfu_tb",
    "files": [
      "tb/fakeram_256x64_model.sv",
      "build/wfu_eco/src/model/wfu_ref_pkg.sv",
      "build/wfu_eco/src/tb/wfu_bench_pkg.sv",
      "build/wfu_eco/src/tb/wfu_runs_pkg.sv",
      "build/wfu_eco/src/tb/wfu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=replay +seed=2",
      "+test=hazards +seed=3",
      "+test=results +seed=4",
      "+test=tiles +seed=5",
      "+test=core_reset +seed=6",
      "+test=ring_reset +seed=7",
      "+test=ring +seed=8",
      "+test=model_cases +seed=9",
      "+test=stream +seed=10",
      "+test=backpressure +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/wfu_eco/src/model/wfu_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/wfu_func.sdc"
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