# Wantage-FEC control partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_256x34 = 0.8
macro_mw.fakeram7_64x28 = 0.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.010, 0.028]

# Outline at RTL freeze: control's standard cells at 55% of the core
# outside its two SRAMs, within about one point of utilization
[[goal]]
figure = "die_area_um2"
min = 4020
max = 4160
