# Firn-CAE top level at 1.5 GHz, the specification's limits
kind = "block"
kit = "asap7"

# twice the spine's estimate of 35,000 cells
cells = 70000

[timing]
max_delay_ns = 0.666

# clocks, scan shift first because the first match binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "clk_reg"
modes = ["func", "bist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# event inputs
[[timing.port]]
name = "evt*"
modes = ["func", "bist"]
input_ns = [0.0, 0.25]

# register port
[[timing.port]]
name = "reg_*"
modes = ["func", "bist"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# epoch done, far from the management complex
[[timing.port]]
name = "epoch_done"
modes = ["func", "bist"]
output_ns = [0.0, 0.39]

# 3% static drop per rail, 2% of it at the top
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# full event rate on every port, uniform IDs
[[goal]]
figure = "bench_epoch_cycles"
max = 2000

# contention-free delta, lane output to total write
[[goal]]
figure = "bench_apply_latency_cycles"
max = 13

# March test of all 96 macros
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# outline at RTL freeze: two columns of four partitions, the spine between them
[[goal]]
figure = "die_area_um2"
max = 118000
