# Pin order of a level's final database, for the hand-off
# One row for each signal pin shape, in the block's own frame. Order counts
# from 1 along each edge, left to right on the bottom and top edges and
# bottom to top on the left and right. Supply pins are left to the abstract,
# since the database also has a stub wherever a rail meets the die edge.

source $::env(LEVEL_SETUP)
read_db $level_dir/6_final.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

proc pin_edge {box die} {
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMax] >= [$die yMax]} { return top }
  if {[$box xMin] <= [$die xMin]} { return left }
  return inside
}

set shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [pin_edge $box $die]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      set along [expr {$edge in {left right} ? $y : $x}]
      lappend shapes [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
        [[$box getTechLayer] getName] $x $y]
    }
  }
}

file mkdir $level_dir/views
set file [open $level_dir/views/$design.pins w]
puts $file [format "# %s signal pins, die %.3f x %.3f um, from 6_final.odb" $design \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $file [format "%-7s %5s  %-22s %-9s %-5s %9s %9s" edge order pin direction layer x_um y_um]
foreach edge {bottom right top left inside} {
  set order 0
  foreach shape [lsort -real -index 1 [lsearch -all -inline -index 0 $shapes $edge]] {
    lassign $shape edge along name direction layer x y
    puts $file [format "%-7s %5d  %-22s %-9s %-5s %9.3f %9.3f" $edge [incr order] $name $direction $layer $x $y]
  }
}
close $file
