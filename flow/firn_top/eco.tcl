# firn_top engineering change on the routed 1.0 database
# The edits in eco/firn_top/ add their cells beside the logic they serve.
# Only the new cells are legalized, only the touched nets are routed again,
# and the ECO level's final files keep the stage names of a level.

source flow/firn_top/setup.tcl
source flow/lib/reroute.tcl
source flow/eco/eco.tcl
read_db $::env(START_DIR)/6_final.odb
read_kit_libraries $flow_corners
read_kit_settings
read_constraints $flow_sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules
file mkdir $level_dir/reports

# edits
set before [connection_snapshot]
global_route -start_incremental
foreach edit [lsort [glob eco/firn_top/*.tcl]] {
  source $edit
}
eco_make_room 3 1
eco_legalize
check_placement

# routing of the touched nets
set rerouted [unroute_changed_nets $before]
global_route -end_incremental -congestion_report_file $level_dir/reports/7_eco.congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $level_dir/reports/7_eco.drc.rpt -verbose 1
check_antennas

# fill the sites left free
set fill_cells {}
foreach vt $kit_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement
puts "FIGURE eco_cells_added [llength $eco_cells]"
puts "FIGURE eco_nets_rerouted $rerouted"

save_stage 6_final
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v
extract_parasitics -ext_model_file $rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_stage 6_final $level_dir/reports/7_eco.drc.rpt
