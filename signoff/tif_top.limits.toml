kind = "block"
kit = "asap7"
cells = 30000

[limits]
# 2.0% of the 3% per rail, taken at 1.25 times the power virus
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = "scan_clk*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.port]]
name = "inv_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "target_*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_inv_per_kcycle"
min = 1000

[[goal]]
figure = "bench_fills_per_kcycle"
min = 2000

[[goal]]
figure = "bench_latency_cycles"
max = 10

# eight tiles at 58% with channels of at most 12 um, and the top's own cells at the same density
[[goal]]
figure = "die_area_um2"
max = 64000
