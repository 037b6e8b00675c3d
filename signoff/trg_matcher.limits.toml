kind = "block"
kit = "ihp-sg13g2"

# planned size: twice the partition's estimate of 30,000 cells
cells = 60000

# static drop: 3% per rail for the block, shared 1.5% per level
[limits]
ir_drop_pct = 1.5

# signals on Metal1 to Metal5, grid on TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# core clock: 150 MHz functional, 25 MHz scan shift
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# one hit per cycle: 75 hits per 500 ns tick
[[goal]]
figure = "bench_hits_per_tick"
min = 75

# outline at RTL freeze: 1420 x 1190 um, the first synthesis's cell area with scan flops at 62% beside the SRAM stack
[[goal]]
figure = "die_area_um2"
max = 1689800
