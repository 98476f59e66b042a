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

# Metal-only changes on the spare cells
# A new gate takes the nearest free spare of its kind, measured from the mean
# place of the pins that it joins. A spare is free while its inputs (a flop's
# D) sit on its group's tie net. The change adds, moves and resizes nothing.

set eco_spares_used {}

proc spare_kind {inst} {
  regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {}
}

proc is_spare_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_tie_net {net} {
  expr {$net ne "NULL" && [string match spare_*_tie [$net getName]]}
}

proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} continue
    if {[is_spare_flop $inst] && [[$iterm getMTerm] getName] ne "D"} continue
    if {![is_tie_net [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# The port and the clock gates that a clock net is reached from, through
# buffers and inverters. Two flops share a clock when these agree.
proc clock_source {net} {
  set gates {}
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [concat [[lindex [$net getBTerms] 0] getName] $gates]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [concat undriven $gates]
    }
    set inst [$driver getInst]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin ne "NULL"} {
      lappend gates [[$inst getMaster] getName]
      set net [$clock_pin getNet]
    } else {
      set inputs [lmap iterm [$inst getITerms] {
        expr {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal] ? $iterm : [continue]}
      }]
      if {[llength $inputs] != 1} {
        return [concat [[$inst getMaster] getName] $gates]
      }
      set net [[lindex $inputs 0] getNet]
    }
  }
  error "eco: clock path deeper than 64 cells"
}

proc eco_place {inst} {
  inst_centre $inst
}

# The pins that a new gate joins: the driver of each input net and each
# given load. New nets count once a spare drives or reads them.
proc joined_places {connections loads} {
  set places {}
  foreach {pin net} $connections {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || [lsearch -exact [lmap used $::eco_spares_used {lindex $used 0}] $inst] >= 0} {
        lappend places [eco_place $inst]
      }
    }
  }
  foreach inst $loads {
    lappend places [eco_place $inst]
  }
  if {[llength $places] == 0} {
    error "eco: a new gate joins no placed pin"
  }
  set x 0.0
  set y 0.0
  foreach place $places {
    set x [expr {$x + [lindex $place 0]}]
    set y [expr {$y + [lindex $place 1]}]
  }
  list [expr {$x / [llength $places]}] [expr {$y / [llength $places]}]
}

# Spare pins are dont_touch, as is the tie net, so both are released while
# the pin moves and held again after.
proc spare_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    set old_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_touch
  }
  $iterm connect $net
}

# One gate of the change on the nearest free spare of its kind within the
# reach. A flop must also be on the clock of a given register. Inputs that
# the gate leaves unused stay on the tie net.
proc eco_spare {kind function connections {loads {}} {clock_of ""}} {
  set target [joined_places $connections $loads]
  set wanted ""
  if {$clock_of ne ""} {
    set wanted [clock_source [eco_pin_net [eco_register $clock_of] CLK]]
  }
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [spare_kind $inst] ne $kind || ![spare_is_free $inst]} continue
    if {$wanted ne "" && [clock_source [[$inst findITerm CLK] getNet]] ne $wanted} continue
    set distance [manhattan $target [inst_centre $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > $::eco_reach} {
    error "eco: no free $kind within $::eco_reach um of [format {%.1f %.1f} {*}$target] for $function"
  }
  foreach {pin net} $connections {
    spare_connect $best $pin $net
  }
  if {![is_spare_flop $best]} {
    $best setDoNotTouch 1
  }
  odb::dbStringProperty_create $best spare_use $function
  lappend ::eco_spares_used [list $best $kind $function $target $best_distance]
  puts "eco: $function on [$best getName] at [format {%.1f %.1f} {*}[inst_centre $best]],\
    [format %.1f $best_distance] um from its pins"
  return $best
}

proc eco_reconnect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  $iterm disconnect
  $iterm connect $net
}

# Structure checks of the start netlist: an edit that finds another gate
# than it expects stops the stage.
proc eco_driver {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "eco: net [$net getName] has no driver"
  }
  $driver getInst
}

