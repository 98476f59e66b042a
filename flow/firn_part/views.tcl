# firn_part abstract and timing views
# Each corner's Liberty is written in a session of its own, from the
# constraints without driving cells: with several corners loaded, every
# view would get the slow clock-to-output.

source flow/firn_part/setup.tcl
file mkdir $level_dir/views
set corner $::env(VIEW_CORNER)

if {$corner eq "none"} {
  read_db $level_dir/6_final.odb
  write_abstract_lef -bloat_occupied_layers $level_dir/views/firn_part.lef
} else {
  read_db $level_dir/6_final.odb
  read_kit_libraries [list $corner]
  read_kit_settings
  set no_driving_cell 1
  read_constraints $flow_sdc 1
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_timing_model -corner $corner -library_name firn_part_$corner $level_dir/views/firn_part_$corner.lib
}
