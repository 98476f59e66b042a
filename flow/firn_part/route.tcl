# firn_part detailed route, then repair on extracted wires

source flow/firn_part/setup.tcl
open_stage 4_grt 1

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $level_dir/reports/5_route.drc.rpt -verbose 1

# repair
# Extraction reads hold on the scan inputs and the memories' test pins up
# to 35 ps worse than the global routes, so hold is repaired once more on
# the extracted wires, with the same margins as before.
set setup_margin 40
set hold_margin 10
repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M6]
check_wiring

save_stage 5_route
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 5_route
