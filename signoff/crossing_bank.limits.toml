# Crossing bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                        # twice the bank's estimate of 22,000 cells

[limits]
ir_drop_pct = 0.5                    # 3% per rail, shared: 2.5% top, 0.5% crossing bank

[routing]
top_layer = "M6"                     # partitions route M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { sram_2clk_128x64 = 3.0 }   # IR estimate per elastic buffer macro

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

# Outline: a 2:1 core at 53% utilization of the frozen RTL's placed area
# (4,463 um2 with the four memories, 8,421 um2 of core) and a 1.08 um margin
[[goal]]
figure = "die_area_um2"
max = 8850.0
