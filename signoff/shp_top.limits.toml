# Shaper top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 30000

[limits]
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Queue-manager ports, adjacent neighbor
[[timing.port]]
name = ["act_*", "rq_*", "dep_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Throughput and commit loop, from the testbench
[[goal]]
figure = "bench_departure_interval_cycles"
max = 3.0

# The same figure with every tunnel backlogged, at the tunnel count the
# block is built for
[[goal]]
figure = "bench_wide_departure_interval_cycles"
max = 3.0

[[goal]]
figure = "bench_commit_loop_cycles"
max = 12.0

[[goal]]
figure = "bench_commit_loop_spread_cycles"
max = 0.0

# Outline from the partitions, spine and channels, 1.3:1, derived again
# from the paced-advance partitions (135,350 um2)
[[goal]]
figure = "die_area_um2"
max = 136000
