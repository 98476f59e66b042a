# firn_top metal-only change on the routed 2.0 database
# The edits in eco/firn_top/ wire spare cells into the logic. No cell is
# added, moved, removed or resized, so there is nothing to legalize; only
# the touched nets are routed again, and fill stays where it is.

source flow/firn_top/setup.tcl
source flow/lib/reroute.tcl
source flow/eco/eco.tcl
read_db $::env(START_DIR)/6_final.odb
read_kit_libraries $flow_corners
read_kit_settings
read_constraints $flow_sdc 1
set_routing_layers -signal $signal_layers -clock $clock_layers
file mkdir $level_dir/reports

# A spare may stand one grid pitch from the pins that it joins, the wire
# that the plan's timing budget accepts.
set eco_reach $spare_pitch

# edits
set before [connection_snapshot]
set cells_before [llength [[ord::get_db_block] getInsts]]
global_route -start_incremental
foreach edit [lsort [glob eco/firn_top/*.tcl]] {
  source $edit
}
if {[llength [[ord::get_db_block] getInsts]] != $cells_before} {
  error "eco: the edits changed the cell count"
}

# routing of the touched nets
set rerouted [unroute_changed_nets $before]
global_route -end_incremental -congestion_report_file $level_dir/reports/7_eco.congestion.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc $level_dir/reports/7_eco.drc.rpt -verbose 1
check_antennas
global_connect
check_placement
puts "FIGURE eco_spares_used [llength $eco_spares_used]"
puts "FIGURE eco_nets_rerouted $rerouted"

save_stage 6_final
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_stage 6_final $level_dir/reports/7_eco.drc.rpt
report_eco_spares
report_eco_paths
