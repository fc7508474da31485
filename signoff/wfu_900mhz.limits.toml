# wfu_900mhz.limits.toml: targets of the 900 MHz speed grade

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling, twice the first 50,000 estimate

[limits]
ir_drop_pct = 2.0                   # static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 3.375     # each macro at full access rate, 3 mW at 0.8 GHz scaled to 900 MHz

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111                 # 900 MHz speed grade

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0

# ports by interface, in absolute time as for the 0.8 GHz grade
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "rast_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "dep_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "warp_*"
modes = ["func"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "ring_in*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "ring_out*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

# throughput and replay latency
[[goal]]
figure = "bench_direct_quads_per_cycle"
min = 2.0

[[goal]]
figure = "bench_replay_quads_per_cycle"
min = 1.0

[[goal]]
figure = "bench_replay_latency_cycles"
max = 5

# outline of the 0.8 GHz grade, kept so that this grade is a drop-in: 239.328 x 151.200 um die
[[goal]]
figure = "die_area_um2"
max = 36190
