# firn_part global route and timing repair on the routes

source flow/firn_part/setup.tcl
open_stage 3_cts 1

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -congestion_report_file $level_dir/reports/4_grt.congestion.rpt

# repair
# The memories' functional paths must keep 35 ps of setup slack at sign-off,
# so repair aims 40 ps past zero on every path.
set setup_margin 40
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/4_grt.congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 4_grt
report_spares 4_grt $spare_pitch $spare_dense
save_stage 4_grt
