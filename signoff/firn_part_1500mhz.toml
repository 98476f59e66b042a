# Port partition at 1.5 GHz, hardened once and placed eight times
include = ["signoff/firn_part_1500mhz.limits.toml", "signoff/firn_part.budgets.toml"]
design = "signoff/designs/firn_part.json"

# both clocks leave the top's one root: the free branch and the branch behind
# the root clock gate, balanced to within 20 ps
related_clocks = [["clk_core", "clk_core_gated"]]

# a build folder of one's own: -D build=DIR
[vars]
build = "build"

[files]
synth = "$build/firn_part/synth/firn_part.v"
def = "$build/firn_part/6_final.def"
gds = "$build/firn_part/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/firn_part/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firn_part/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/firn_part/bist.sdc"]

# drivers and loads of every port; the port budgets come from the
# partition's budget table (make budgets)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# memories, with our own behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["model/firn_fault_pkg.sv", "rtl/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/firn_fault_pkg.sv", "rtl/macros/fakeregfile_128x64.sv"]

# scan is stitched in the layout
[[inserted]]
hold = { test_scan_en = 0, test_mode = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement"

# the partition's clock gates sit at the spine root, so nothing inside reads
# test_mode; it stays in the fixed port list for the partition's test access
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no clock gate of its own; its branches are gated at the spine root"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The top always takes a lane in time, so no partial saturates there. This
# bench stalls the lanes, so that the overflow flag rises bank by bank.
[[extra_bench]]
top = "firn_part_stall_tb"
files = ["tests/part/firn_part_stall_tb.sv"]
plusargs = ["+test=overflow", "+test=overflow +seed=2", "+test=stall", "+test=stall +seed=2", "+test=apply", "+test=apply +seed=2"]
timescale = "1ns/1ps"

# the early take at half range of either field, and partials held or saturated behind a stalled lane
[[extra_bench]]
top = "firn_part_take_tb"
files = ["tests/part/firn_part_take_tb.sv"]
plusargs = ["+test=half_bytes", "+test=half_bytes +seed=2", "+test=held_past_half", "+test=held_past_half +seed=2", "+test=packets_full", "+test=packets_full +seed=2", "+test=half_packets", "+test=half_packets +seed=2"]
timescale = "1ns/1ps"
