# Functional change on a routed database, for both levels
# Edits find registers, ports and gates by query, add cells beside the logic
# they serve and reconnect pins. The round then legalizes only the new cells,
# routes the touched nets again and fills the rest.

set eco_cells {}
set eco_nets {}

# Register instance by its RTL name. Synthesis appends the flop kind after
# a $, and the database keeps bus brackets escaped.
proc eco_register {name} {
  set prefix [string map {[ \\[ ] \\]} $name]\$
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# The scan flops have QN only, so a register's inverted output is the net
# that the edits read.
proc eco_register_qn {name} {
  set net [[[eco_register $name] findITerm QN] getNet]
  if {$net eq "NULL"} {
    error "eco: register $name drives no net"
  }
  return $net
}

# a register's true output: the inverter that its QN already drives
proc eco_register_value {name} {
  foreach iterm [[eco_register_qn $name] getITerms] {
    set inst [$iterm getInst]
    if {[string match {INV*} [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [eco_pin_net $inst Y]
    }
  }
  error "eco: register $name has no inverter on its QN"
}

proc eco_pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc eco_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "eco: net $name exists already"
  }
  lappend ::eco_nets $net
  return $net
}

# A new cell starts at the middle of the instances that it serves, so that
# the wires from busy registers stay short; legalization moves it to the
# nearest free sites.
proc eco_cell {master_name name connections near} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  set x 0
  set y 0
  foreach served $near {
    lassign [$served getLocation] served_x served_y
    incr x $served_x
    incr y $served_y
  }
  set count [llength $near]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setOrient R0
  $inst setPlacementStatus PLACED
  lappend ::eco_cells $inst
  return $inst
}

proc eco_reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

proc is_fill {inst} {
  string match {FILLER*} [[$inst getMaster] getName]
}

proc is_decap {inst} {
  string match {DECAP*} [[$inst getMaster] getName]
}

# Fill and decap cells within reach of each new cell make way for it;
# nothing else moves.
proc eco_make_room {reach_um rows} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set reach [expr {round($reach_um * $units)}]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set removed 0
  foreach cell $::eco_cells {
    lassign [$cell getLocation] x y
    set x_low [expr {$x - $reach}]
    set x_high [expr {$x + $reach}]
    set y_low [expr {$y - $rows * $row_height}]
    set y_high [expr {$y + ($rows + 1) * $row_height}]
    foreach inst [$block getInsts] {
      if {!([is_fill $inst] || [is_decap $inst])} continue
      set box [$inst getBBox]
      if {[$box xMax] <= $x_low || [$box xMin] >= $x_high} continue
      if {[$box yMax] <= $y_low || [$box yMin] >= $y_high} continue
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  puts "eco: $removed fill and decap cells removed beside [llength $::eco_cells] new cells"
  return $removed
}

# Every placed cell but the new ones is locked while the placer legalizes,
# and placed again after it.
proc eco_legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $::eco_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach cell $::eco_cells {
    puts "eco: [$cell getName] [[$cell getMaster] getName] at [$cell getLocation]"
  }
}
