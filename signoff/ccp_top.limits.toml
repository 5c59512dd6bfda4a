# Top level: limits from the specification.
kind = "block"
kit = "ihp-sg13g2"
cells = 20000

[limits]
ir_drop_pct = 1.0

[timing]
max_delay_ns = 7.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.519
uncertainty_ns = [0.05, 0.2256]

[[timing.clock]]
name = "ctl_clk"
modes = ["func"]
period_ns = 15.038
uncertainty_ns = [0.05, 0.4511]

[[timing.clock]]
name = "adc_dclk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "link_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.2256]

[[timing.port]]
name = "adc_data_*"
modes = ["func"]
input_ns = [0.8, 3.6]
against = "pin"

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "rdo_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "ts_reset"
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# L-shaped die around four channel outlines at 52% utilization, fixed at RTL
# freeze (bounding box 6,151 x 1,780 um)
[[goal]]
figure = "die_area_um2"
max = 10949000
