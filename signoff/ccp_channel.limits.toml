# Channel partition: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 36000

[limits]
ir_drop_pct = 2.0

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.519
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = "adc_dclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2256]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_max_loop_cycles"
max = 8

[[goal]]
figure = "bench_max_window_cycles"
max = 192

[[goal]]
figure = "macro_area_um2"
min = 381900

# outline at 52% utilization, fixed at RTL freeze (1,110.72 x 1,519.56 um)
[[goal]]
figure = "die_area_um2"
max = 1688000
