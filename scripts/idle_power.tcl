# Standard-cell power of both routed levels, idle against full load, from
# the netlist's simulated activity in each window (set_power_activity files)

set out_dir $::env(POWER_DIR)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)
set idle_activity $::env(IDLE_ACTIVITY)
set load_activity $::env(LOAD_ACTIVITY)

proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

set inputs [list $part_dir/6_final.v $part_dir/6_final.spef $top_dir/6_final.v $top_dir/6_final.spef \
  constraints/firn_top/func.sdc $idle_activity $load_activity]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# typical corner, as for sign-off's power
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
foreach vt {R L SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set name asap7sc7p5t_${group}_${vt}VT_TT_nldm_[dict get $dates $group].lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    read_liberty $platform/lib/NLDM/$name
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_verilog $part_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design firn_top
set partitions [get_cells -filter "ref_name == firn_part" *]

proc read_parasitics {} {
  if {[catch {read_spef $::top_dir/6_final.spef} message]} {
    fail "top SPEF not read: $message"
  }
  foreach inst $::partitions {
    if {[catch {read_spef -path [get_full_name $inst] $::part_dir/6_final.spef} message]} {
      fail "partition SPEF not read: $message"
    }
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc constraints/firn_top/func.sdc
set_propagated_clock [all_clocks]
read_parasitics

# Total and macro rows of the power report, in watts
proc standard_cell_power {window} {
  sta::with_output_to_variable text {report_power -digits 6}
  set file [open $::out_dir/$window.power.rpt w]
  puts $file $text
  close $file
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    fail "no total in the $window power report"
  }
  if {![regexp -line {^Macro\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> macro]} {
    fail "no macro row in the $window power report"
  }
  return [expr {$total - $macro}]
}

# Both files set every driver pin that the netlists dump, so the second
# replaces the first.
foreach {window activity} [list load $load_activity idle $idle_activity] {
  source $activity
  dict set power $window [standard_cell_power $window]
  puts "FIGURE ${window}_standard_cell_power_mw [format %.3f [expr {1e3 * [dict get $power $window]}]]"
}

set ratio [expr {100.0 * [dict get $power idle] / [dict get $power load]}]
puts "FIGURE idle_power_pct [format %.1f $ratio]"
if {$ratio > 15.0} {
  fail "idle power [format %.1f $ratio]% of full load, over 15%"
}
puts "idle_power: PASS"
