# firn_part timing closure on the routed database: setup and hold repaired
# against extracted wires, then the changed nets routed again

source flow/firn_part/setup.tcl
source flow/lib/reroute.tcl
open_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair
# Setup keeps the 40 ps of the earlier stages for the memories' functional
# paths. Hold repair on extracted wires mends the scan inputs and the
# collars' test paths into the memory pins, which the global routes read
# up to 35 ps too short. The hold margin is 7 ps above the earlier stages'
# 10 ps, because this session loads both corners and then counts the port
# budgets at FF from another reference register than sign-off, which reads
# the input ports' hold 6.6 ps worse (run r22).
set setup_margin 40
set hold_margin 17
repair_and_reroute 5_1_closure M6 -setup_margin $setup_margin -hold_margin $hold_margin

save_stage 5_1_closure
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_closure $level_dir/reports/5_1_closure.drc.rpt
