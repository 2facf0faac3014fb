# Rawang-RPC fast grade: the specification's limits for rawang_rpc with a 150 MHz core clock
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; the bar is twice that, because synthesis settings move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode: 150 MHz core, 75 MHz AXI4-Lite (core divided by two, exactly twice the core period), 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 13.332
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets in functional mode, from the mean clock arrival at the registers; they stay in ns at
# the faster clock, since the neighbours' delays are their clock-to-output and wire, which do not scale
[[timing.port]]
name = ["pt_*", "rs_tready"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["tl_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["pt_*", "tl_*", "rs_*"]
modes = ["func"]
output_ns = [0.0, 3.75]

[[timing.port]]
name = ["cfg_*"]
modes = ["func"]
input_ns = [0.0, 8.3]
output_ns = [0.0, 8.3]

# every port in scan shift: 40% of the 40 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads at every port, clocks included
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

# sustained rate: one point per 320/lanes cycles
[[goal]]
figure = "lane_cycles_per_point"
value = "bench_point_interval * bench_lanes"
max = 320.0

# outline of release 1.1 (3:2, 1826.40 x 1220.94 um); the bar leaves 1% for row and site snapping,
# so the outline cannot grow to buy routing room or timing
[[goal]]
figure = "die_area_um2"
max = 2250000.0
