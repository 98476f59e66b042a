# Firn-CAE top at 1.5 GHz: the spine around eight placed partitions
include = ["signoff/firn_top_1500mhz.limits.toml", "signoff/firn_top.bumps.toml"]
design = "signoff/design.json"
patience = 3

# a build folder of one's own: -D build=DIR
[vars]
build = "build"

[files]
synth = "$build/firn_top/synth/firn_top.v"
def = "$build/firn_top/6_final.def"
gds = "$build/firn_top/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/firn_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/firn_top/shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/firn_top/bist.sdc"]

# drivers and loads of every port
[[timing.port]]
name = "clk_*"
driver = "BUFx8_ASAP7_75t_R"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan shift: the tester's budgets, and the functional ones kept
[[timing.port]]
name = "test_scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "evt*"
modes = ["shift"]
input_ns = [0.0, 0.25]

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

[[timing.port]]
name = "epoch_done"
modes = ["shift"]
output_ns = [0.0, 0.39]

# the hardened partition, judged by its own run
[[macro]]
name = "firn_part"
lef = "$build/firn_part/views/firn_part.lef"
gds = "$build/firn_part/6_final.gds"
lib = { slow = "$build/firn_part/views/firn_part_SS.lib", typical = "$build/firn_part/views/firn_part_TT.lib", fast = "$build/firn_part/views/firn_part_FF.lib" }
report = "$build/signoff/firn_part_1500mhz/report.json"

# memories inside the partition, with our own behavioural models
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

# crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
modes = ["func", "bist"]
reason = "both resets are asserted asynchronously and released through their own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
reason = "a test pin with no clock"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_if.request", "u_reg_core.ack", "u_reg_core.busy"]
reason = "four-phase register handshake between clk_reg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_reg_if.command_*", "u_reg_core.rdata*"]
reason = "the register command changes only as the request rises, never at a register reset, so it is held while the core can see the synchronized request; read data changes only with the acknowledge, or at a core reset while the core sees no request, and the register side takes it only while waiting for that acknowledge"

# registers are 32-bit aligned, and CONTROL uses two data bits only
[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[2]", "reg_wdata[3]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]", "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "accesses are 32 bits wide, so address bits 1:0 are ignored, and the only writable register, CONTROL, has two bits"

# the partitions' scan inputs pass through the spine to their chains
[[crossing]]
scheme = "other"
from = ["test_scan_in"]
to = ["u_part*.test_scan_in"]
modes = ["func", "bist"]
reason = "scan inputs of the partitions' chains, taken only while test_scan_en is 1, which these modes hold at 0"

[power]
mode = "func"
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
