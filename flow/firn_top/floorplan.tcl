# firn_top floorplan: die, partitions, scan flops, taps, pins, power grid

source flow/firn_top/setup.tcl

read_kit_lefs
read_kit_libraries $flow_corners
read_verilog $::env(NETLIST)
link_design $design
read_kit_settings
read_constraints $flow_sdc 0

# outline
# The die is built up from the partition's abstract: two columns of four
# partitions with the spine between them, rows 4 um apart, 5 um inside the
# die edge. The spine width is set by wiring: about 980 wires cross the line
# above the die centre, and we keep them under half of the M5 and M7 tracks.
set spine_width 56.0
set edge_margin 5.0
set row_channel 4.0
set part_rows 4

set db [ord::get_db]
set block [ord::get_db_block]
set part [$db findMaster $part_master]
set part_width [microns [$part getWidth]]
set part_height [microns [$part getHeight]]
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value step} {
  expr {round($value / $step) * $step}
}

# Partition origins stand on a grid of 1.728 um across and 2.16 um up, a
# whole number of sites, rows and routing tracks, so the abstract's pins
# fall on the top's tracks in both orientations. The margins, channels and
# spine snap to it too.
set grid_x 1.728
set grid_y 2.16
set margin_x [snap $edge_margin $grid_x]
set margin_y [snap $edge_margin $grid_y]
set channel [snap $row_channel $grid_y]
set spine [snap $spine_width $grid_x]
set die_width [expr {2 * $margin_x + 2 * $part_width + $spine}]
set die_height [expr {2 * $margin_y + $part_rows * $part_height + ($part_rows - 1) * $channel}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set die_height [expr {ceil($die_height / $row_height - 1e-6) * $row_height}]
set spine_left [expr {$margin_x + $part_width}]
set spine_right [expr {$spine_left + $spine}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, spine [format %.3f $spine] um"

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# scan flops
# Synchronizer stages stay plain: each firn_sync holds stage1 and q.
set scan_exclude {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix]} {
    lappend scan_exclude "$prefix.stage1*" "$prefix.q\$*" "$prefix.q"
  }
}
swap_scan_flops test_scan_en $scan_exclude
source flow/firn_top/scan_ports.tcl

# partitions
# Partition p stands in row p/2, even p in the left column placed MY and odd
# p in the right column placed R0, so the inner edges face each other across
# the spine with their pins at the same heights.
dict for {index inst} [partitions] {
  set y [expr {$margin_y + ($index / 2) * ($part_height + $channel)}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $margin_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $spine_right $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# Rows stop 1 um beside the partitions and leave the channels between
# partition rows empty. The placer keeps cells out of the margins above and
# below the columns too, whose rows still hold taps. The margins beside the
# outer edges keep their rows for the event ports' buffers.
set halo_x 1.0
set halo_y [expr {$channel / 2 + 0.01}]
foreach column [list [list 0 $spine_left] [list $spine_right $die_width]] {
  lassign $column x0 x1
  create_blockage -soft -region [list $x0 0 $x1 $margin_y]
  set y0 [expr {$margin_y + $part_rows * $part_height + ($part_rows - 1) * $channel}]
  create_blockage -soft -region [list $x0 $y0 $x1 $die_height]
}

# The clock root at the spine centre keeps room for its gates and the first
# buffers of the sixteen partition branches.
set root_room 10.0
set centre_x [expr {$die_width / 2}]
set centre_y [expr {$die_height / 2}]
create_blockage -soft -region [list [expr {$centre_x - $root_room}] [expr {$centre_y - $root_room}] \
  [expr {$centre_x + $root_room}] [expr {$centre_y + $root_room}]]

# taps
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

source flow/firn_top/pins.tcl
source flow/firn_top/pdn.tcl

report_stage 1_floorplan
save_stage 1_floorplan
