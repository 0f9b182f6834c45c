kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram7_128x64 = 1.5
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_64x28 = 1.5

[timing]
max_delay_ns = 0.8

# periods by mode: the 1.25 GHz grade, core_clk 800 ps and cfg_clk 1,600 ps (half, edge-aligned); the link clocks as in the 1.125 GHz grade
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.8

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 1.6

# 390.625 MHz at +100 ppm
[[timing.clock]]
name = ["rx_clk_a", "rx_clk_b", "rx_clk_i", "tx_clk"]
modes = ["func"]
period_ns = 2.55974

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0

# uncertainty in every mode
[[timing.clock]]
name = ["core_clk"]
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["cfg_clk"]
uncertainty_ns = [0.008, 0.053]

[[timing.clock]]
name = ["rx_clk_a", "rx_clk_b", "rx_clk_i", "tx_clk"]
uncertainty_ns = [0.008, 0.075]

# port budgets by interface and mode
[[timing.port]]
name = ["pcs_rx_*"]
modes = ["func"]
input_ns = [0.0, 1.0]

[[timing.port]]
name = ["pcs_tx_*"]
modes = ["func"]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.98]
output_ns = [0.0, 0.98]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
optional = true
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# throughput and timestamp accuracy from the sustained workload
[[goal]]
figure = "bench_line_rate_pct"
min = 99.5

[[goal]]
figure = "bench_ts_error_ns"
max = 2.0

[[goal]]
figure = "bench_ts_mean_error_ns"
max = 0.5

# outline fixed at RTL freeze: 263.25 x 175.5 um, 3:2, 54% utilization
[[goal]]
figure = "die_area_um2"
max = 46200.4
