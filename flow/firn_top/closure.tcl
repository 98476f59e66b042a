# firn_top timing closure on the routed database: setup and hold repaired
# against extracted wires in the functional mode, after the shift mode's
# hold repair, then the changed nets routed again

source flow/firn_top/setup.tcl
source flow/lib/reroute.tcl
open_stage 5_1_closure_shift 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair
# Hold between the spine and the partitions' gated leaves is balanced by
# the tree to a few ps, so the extracted wires decide it.
set setup_margin 5
set hold_margin 10
repair_and_reroute 5_1_closure M7 -setup_margin $setup_margin -hold_margin $hold_margin
check_antennas

save_stage 5_1_closure
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_closure $level_dir/reports/5_1_closure.drc.rpt
