kind = "block"
kit = "ihp-sg13g2"

# planned size of the top's own logic: twice its estimate of 16,000 cells
cells = 32000

# static drop: 3% per rail for the block, shared 1.5% per level
[limits]
ir_drop_pct = 1.5

# core clock 150 MHz and APB 50 MHz; both shift at 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

# hit streams, west edge: 3.0 ns outside each way
[[timing.port]]
name = "hit*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# trigger primitives and record readout, east edge: 2.7 ns outside each way
[[timing.port]]
name = ["tp_*", "rec_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

# APB, north edge: 8 ns outside each way
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

# every port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# one hit per cycle on each of the four streams: 75 hits per 500 ns tick
[[goal]]
figure = "bench_hits_per_tick"
min = 75

# outline at RTL freeze: 2880 x 2880 um, two partitions and a channel wide, two partitions and the spine tall
[[goal]]
figure = "die_area_um2"
max = 8294400