proc eco_expect {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, not $pattern"
  }
  return $inst
}

# Used spares keep their place, size and dont_touch; free ones keep their
# ties and open outputs.
proc used_spare_faults {inst} {
  set faults {}
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus], not FIXED"
  }
  set placed [lmap key {spare_x spare_y} { [odb::dbIntProperty_find $inst $key] getValue }]
  if {$placed ne [$inst getLocation]} {
    lappend faults "$name stands at [$inst getLocation], placed at $placed"
  }
  if {![regexp "^spare_\\d+_[spare_kind $inst]_\\d+$" $name] || ![string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
    lappend faults "$name became [[$inst getMaster] getName]"
  }
  return $faults
}

# reports/spares.txt of the change: each kind used and free, and each used
# spare with its function and distance; the stage fails on a fault
proc report_eco_spares {} {
  set used {}
  set free {}
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_spare $inst] || [spare_kind $inst] eq "TIELOx1"} continue
    if {[spare_is_free $inst]} {
      dict incr free [spare_kind $inst]
      lappend faults {*}[spare_faults $inst]
    } else {
      dict incr used [spare_kind $inst]
      lappend faults {*}[used_spare_faults $inst]
    }
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] faults in the spare cells"
  }
  set file [open $::level_dir/reports/spares.txt w]
  puts $file "stage 6_final"
  puts $file "spares_used [tcl::mathop::+ 0 {*}[dict values $used]]"
  puts $file "spares_free [tcl::mathop::+ 0 {*}[dict values $free]]"
  puts $file ""
  puts $file "# kind used free"
  foreach kind [lsort [concat [dict keys $used] [dict keys $free]]] {
    if {[info exists seen($kind)]} continue
    set seen($kind) 1
    puts $file "kind $kind [expr {[dict exists $used $kind] ? [dict get $used $kind] : 0}]\
      [expr {[dict exists $free $kind] ? [dict get $free $kind] : 0}]"
  }
  puts $file ""
  puts $file "# used spare, kind, place x y (um), distance from its pins (um), function"
  foreach entry $::eco_spares_used {
    lassign $entry inst kind function target distance
    puts $file "used [$inst getName] $kind [format {%.2f %.2f} {*}[inst_centre $inst]] [format %.1f $distance] $function"
  }
  close $file
}

# reports/eco_paths.txt: the worst setup and hold path through each used
# spare's output at each corner, and the routed length of every net that a
# used spare joins
proc report_eco_paths {} {
  set file [open $::level_dir/reports/eco_paths.txt w]
  set dbu [dbu_per_micron]
  puts $file "# net, routed length (um), pins"
  set nets {}
  foreach entry $::eco_spares_used {
    foreach iterm [[lindex $entry 0] getITerms] {
      set net [$iterm getNet]
      if {[[$iterm getMTerm] getName] in {SE SI}} continue
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $nets $net] >= 0} continue
      lappend nets $net
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    puts $file "net [$net getName] [format %.1f $length] [llength [$net getITerms]]"
  }
  foreach entry $::eco_spares_used {
    lassign $entry inst kind function
    set output [expr {[is_spare_flop $inst] ? "QN" : "Y"}]
    set pin [get_pins [$inst getName]/$output]
    foreach corner $::flow_corners {
      foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
        set slack [expr {[llength $paths] ? [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]] : "none"}]
        puts $file "path [$inst getName] $function $corner $check $slack"
      }
    }
  }
  close $file
  foreach entry $::eco_spares_used {
    set inst [lindex $entry 0]
    set output [expr {[is_spare_flop $inst] ? "QN" : "Y"}]
    foreach corner $::flow_corners {
      report_checks -through [get_pins [$inst getName]/$output] -path_delay max -corner $corner \
        -fields {cap slew} -digits 1 >> $::level_dir/reports/eco_paths.rpt
    }
  }
}
