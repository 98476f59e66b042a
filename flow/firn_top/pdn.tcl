# firn_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 join the M7 straps through via stacks. Bumps stand on a
# 50 um grid, VDD at (25 + 50i, 25 + 50j) and VSS at (50 + 50i, 50 + 50j).
# M9 is thin, and one M8 and M9 strap of each net under each bump row and
# column read 14% of drop from the bumps. The mesh therefore runs a strap
# of each net every 50/9 um, which puts three of them under every bump and
# keeps a straight line of each net through every bump. M8 and M9 straps
# stay at 1.6 um, below the width at which a via needs two cuts.
set strap_width 0.544
set strap_pitch 10.8
set bump_pitch 50.0
set mesh_width 1.6
set mesh_pitch [expr {$bump_pitch / 9}]

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 2.0
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -pitch $mesh_pitch -starts_with POWER \
    -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -offset [expr {fmod($bump_pitch / 2, $mesh_pitch)}]
}
add_pdn_connect -grid top -layers {M1 M2}
# The default V6 cuts of these stacks stand 34 nm apart, and the V6
# spacing rule asks for 45.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default via array between M8 and M9 breaks the cut spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
# Each partition draws about 87 mW through its M6 supply pins. No top signal
# crosses a partition, so M7 over it carries close straps that meet every
# pin many times over.
set partition_strap_pitch 1.44
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE
add_pdn_stripe -grid partitions -layer M7 -width $strap_width -pitch $partition_strap_pitch \
  -spacing [expr {$partition_strap_pitch / 2 - $strap_width}] -offset 0.5
# The default V6 array between M6 and M7 breaks the cut spacing rule.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

# Bumps: each one stands where a strap of its net on M9 crosses one on M8,
# nearest its place on the 50 um grid. The list gives the IR analysis its
# sources.
proc strap_centres {net_name layer_name} {
  set centres {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $layer_name} continue
      if {$layer_name eq "M9"} {
        lappend centres [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      } else {
        lappend centres [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  return [lsort -real -unique $centres]
}

proc nearest {value candidates} {
  set best [lindex $candidates 0]
  foreach candidate $candidates {
    if {abs($candidate - $value) < abs($best - $value)} {
      set best $candidate
    }
  }
  return $best
}

set die [[ord::get_db_block] getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
file mkdir $level_dir/reports
set file [open $level_dir/reports/bumps.txt w]
foreach {net_name first} [list VDD [expr {$bump_pitch / 2}] VSS $bump_pitch] {
  set columns [strap_centres $net_name M9]
  set rows [strap_centres $net_name M8]
  for {set x $first} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    for {set y $first} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $file [format "%s M9 %.3f %.3f" $net_name [nearest $x $columns] [nearest $y $rows]]
    }
  }
}
close $file
