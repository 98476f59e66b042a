# firn_part detailed route

source flow/firn_part/setup.tcl
open_stage 4_grt 1
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $level_dir/reports/5_route.drc.rpt -verbose 1

save_stage 5_route
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_stage 5_route $level_dir/reports/5_route.drc.rpt
