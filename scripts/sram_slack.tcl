# Setup slack of the partition's functional memory paths, with extracted wires, at the slow corner

set out_dir $::env(SRAM_DIR)
set part_dir $::env(PART_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir

set netlist $part_dir/6_final.v
set spef $part_dir/6_final.spef
set sdc constraints/firn_part/func.sdc
foreach file [list $netlist $spef $sdc] {
  if {![file readable $file]} {
    puts "sram_slack: FAIL missing $file"
    exit 1
  }
}

# slow corner
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
foreach vt {R L SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set name asap7sc7p5t_${group}_${vt}VT_SS_nldm_[dict get $dates $group].lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    read_liberty $platform/lib/NLDM/$name
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $netlist
link_design firn_part

# The SDC's port loads are set after the first read of the parasitics, so
# they are read again once it is in.
if {[catch {read_spef $spef} message]} {
  puts "sram_slack: FAIL SPEF not read: $message"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

source scripts/sram_paths.tcl
if {[catch {sram_setup_slack $out_dir/firn_part.sram.rpt} slack]} {
  puts "sram_slack: FAIL $slack"
  exit 1
}
set slack [format %.1f $slack]
puts "FIGURE sram_setup_slack_firn_part_ps $slack"
if {$slack < 35} {
  puts "sram_slack: FAIL $slack ps, under 35 ps"
  exit 1
}
puts "sram_slack: PASS"
