# Rawang-RPC low-power version: the specification's limits for rawang_rpc with a power bar
kind = "block"
kit = "ihp-sg13g2"

# planned size about 32,000 cells; the bar is twice that, because synthesis settings move the count by half
cells = 64000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode: 120 MHz core, 60 MHz AXI4-Lite (core divided by two), 25 MHz scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# port budgets in functional mode, from the mean clock arrival at the registers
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
# so the outline cannot grow to buy routing room
[[goal]]
figure = "die_area_um2"
max = 2250000.0

# power in the sustained workload at the typical corner, over the whole run with no window:
# at most 28.0 mW, against 33.71 mW for release 1.2 (ECO 1) at the same clock and outline
[power]
workload = "test=workload"
mode = "func"

[[goal]]
figure = "power_mw"
max = 28.0
