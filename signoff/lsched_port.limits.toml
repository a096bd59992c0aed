kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
mode = "r1"
macro_mw.fakeram_256x128 = 3.0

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
name = ["rx_clk"]
modes = ["r1", "r2"]
period_ns = 6.667
uncertainty_ns = [0.008, 0.2]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Outline at RTL freeze: 57.51 x 172.53 um, 1:3, from the 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 9923
