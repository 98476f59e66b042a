# firn_top abstract and timing views
# Each corner's Liberty is written in a session of its own, from the
# functional constraints without driving cells: with several corners loaded,
# every view would get the slow clock-to-output. The partitions are timed through their own
# Liberty views.

source flow/firn_top/setup.tcl
file mkdir $level_dir/views
set corner $::env(VIEW_CORNER)
read_db $level_dir/6_final.odb

if {$corner eq "none"} {
  # The chip's bumps land on the M8 and M9 mesh, while the database's supply
  # pins are the stubs where rails and straps meet the die edge. In this
  # session the stubs go and every M8 and M9 strap becomes a pin shape of
  # its net, so the abstract offers the mesh alone.
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    set bterm [lindex [$net getBTerms] 0]
    foreach stub [$bterm getBPins] {
      odb::dbBPin_destroy $stub
    }
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ni {M8 M9}} continue
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$wire getTechLayer] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
  write_abstract_lef -bloat_occupied_layers $level_dir/views/firn_top.lef
} else {
  read_kit_libraries [list $corner]
  read_kit_settings
  set no_driving_cell 1
  read_constraints constraints/firn_top/func.sdc 1
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_timing_model -corner $corner -library_name firn_top_$corner $level_dir/views/firn_top_$corner.lib
}
