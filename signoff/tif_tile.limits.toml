kind = "block"
kit = "asap7"
cells = 50000

[limits]
# 1.0% of the 3% per rail, taken at 1.25 times the power virus
ir_drop_pct = 0.8

[routing]
top_layer = "M5"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

# outline at 58% routed utilization, from 3,205 um2 of cells and taps at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 5950
