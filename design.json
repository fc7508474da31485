{
  "top": "wfu",
  "files": [
    "rtl/wfu_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/skid_buffer.sv",
    "rtl/intake.sv",
    "rtl/scoreboard.sv",
    "rtl/pending_buffer.sv",
    "rtl/replay.sv",
    "rtl/warp_packer.sv",
    "rtl/event_counters.sv",
    "rtl/ring_sync.sv",
    "rtl/ring_node.sv",
    "rtl/wfu.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "wfu_tb",
    "files": ["tb/fakeram_256x64_model.sv", "model/wfu_ref_pkg.sv", "tb/wfu_bench_pkg.sv", "tb/wfu_runs_pkg.sv",
              "tb/wfu_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload +seed=1", "+test=replay +seed=2", "+test=hazards +seed=3", "+test=results +seed=4",
                 "+test=tiles +seed=5", "+test=core_reset +seed=6", "+test=ring_reset +seed=7", "+test=ring +seed=8",
                 "+test=model_cases +seed=9", "+test=stream +seed=10", "+test=backpressure +seed=11",
                 "+test=random +seed=12"]
  },
  "spec": "doc/specification.rst",
  "model": "model/wfu_ref_pkg.sv",
  "macros": ["fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/flow.mk", "sdc": ["constraints/wfu_func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
