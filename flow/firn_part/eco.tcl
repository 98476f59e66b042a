# firn_part engineering change on the final database
# Edits for a change stand in eco/firn_part/*.tcl and are applied in name
# order; the round then repairs timing on extracted wires, legalizes and
# routes what changed.

source flow/firn_part/setup.tcl
source flow/lib/reroute.tcl
open_stage 6_final 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

remove_fillers
extract_parasitics -for_timing -ext_model_file $rules
set before [connection_snapshot]
global_route -start_incremental
foreach edit [lsort [glob -nocomplain eco/firn_part/*.tcl]] {
  source $edit
}
repair_timing -setup_margin 5 -hold_margin 10
detailed_placement
unroute_changed_nets $before
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc $level_dir/reports/7_eco.drc.rpt

set fill_cells {}
foreach vt $kit_vts {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
}
filler_placement $fill_cells
global_connect

save_stage 7_eco
write_def $level_dir/7_eco.def
extract_parasitics -for_timing -ext_model_file $rules
report_stage 7_eco $level_dir/reports/7_eco.drc.rpt
