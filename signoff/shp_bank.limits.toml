# Bank partition (four copies): limits from the specification
kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 6.0, fakeregfile_128x64 = 3.0 }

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

# Outline at the starting utilization of 62%, derived again from the
# paced-advance RTL (26,520 um2)
[[goal]]
figure = "die_area_um2"
max = 26700
