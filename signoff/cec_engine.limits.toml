# Charging-effect correction engine: limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 64000

# The block's share of the 3% per rail, which it shares with the chip's grid
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 17.39
uncertainty_ns = [0.05, 0.26]

# Scan shift, both clock pins from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Shot input, registered at the boundary
[[timing.port]]
name = "shot_in_*"
modes = ["func"]
input_ns = [0.0, 5.65]
output_ns = [0.0, 5.65]
driver = "sg13g2_buf_4"
load_ff = 15

# Corrected shot output
[[timing.port]]
name = "shot_out_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 15

# AXI4-Lite registers
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.0]
output_ns = [0.0, 7.0]
driver = "sg13g2_buf_4"
load_ff = 15

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "sg13g2_buf_4"
load_ff = 15

# Sustained workload, nine lanes
[[goal]]
figure = "bench_shot_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 14

# Outline frozen with the RTL: 2404.08 x 1602.72 um, 3:2, from 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3853000
max = 3853200
