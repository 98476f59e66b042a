# firn_top fill and the final database, netlist and DEF

source flow/firn_top/setup.tcl
open_stage 5_1_closure 1

set fill_cells {}
foreach vt $kit_vts {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement

save_stage 6_final
write_def $level_dir/6_final.def
write_verilog $level_dir/6_final.v
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/6_final.spef
read_spef $level_dir/6_final.spef
report_stage 6_final
report_spares 6_final $spare_pitch $spare_dense
