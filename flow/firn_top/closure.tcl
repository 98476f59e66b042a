# firn_top timing closure on the routed database: setup and hold repaired
# against extracted wires in the functional mode, after the shift mode's
# hold repair, then the changed nets routed again

source flow/firn_top/setup.tcl
source flow/lib/reroute.tcl
open_stage 5_1_closure_shift 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# test pins of the root clock gates
# The scan enable's buffer tree is built at placement, and the clock tree
# script then moves the partitions' clock gates to the spine centre, so a
# gate's test pin can end up some 200 um from its branch of that tree. Such
# a pin reached 322 ps of slew against the 320 ps that sign-off allows
# every pin, though case analysis hides it from repair. A buffer halfway
# along splits the wire.
set test_reach_um 100
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
edit_and_reroute 5_1_closure_test M7 {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set iterm [$inst findITerm SE]
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} continue
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $test_reach_um * $dbu} continue
    set middle [list [expr {($x + $driver_x) / 2.0 / $dbu}] [expr {($y + $driver_y) / 2.0 / $dbu}]]
    # The root gates are hand-built and dont_touch, which also stops a
    # buffer in front of their pins.
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins [$inst getName]/SE] -location $middle \
      -buffer_name test_gate_buffer
    $inst setDoNotTouch $held
    puts "closure: [$inst getName]/SE buffered at $middle um"
  }

  # The static test nets' trees are built at placement on estimated wires,
  # and case analysis holds them in every later repair. On the extracted
  # wires one branch of the scan enable reached 371 ps at SS against the
  # 320 ps allowed (84 flops behind one buffer), so their slew is repaired
  # here with the case analysis lifted, and the constraints read again.
  unset_case_analysis [get_ports {test_mode test_scan_en test_mbist}]
  repair_design
  read_constraints $flow_sdc 1
}

# repair
# Hold between the spine and the partitions' gated leaves is balanced by
# the tree to a few ps, so the extracted wires decide it.
set setup_margin 5
set hold_margin 10
edit_and_reroute 5_1_closure M7 {
  # Repair resizes the logic between registers but never a register, so a
  # path still short of the margin here starts from the SLVT flop of the
  # same footprint and pins, which moves no wire. The lanes' in_ready flops,
  # which drive the partitions' drain_ready pins, end up among these starts.
  set block [ord::get_db_block]
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200] {
    set cell [get_cells -quiet -of_objects [get_property $path_end startpoint]]
    if {$cell eq ""} continue
    set inst [$block findInst [get_full_name $cell]]
    if {![regexp {^((?:SDFH|DFFHQN)x[0-9]_ASAP7_75t_)(R|L)$} [[$inst getMaster] getName] -> stem vt]} continue
    $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
    puts "closure: [$inst getName] takes ${stem}SL"
  }

  repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
}
check_antennas

save_stage 5_1_closure
extract_parasitics -for_timing -ext_model_file $rules
report_stage 5_1_closure $level_dir/reports/5_1_closure.drc.rpt
