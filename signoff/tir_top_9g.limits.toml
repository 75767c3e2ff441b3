kind = "block"
kit = "asap7"
cells = 43000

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
name = "acq_clk"
modes = ["func"]
period_ns = 1.1111
uncertainty_ns = [0.010, 0.035]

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

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.75]

[[timing.port]]
name = "acq_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram_256x64 = 3.2
macro_mw.fakeregfile_128x64 = 6.4

[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "die_area_um2"
max = 79794
