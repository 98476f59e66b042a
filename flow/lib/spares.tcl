# Spare cells for metal-only changes, for both levels

# One group holds the gates that a counter, compare or state-machine fix
# needs, a scan flop, and the tie cell that holds every input low. The kit
# has no two-input mux, so an AO22 with one of the inverters stands in.
set spare_mix {
  INVx2_ASAP7_75t_R 2
  BUFx2_ASAP7_75t_R 1
  NAND2x1_ASAP7_75t_R 1
  NAND3x1_ASAP7_75t_R 1
  NOR2x1_ASAP7_75t_R 1
  AND2x2_ASAP7_75t_R 1
  OR2x2_ASAP7_75t_R 1
  OR4x1_ASAP7_75t_R 1
  AO21x1_ASAP7_75t_R 1
  AOI21x1_ASAP7_75t_R 1
  OAI21x1_ASAP7_75t_R 1
  AO22x1_ASAP7_75t_R 1
  XOR2x1_ASAP7_75t_R 1
  SDFHx1_ASAP7_75t_R 1
}
set spare_tie TIELOx1_ASAP7_75t_R

proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc dbu_per_micron {} {
  [ord::get_db_block] getDbUnitsPerMicron
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [dbu_per_micron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Points of a staggered grid over a box: rows one pitch apart, points two
# pitches apart along a row, every other row shifted by one pitch. No place
# in the box is more than one pitch (Manhattan) from a point, with half the
# points of a square grid of the same reach.
proc spare_lattice {x0 y0 x1 y1 pitch} {
  set columns [expr {max(1, int(ceil(($x1 - $x0) / $pitch - 1e-6)))}]
  set rows [expr {max(1, int(ceil(($y1 - $y0) / $pitch - 1e-6)))}]
  set step_x [expr {($x1 - $x0) / $columns}]
  set step_y [expr {($y1 - $y0) / $rows}]
  set points {}
  for {set row 0} {$row <= $rows} {incr row} {
    for {set column [expr {$row % 2}]} {$column <= $columns} {incr column 2} {
      lappend points [list [expr {$x0 + $column * $step_x}] [expr {$y0 + $row * $step_y}]]
    }
  }
  return $points
}

# Registers whose names match any of the patterns, spares aside
proc registers_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_register $inst] || [is_spare $inst]} continue
    if {[matches_any [$inst getName] $patterns]} {
      lappend found $inst
    }
  }
  return $found
}

