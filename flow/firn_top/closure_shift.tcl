# firn_top hold repair in scan shift, on the routed database and extracted
# wires, ahead of the functional closure

source flow/firn_top/setup.tcl
source flow/lib/reroute.tcl
set flow_sdc constraints/firn_top/shift.sdc
open_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair
# The functional constraints false-path the scan ports, so the chains'
# first and last flops are timed only here. This session reads shift mode
# alone, because a second mode read into one session adds to the first.
set hold_margin 10
repair_and_reroute 5_1_closure_shift M7 -hold -hold_margin $hold_margin

save_stage 5_1_closure_shift
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_closure_shift $level_dir/reports/5_1_closure_shift.drc.rpt
