# Rawang-RPC compact derivative: the specification's limits for rawang_rpc laid out in a smaller outline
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

# outline of the derivative: 3:2 as before, at most 85% of the 1.1 die (2,229,925 um2),
# which is about 1688 x 1125 um; nothing else is eased
[[goal]]
figure = "die_area_um2"
max = 1900000.0