# The box that holds the middle 90% of the registers in each direction, so
# that a few registers placed far out do not stretch it.
proc register_box {registers} {
  set xs {}
  set ys {}
  foreach inst $registers {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set last [expr {[llength $xs] - 1}]
  set low [expr {int(0.05 * $last)}]
  set high [expr {int(ceil(0.95 * $last))}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# Group places: a grid of twice the density (the pitch over root 2) over
# the registers of each dense area, then a grid at the pitch over the core,
# then points for any register that the grids leave out of reach.
# Each grid point moves onto the nearest register of its area, so groups
# stand among the logic and not over memories or in empty corners. A point
# is dropped if that register is more than a pitch away, or if a point kept
# earlier lies within half the level's pitch.
proc spare_points {pitch dense} {
  set dbu [dbu_per_micron]
  set core [[ord::get_db_block] getCoreArea]
  set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
    [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
  set areas {}
  foreach patterns $dense {
    set registers [registers_matching $patterns]
    if {[llength $registers] == 0} {
      error "spares: no registers match $patterns"
    }
    lappend areas $registers [register_box $registers] [expr {$pitch / sqrt(2.0)}]
  }
  lappend areas [registers_matching *] $core_box $pitch

  set points {}
  set dense_count 0
  foreach {registers box area_pitch} $areas {
    set centres [lmap inst $registers { inst_centre $inst }]
    foreach point [spare_lattice {*}$box $area_pitch] {
      lassign [nearest_of $point $centres] moved distance
      if {$distance <= $area_pitch && [nearest_distance $moved $points] > $pitch / 2.0} {
        lappend points $moved
      }
    }
    if {$area_pitch < $pitch} {
      set dense_count [llength $points]
    }
  }

  # Moving and dropping points can leave a register more than a pitch from
  # every point, so the farthest such register gets a point of its own until
  # none is left.
  set grid_count [llength $points]
  set centres [lmap inst [registers_matching *] { inst_centre $inst }]
  while 1 {
    set farthest 0.0
    foreach centre $centres {
      set distance [nearest_distance $centre $points]
      if {$distance > $farthest} {
        set farthest $distance
        set far_centre $centre
      }
    }
    if {$farthest <= $pitch} break
    lappend points $far_centre
  }
  puts "spares: [llength $points] group places, $dense_count of them in the dense areas,\
    [expr {[llength $points] - $grid_count}] for registers out of reach"
  return $points
}

# the nearest of some points, and its distance
proc nearest_of {point points} {
  set best ""
  set best_distance 1e9
  foreach other $points {
    set distance [manhattan $point $other]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  list $best $best_distance
}

proc nearest_distance {point points} {
  lindex [nearest_of $point $points] 1
}


# Free rows: the row segments at each height, and the stretches that fixed
# cells (taps, end caps, spares placed so far) take in them.
proc row_segments {} {
  set segments {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  return $segments
}

proc fixed_stretches {} {
  set taken {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $taken
}

# The orientation of the row that holds a stretch, or an empty string if no
# row segment holds it or a fixed cell is in the way
proc free_stretch {segments taken y x0 x1} {
  if {![dict exists $segments $y]} {
    return ""
  }
  set orient ""
  foreach segment [dict get $segments $y] {
    lassign $segment start end row_orient
    if {$start <= $x0 && $x1 <= $end} {
      set orient $row_orient
    }
  }
  if {$orient eq "" || ![dict exists $taken $y]} {
    return $orient
  }
  foreach stretch [dict get $taken $y] {
    lassign $stretch start end
    if {$start < $x1 && $x0 < $end} {
      return ""
    }
  }
  return $orient
}

# A group is laid out in two rows, each about half its width. The first
# row holds the flop.
proc group_rows {masters} {
  set masters [lsort -command {apply {{a b} { expr {[$b getWidth] - [$a getWidth]}}}} $masters]
  set total 0
  foreach master $masters {
    incr total [$master getWidth]
  }
  set rows {{} {}}
  set widths {0 0}
  foreach master $masters {
    set row [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
    lset rows $row [concat [lindex $rows $row] $master]
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  return [list $rows $widths]
}

# The lower left corner nearest the point where both rows of the group fit
# on free sites, searched over a window that widens until one is found
proc group_site {point widths segments taken} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  set origin_x [lindex [$row getOrigin] 0]
  set width [tcl::mathfunc::max {*}$widths]
  set target_x [expr {round([lindex $point 0] * $dbu) - $width / 2}]
  set target_y [expr {round([lindex $point 1] * $dbu) - $row_height}]
  set heights [lsort -integer [dict keys $segments]]
  foreach window {10 20 40 80} {
    set reach [expr {$window * $dbu}]
    set step [expr {4 * $site_width}]
    set candidates {}
    foreach y $heights {
      if {abs($y - $target_y) > $reach} continue
      set first [expr {$origin_x + $site_width * round(double($target_x - $reach - $origin_x) / $site_width)}]
      for {set x $first} {$x <= $target_x + $reach} {incr x $step} {
        lappend candidates [list [expr {abs($x - $target_x) + abs($y - $target_y)}] $x $y]
      }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate distance x y
      set orients {}
      foreach level {0 1} row_width $widths {
        set row_y [expr {$y + $level * $row_height}]
        lappend orients [free_stretch $segments $taken $row_y $x [expr {$x + $row_width}]]
      }
      if {[lsearch -exact $orients ""] < 0} {
        return [list $x $y $orients]
      }
    }
  }
  error "spares: no free sites near ([join $point {, }]) um"
}

# The clock net of the nearest functional scan flop that a clock port drives
# directly. Behind a clock gate a spare flop would take data only while the
# gate is open, and with its D tied the equivalence check could not settle
# its state, so flops on gated branches are passed over.
proc nearest_clock_net {point} {
  set best ""
  set best_distance 1e9
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [is_spare $inst]} continue
    if {[llength [[[$inst findITerm CLK] getNet] getBTerms]] == 0} continue
    set distance [manhattan $point [inst_centre $inst]]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "spares: no scan flop to take a clock from"
  }
  [$best findITerm CLK] getNet
}

# One group at the free sites nearest a point. Every gate input and the
# flop's D go to the group's tie cell, gate outputs stay open, and the flop
# takes the scan enable and the clock of its nearest neighbour; the chains
# are stitched later. Every cell is placed FIXED (FIRM in the database), and
# the gates, the tie cell and its net are dont_touch. The flop is left free, because a
# dont_touch flop stops the clock tree builder.
proc place_spare_group {index point enable_net segments_name taken_name} {
  upvar $segments_name segments
  upvar $taken_name taken
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%02d $index]

  set masters [list [$db findMaster $::spare_tie]]
  foreach {name count} $::spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
      error "spares: no cell $name in the kit"
    }
    lappend masters {*}[lrepeat $count $master]
  }
  lassign [group_rows $masters] rows widths
  lassign [group_site $point $widths $segments $taken] x y orients
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set clock_net [nearest_clock_net $point]

  set tie_net [odb::dbNet_create $block ${prefix}_tie]
  set counts {}
  foreach level {0 1} row $rows orient $orients {
    set row_y [expr {$y + $level * $row_height}]
    set cell_x $x
    foreach master $row {
      set kind [string map {_ASAP7_75t_R {}} [$master getName]]
      set number [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict set counts $kind [expr {$number + 1}]
      set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$number]
      $inst setOrient $orient
      $inst setLocation $cell_x $row_y
      $inst setPlacementStatus FIRM
      odb::dbIntProperty_create $inst spare_x $cell_x
      odb::dbIntProperty_create $inst spare_y $row_y
      dict lappend taken $row_y [list $cell_x [expr {$cell_x + [$master getWidth]}]]
      incr cell_x [$master getWidth]

      if {[$master getName] eq $::spare_tie} {
        [$inst findITerm L] connect $tie_net
      } elseif {[string match SDFH* [$master getName]]} {
        [$inst findITerm D] connect $tie_net
        [$inst findITerm SE] connect $enable_net
        [$inst findITerm CLK] connect $clock_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "SIGNAL" && [$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      if {![string match SDFH* [$master getName]]} {
        $inst setDoNotTouch 1
      }
    }
  }
  $tie_net setDoNotTouch 1
}

# Spare groups over the level's standard-cell area, after a first global
# placement and before the scan chains are stitched
proc insert_spares {pitch dense enable_port} {
  set enable_net [port_net $enable_port]
  set segments [row_segments]
  set taken [fixed_stretches]
  set index 0
  foreach point [spare_points $pitch $dense] {
    place_spare_group $index $point $enable_net segments taken
    incr index
  }
  global_connect
  puts "spares: $index groups placed"
}

# groups of spare cells by their index, with the cells of each
proc spare_groups {} {
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> index]} {
      dict lappend groups $index $inst
    }
  }
  return [lsort -stride 2 -index 0 $groups]
}

proc group_centre {cells} {
  set x0 1e18
  set y0 1e18
  set x1 -1e18
  set y1 -1e18
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set dbu [dbu_per_micron]
  list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]
}

# Faults of one spare cell: moved off its fixed place, resized, joined to a
# net it must not have, or left without its dont_touch
proc spare_faults {inst} {
  set faults {}
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    lappend faults "$name is [$inst getPlacementStatus], not FIXED"
  }
  set placed {}
  foreach key {spare_x spare_y} {
    set property [odb::dbIntProperty_find $inst $key]
    lappend placed [expr {$property eq "NULL" ? "none" : [$property getValue]}]
  }
  if {$placed ne [$inst getLocation]} {
    lappend faults "$name stands at [$inst getLocation], placed at $placed"
  }
  if {[string match SDFH* $master]} {
    if {$master ne "SDFHx1_ASAP7_75t_R"} {
      lappend faults "$name became $master"
    }
    set tie [[$inst findITerm D] getNet]
    if {$tie eq "NULL" || ![string match spare_*_tie [$tie getName]]} {
      lappend faults "$name has D off its tie"
    }
    foreach pin {SE SI CLK QN} {
      if {[[$inst findITerm $pin] getNet] eq "NULL"} {
        lappend faults "$name has $pin open"
      }
    }
    return $faults
  }
  if {![$inst isDoNotTouch]} {
    lappend faults "$name is not dont_touch"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $master ne $::spare_tie && $net ne "NULL"} {
      lappend faults "$name/$pin drives [$net getName]"
    } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tie [$net getName]])} {
      lappend faults "$name/$pin is not tied"
    }
  }
  if {$master eq $::spare_tie} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch]} {
      lappend faults "$name drives no dont_touch tie net"
    } else {
      foreach load [$net getITerms] {
        if {![is_spare [$load getInst]]} {
          lappend faults "$name ties [[$load getInst] getName], which is no spare"
        }
      }
    }
  }
  return $faults
}

