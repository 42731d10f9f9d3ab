kind = "block"
kit = "asap7"
cells = 84000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 3.0
macro_mw.fakeram_32x46 = 1.5

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]

[[goal]]
figure = "bench_lane_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_loop_cycles"
max = 8

[[goal]]
figure = "bench_port_mdeps"
min = 595

[[goal]]
figure = "die_area_um2"
max = 31000
