# Routing again after a change on a routed database, for both levels

# pins of a net, each with the cell and place of its instance
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $pins]
}

proc connection_snapshot {} {
  set snapshot {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    dict set snapshot [$net getName] [net_pins $net]
  }
  return $snapshot
}

# Nets whose pins were added, removed, moved or resized since the snapshot
# lose their wires. An old wire would still reach the old pin places, and
# the router takes these nets anew from their guides.
proc unroute_changed_nets {before} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  puts "reroute: wires of $count changed nets removed"
  return $count
}

# One round of changes on a routed database: the edit script runs in the
# caller's frame between the snapshot and an incremental global route, then
# the round legalizes and routes again what changed. The congestion and
# router reports go to reports/STAGE.*.
proc edit_and_reroute {stage top_layer edit} {
  global level_dir
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set before [connection_snapshot]
  global_route -start_incremental
  uplevel 1 $edit
  detailed_placement
  global_connect
  check_placement

  unroute_changed_nets $before
  global_route -end_incremental -congestion_report_file $level_dir/reports/$stage.congestion.rpt
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc $level_dir/reports/$stage.drc.rpt -verbose 1
}

# one closure round: repair on extracted wires with the given repair_timing
# options
proc repair_and_reroute {stage top_layer args} {
  edit_and_reroute $stage $top_layer [list repair_timing {*}$args]
}
