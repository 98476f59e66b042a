# Port partition, hardened once and placed eight times
include = "signoff/firn_part.limits.toml"
design = "signoff/designs/firn_part.json"

[files]
synth = "build/firn_part/synth/firn_part.v"
def = "build/firn_part/6_final.def"
gds = "build/firn_part/6_final.gds"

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

# port budgets, from the top's (the plan, Port budgets of the partition)
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "evt*"
input_ns = [-0.02, 0.25]

[[timing.port]]
name = "drain_ready*"
input_pct = [0, 25]

[[timing.port]]
name = "apply_ready"
output_pct = [0, 75]

[[timing.port]]
name = "clk_req"
output_pct = [0, 60]

[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 40]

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

[power]
mode = "func"