# The spare report of a stage: cells by kind, each group's place, and how
# far registers are from their nearest group, all read from the database.
# The stage fails if there are no spares or any spare has been touched.
proc report_spares {stage pitch dense} {
  set groups [spare_groups]
  if {[dict size $groups] == 0} {
    error "spares: no spare cells in the database"
  }
  set kinds {}
  set faults {}
  set places {}
  set area 0.0
  set dbu [dbu_per_micron]
  dict for {index cells} $groups {
    foreach inst $cells {
      set master [$inst getMaster]
      dict incr kinds [string map {_ASAP7_75t_R {}} [$master getName]]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      lappend faults {*}[spare_faults $inst]
    }
    dict set places $index [group_centre $cells]
  }
  if {[llength $faults]} {
    foreach fault $faults {
      puts "spares: $fault"
    }
    error "spares: [llength $faults] faults in the spare cells at $stage"
  }

  # the farthest register from its nearest group, over all registers and
  # over each dense area
  set reach {}
  set all [registers_matching *]
  foreach {label registers} [concat [list all $all] [concat {*}[lmap patterns $dense { list $patterns [registers_matching $patterns] }]]] {
    set farthest 0.0
    set far_name ""
    foreach inst $registers {
      set distance [nearest_distance [inst_centre $inst] [dict values $places]]
      if {$distance > $farthest} {
        set farthest $distance
        set far_name [$inst getName]
      }
    }
    lappend reach [list $label [llength $registers] $farthest $far_name]
  }

  set standard_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spare $inst] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set standard_area [expr {$standard_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set file [open $::level_dir/reports/spares.txt w]
  puts $file "stage $stage"
  puts $file "groups [dict size $groups]"
  puts $file "cells [llength [concat {*}[dict values $groups]]]"
  puts $file "area_um2 [format %.2f $area]"
  puts $file "standard_cell_area_um2 [format %.1f $standard_area]"
  puts $file "area_share_pct [format %.2f [expr {100.0 * $area / $standard_area}]]"
  puts $file "utilization [format %.3f [core_utilization 1]]"
  puts $file "utilization_functional [format %.3f [core_utilization 0]]"
  puts $file "grid_pitch_um [format %.1f $pitch]"
  puts $file ""
  puts $file "# kind count"
  foreach kind [lsort [dict keys $kinds]] {
    puts $file "kind $kind [dict get $kinds $kind]"
  }
  puts $file ""
  puts $file "# registers: area, count, farthest Manhattan distance to the nearest group (um), that register"
  foreach entry $reach {
    lassign $entry label count farthest far_name
    puts $file "reach [join $label ,] $count [format %.1f $farthest] $far_name"
  }
  puts $file ""
  puts $file "# group, centre x y (um), flop clock net"
  dict for {index place} $places {
    set flop [lsearch -inline -glob [lmap inst [dict get $groups $index] { $inst getName }] *SDFH*]
    set clock [[[[ord::get_db_block] findInst $flop] findITerm CLK] getNet]
    puts $file "group $index [format {%.2f %.2f} {*}$place] [$clock getName]"
  }
  close $file
  puts "spares: [dict size $groups] groups, [format %.1f $area] um2 at $stage, farthest register [format %.1f [lindex $reach 0 2]] um"
}
