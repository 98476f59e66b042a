# firn_part hold repair at the fast corner alone, on the routed database and
# extracted wires, ahead of the closure at both corners

source flow/firn_part/setup.tcl
source flow/lib/reroute.tcl
set flow_corners {FF}
open_stage 5_route 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# repair
# The port budgets count from the register nearest the mean clock arrival.
# With both corners loaded, that reference at FF is another register than
# with FF alone, as sign-off reads it, and the input ports' hold paths came
# out 6.6 ps better than sign-off's (run r22). This session loads FF alone,
# so the ports' hold is repaired against sign-off's reference. Paths between
# registers read the same in both sessions.
set hold_margin 10
repair_and_reroute 5_1_closure_ports M6 -hold -hold_margin $hold_margin

save_stage 5_1_closure_ports
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_closure_ports $level_dir/reports/5_1_closure_ports.drc.rpt
