# Pin edges of the memories

# A blockage on one layer along the pin edge of each macro, halfway in and
# halfway out, broken where supply straps cross it. Only straps that run
# beside the macro count: a strap cut short at another macro's keep-out
# would otherwise lift the blockage along the whole edge.
proc keep_pin_edges_clear {instances layer_name reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set reach [expr {round($reach * $dbu)}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  set spacing [$layer getSpacing]
  foreach name $instances {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    set pieces [list [list [expr {$edge - $reach}] [expr {$edge + $reach}]]]
    foreach strap $straps {
      lassign $strap strap_x0 strap_x1 strap_y0 strap_y1
      if {$strap_y1 <= [$box yMin] || $strap_y0 >= [$box yMax]} {
        continue
      }
      set kept {}
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$strap_x1 + $spacing <= $x0 || $strap_x0 - $spacing >= $x1} {
          lappend kept $piece
          continue
        }
        if {$strap_x0 - $spacing > $x0} {
          lappend kept [list $x0 [expr {$strap_x0 - $spacing}]]
        }
        if {$strap_x1 + $spacing < $x1} {
          lappend kept [list [expr {$strap_x1 + $spacing}] $x1]
        }
      }
      set pieces $kept
    }
    foreach piece $pieces {
      lassign $piece x0 x1
      odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]
    }
  }
}
