kind = "block"
kit = "asap7"
cells = 38000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
mode = "r1"
macro_mw.fakeram7_256x256 = 5.0
macro_mw.fakeram7_64x256 = 4.0

[[timing.clock]]
name = ["clk_core"]
modes = ["r1"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_core"]
modes = ["r2"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["clk_a"]
modes = ["r1", "r2"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_b"]
modes = ["r1", "r2"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["rx_clk*"]
modes = ["r1", "r2"]
period_ns = 6.667
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = ["hclk"]
modes = ["r1", "r2"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = ["cam*"]
modes = ["r1", "r2"]
input_ns = [3.0, 3.0]
against = "pin"

[[timing.port]]
name = ["m_axis_*"]
modes = ["r1", "r2"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["h*", "irq"]
modes = ["r1", "r2"]
input_ns = [0.0, 2.2]
output_ns = [0.0, 2.2]

[[goal]]
figure = "bench_line_cycles"
max = 972

[[goal]]
figure = "bench_line_gap"
max = 12

# Outline at RTL freeze: bounding box 538.43 x 403.38 um of the L-shaped die
[[goal]]
figure = "die_area_um2"
max = 217200
