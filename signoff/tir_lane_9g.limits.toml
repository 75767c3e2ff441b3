kind = "block"
kit = "asap7"
cells = 38000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "lane_rclk*"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.010, 0.055]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

[[goal]]
figure = "die_area_um2"
max = 5526
