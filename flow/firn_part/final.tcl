# firn_part fill and the final database, netlist and DEF

source flow/firn_part/setup.tcl
open_stage 5_1_closure 1

set fill_cells {}
foreach vt $kit_vts {
  lappend fill_cells FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx6_ASAP7_75t_$vt DECAPx10_ASAP7_75t_$vt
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
