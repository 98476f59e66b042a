# Flat timing of firn_top with its partitions as routed netlists, one mode and corner

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_DIR)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)
file mkdir $out_dir
set prefix $out_dir/$mode.$corner

proc fail {message} {
  puts "flat_timing: FAIL $message"
  exit 1
}

# inputs
# The kit's extraction rules hold one process corner, so the flow's single
# SPEF of each level serves the slow and the fast corner alike.
set part_netlist $part_dir/6_final.v
set part_spef $part_dir/6_final.spef
set top_netlist $top_dir/6_final.v
set top_spef $top_dir/6_final.spef
set sdc constraints/firn_top/$mode.sdc
foreach file [list $part_netlist $part_spef $top_netlist $top_spef $sdc] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# kit at one corner, and the memories' typical view
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
foreach vt {R L SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $dates $group].lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    read_liberty $platform/lib/NLDM/$name
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels as netlists
read_verilog $part_netlist
read_verilog $top_netlist
link_design firn_top
set partitions [get_cells -filter "ref_name == firn_part" *]
if {[llength $partitions] != 8} {
  fail "expected 8 partition instances, linked [llength $partitions]"
}

# parasitics: the top, then the partition's once for each instance
proc read_parasitics {} {
  if {[catch {read_spef $::top_spef} message]} {
    fail "top SPEF not read: $message"
  }
  foreach inst $::partitions {
    set path [get_full_name $inst]
    if {[catch {read_spef -path $path $::part_spef} message]} {
      fail "partition SPEF not read for $path: $message"
    }
  }
}
read_parasitics

# constraints, with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The top's constraints have no memory of their own, so the partition's 10%
# derate on the memories' typical view is repeated here.
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# The SDC sets port loads after the first read, and a load set after the
# parasitics is timed wrongly until they are read again.
read_parasitics

# annotation
sta::with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation report"
}

# Adder outputs that nothing reads have no net in the layout and count as
# unannotated drivers. Only drivers of nets with a load fail.
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  set net [get_nets -quiet -of_objects $pin]
  if {![llength $net]} continue
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set ports [get_ports -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] || [llength $ports]} {
    lappend missing $name
  }
}
puts "flat_timing: $unannotated unannotated drivers, [llength $missing] of them with loads"
if {[llength $missing]} {
  fail "drivers of loaded nets without parasitics: [lrange $missing 0 9]"
}

# every register clocked
sta::with_output_to_variable unclocked {check_setup -verbose -no_clock}
if {[string trim $unclocked] ne ""} {
  puts $unclocked
  fail "registers without a clock"
}

# whole design
# Port budgets count from the mean arrival over every register here, the
# partitions' included, which the top's own timing leaves out.
set figures [dict create]
dict set figures mean_arrival_clk_core [mean_clock_arrival clk_core]
dict set figures setup_wns [worst_slack -max]
dict set figures setup_tns [total_negative_slack -max]
dict set figures hold_wns [worst_slack -min]
dict set figures hold_tns [total_negative_slack -min]

# boundary paths
set part_inputs [get_pins -of_objects $partitions -filter "direction == input && name !~ evt_*"]
set part_outputs [get_pins -of_objects $partitions -filter "direction == output"]
set event_ports [get_ports {evt*_valid evt*_id[*] evt*_len[*]}]
set report $prefix.boundary.rpt
set file [open $report w]
close $file
foreach {group option objects} [list \
    spine_to_part -through $part_inputs \
    part_to_spine -through $part_outputs \
    events_to_part -from $event_ports] {
  foreach {check delay} {setup max hold min} {
    set slack ""
    foreach path [find_timing_paths $option $objects -path_delay $delay -group_path_count 1 -sort_by_slack] {
      set slack [get_property $path slack]
    }
    if {$slack eq ""} {
      fail "no $check path for $group"
    }
    dict set figures ${group}_${check}_wns $slack
    set handle [open $report a]
    puts $handle "== $group $check"
    close $handle
    report_checks $option $objects -path_delay $delay -group_path_count 3 -digits 1 -fields {fanout cap slew} >> $report
  }
}

# memory paths, functional mode at the slow corner
if {$mode eq "func" && $corner eq "SS"} {
  source scripts/sram_paths.tcl
  dict set figures sram_setup_wns [sram_setup_slack $prefix.sram.rpt]
}

report_checks -path_delay max -group_path_count 10 -digits 1 -fields {fanout cap slew} > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $prefix.hold.rpt

# figures in ps; negative slack fails, and memory paths need 35 ps
set negative {}
set file [open $prefix.figures w]
dict for {name value} $figures {
  set ps [format %.1f $value]
  puts $file "FIGURE flat_${mode}_${corner}_${name}_ps $ps"
  puts "FIGURE flat_${mode}_${corner}_${name}_ps $ps"
  if {$ps < 0 || ($name eq "sram_setup_wns" && $ps < 35)} {
    lappend negative $name
  }
}
close $file
if {[llength $negative]} {
  fail "$mode $corner short of slack: [join $negative {, }]"
}
puts "flat_timing: PASS $mode $corner"
