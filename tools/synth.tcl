# Synthesis of one level, run by the Makefile with SYNTH_* in the environment

set level $::env(SYNTH_LEVEL)
set out_dir $::env(SYNTH_OUT)
set platform $::env(PLATFORM_DIR)
set macros [expr {[info exists ::env(SYNTH_MACROS)] ? $::env(SYNTH_MACROS) : ""}]
set block_libs [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]
set_thread_count $::env(THREADS)

# slow corner libraries, macros last
set lib_dir $platform/lib/NLDM
foreach vt $::env(SYNTH_VT) {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
  foreach group {AO OA SIMPLE} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_211120.lib.gz
  }
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}
foreach block_lib $block_libs {
  read_liberty $block_lib
}

# wires from the technology
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $::env(SYNTH_VT) {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
flow_source $platform/setRC.tcl

# cells kept out
# The x1p and xp sizes crowd the pins. DFFHQx4 and DFFLQx4 have no scan twin,
# so every plain flop must come out as DFFHQN, which the layout swaps for SDFH.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers as written, never stored inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# sources
set sources {}
set file_list [open $::env(SYNTH_FILES)]
foreach line [split [read $file_list] "\n"] {
  if {[string trim $line] ne ""} { lappend sources [string trim $line] }
}
close $file_list
set read_options [list -top $level]
if {$level eq "firn_top"} {
  lappend read_options -blackbox firn_part
}
read_rtl {*}$read_options {*}$sources

# clock gates on load enables, spine only
if {$level eq "firn_top"} {
  unset_dont_use {ICGx*_ASAP7_75t_R}
  set_clock_gating
}

# The top's constraints read the partition's budget table.
read_sdc -read_dir /opt/signoff -read_dir constraints $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/$level.v
