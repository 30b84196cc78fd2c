# Gulch-IDB top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 26000                        # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 2.5                    # 3% per rail, shared: 2.5% top, 0.5% crossing bank

[routing]
top_layer = "M7"                     # signals M1 to M7
top_supply_layer = "M9"              # M8 and M9 carry power only

[power]
macro_mw = { fakeram7_2048x39 = 5.0 }   # IR estimate per path table macro

# Clocks, functional mode
[[timing.clock]]
name = ["clk_a"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_b"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk_a"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["clk_b"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# Port budgets, functional mode
[[timing.port]]
name = ["a_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["b_*"]
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Drivers and loads of every other port and mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput: one 128-bit beat per cycle per direction
[[goal]]
figure = "bench_ab_gbps"
min = 120.0

[[goal]]
figure = "bench_ba_gbps"
min = 120.0

[[goal]]
figure = "bench_a_burst_gbps"
min = 139.4

# Outline: the 8:1 strip over that bank outline (67.05 um high) and two
# 22.14 um corridors, 111.33 x 890.62 um
[[goal]]
figure = "die_area_um2"
max = 99200.0
