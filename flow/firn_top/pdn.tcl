# firn_top power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 join the M7 straps through via stacks. The M7 straps
# also cross every partition and meet its M6 supply pins. The M8 and M9 mesh
# puts a strap of each net under every bump of the 50 um grid, VDD bumps at
# (25 + 50i, 25 + 50j) and VSS bumps at (50 + 50i, 50 + 50j).
set strap_width 0.544
set strap_pitch 10.8
set mesh_width 1.6
set bump_pitch 50.0

define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width $strap_width -pitch $strap_pitch \
  -spacing [expr {$strap_pitch / 2 - $strap_width}] -offset 2.0
foreach layer {M8 M9} {
  add_pdn_stripe -grid top -layer $layer -width $mesh_width -pitch $bump_pitch -starts_with POWER \
    -spacing [expr {$bump_pitch / 2 - $mesh_width}] -offset [expr {$bump_pitch / 2}]
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
add_pdn_connect -grid top -layers {M7 M8}
# The default via array between M8 and M9 breaks the cut spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions
define_pdn_grid -name partitions -macro -cells $part_master -voltage_domains CORE
# The default V6 array between M6 and M7 breaks the cut spacing rule.
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

# Bumps: each net's M8 and M9 straps cross once every 50 um both ways, and
# every crossing takes a bump. The list gives the IR analysis its sources.
file mkdir $level_dir/reports
set file [open $level_dir/reports/bumps.txt w]
foreach net_name {VDD VSS} {
  set columns {}
  set rows {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {$layer eq "M9"} {
        lappend columns [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]]
      } elseif {$layer eq "M8"} {
        lappend rows [microns [expr {([$wire yMin] + [$wire yMax]) / 2}]]
      }
    }
  }
  foreach x [lsort -real -unique $columns] {
    foreach y [lsort -real -unique $rows] {
      puts $file [format "%s M9 %.3f %.3f" $net_name $x $y]
    }
  }
}
close $file
