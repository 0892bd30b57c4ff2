# Selector partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000   # twice the selector's estimate of 26,000 with the paced advance

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Outline at the starting utilization of 68%, derived again from the
# RTL with the line track and its drift (27,462 synthesized cells, about
# 7,390 um2 at the fixed core width)
[[goal]]
figure = "die_area_um2"
max = 7400
