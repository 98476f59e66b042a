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
