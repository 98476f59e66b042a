# Firn-CAE port partition at 1.5 GHz, the specification's limits
kind = "block"
kit = "asap7"

# twice the partition's estimate of 29,000 cells
cells = 58000

# clocks, scan shift first because the first match binds
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["func", "bist"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

# 3% static drop per rail, 1% of it inside the partition
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# SRAM power estimates
[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeregfile_128x64 = 1.6

# outline at RTL freeze: 79.5 x 125.3 um at 62% utilization, long edge on the spine
[[goal]]
figure = "die_area_um2"
max = 10000
