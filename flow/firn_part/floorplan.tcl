# firn_part floorplan: outline, scan flops, memories, taps, pins, power grid

source flow/firn_part/setup.tcl

read_kit_lefs
read_kit_libraries $flow_corners
read_verilog $::env(NETLIST)
link_design $design
read_kit_settings
read_constraints $flow_sdc 0

# outline
# The core holds standard cells with their scan twins, taps and memories at
# 62%, with height to width 1.6, so the long edge lies on the spine.
set utilization 0.62
set aspect 1.6
set core_margin 1.08
set tap_distance 25

set db [ord::get_db]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $name -> size vt]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_width [expr {sqrt($cell_area / $utilization / $aspect)}]
set core_height [expr {$aspect * $core_width}]
set tap_area [expr {($core_height / 0.27) * ($core_width / $tap_distance + 2) * 0.108 * 0.27}]
set core_width [expr {sqrt(($cell_area + $tap_area) / $utilization / $aspect)}]
set core_height [expr {$aspect * $core_width}]

# The memory column sets a least core height: two bank rows and the total
# macros between them, a keep-out apart. A netlist smaller than planned
# grows the outline to that height at the same aspect, and its utilization
# falls below 62%.
set memory_halo 2.16
set bank_height [expr {[[$db findMaster fakeram7_256x32] getHeight] / double($dbu)}]
set total_height [expr {[[$db findMaster fakeregfile_128x64] getHeight] / double($dbu)}]
set least_core_height [expr {2 * $bank_height + $total_height + 2 * $memory_halo + 0.2}]
if {$core_height < $least_core_height} {
  puts "floorplan: core height [format %.1f $core_height] um grows to [format %.1f $least_core_height] um for the memories"
  set core_height $least_core_height
  set core_width [expr {$core_height / $aspect}]
}

# The die snaps to 1.728 um across, a whole number of sites and of every
# routing pitch, and to 2.16 um up, a whole number of rows and M4 tracks.
set die_width [expr {1.728 * ceil(($core_width + 2 * $core_margin) / 1.728)}]
set die_height [expr {2.16 * ceil(($core_height + 2 * $core_margin) / 2.16)}]
puts "floorplan: cells and memories [format %.1f $cell_area] um2, die [format %.3f $die_width] x [format %.3f $die_height] um"
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# scan flops
set scan_exclude {}
swap_scan_flops test_scan_en $scan_exclude

# memories
# Partial banks stand in two rows of four along the short edges, lane 0's
# banks at the bottom and lane 1's at the top. Each row holds two
# back-to-back pairs: the left macro keeps its pins on its left (R0), the
# right one is mirrored (MY), so that every pin edge faces a logic channel.
# The total macros stand as two such pairs beside the inner (left) edge,
# midway up, next to the apply and register read logic.
set core [[ord::get_db_block] getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

proc memories_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc snap {value step} {
  return [expr {$step * round($value / $step)}]
}

proc place_pair {names x y} {
  set width [expr {[[[[ord::get_db_block] findInst [lindex $names 0]] getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_macro -macro_name [lindex $names 0] -location [list $x $y] -orientation R0
  place_macro -macro_name [lindex $names 1] -location [list [expr {$x + $width}] $y] -orientation MY
}

set banks [memories_of fakeram7_256x32]
set totals [memories_of fakeregfile_128x64]
if {[llength $banks] != 8 || [llength $totals] != 4} {
  error "floorplan: expected 8 partial banks and 4 total macros, found [llength $banks] and [llength $totals]"
}

set bank_width [expr {[[$db findMaster fakeram7_256x32] getWidth] / double($dbu)}]
set bank_gap [expr {($core_x1 - $core_x0 - 4 * $bank_width) / 3.0}]

# Memory rows snap to 0.048 um, which puts every M4 pin on a track.
set bank_bottom [expr {0.048 * ceil($core_y0 / 0.048)}]
set bank_top [expr {0.048 * floor(($core_y1 - $bank_height) / 0.048)}]
foreach pair {0 1} {
  set x [snap [expr {$core_x0 + $bank_gap + $pair * ($bank_gap + 2 * $bank_width)}] 0.432]
  place_pair [lrange $banks [expr {2 * $pair}] [expr {2 * $pair + 1}]] $x $bank_bottom
  place_pair [lrange $banks [expr {4 + 2 * $pair}] [expr {4 + 2 * $pair + 1}]] $x $bank_top
}

set total_width [expr {[[$db findMaster fakeregfile_128x64] getWidth] / double($dbu)}]
set inner_channel 12.0
set total_gap 12.0
set total_y [snap [expr {($core_y0 + $core_y1 - $total_height) / 2.0}] 0.048]
foreach pair {0 1} {
  set x [snap [expr {$core_x0 + $inner_channel + $pair * (2 * $total_width + $total_gap)}] 0.432]
  place_pair [lrange $totals [expr {2 * $pair}] [expr {2 * $pair + 1}]] $x $total_y
}

# keep-outs and taps
# Rows are cut 2.16 um around every memory, which keeps cells off its pin
# edge and leaves the router room to reach the pins.
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $memory_halo \
  -halo_width_y $memory_halo

# pins
# Events enter on the outer (right) edge; everything else faces the spine
# on the inner (left) edge, where the mirrored copy meets it at the same
# heights. Every pin stands where release 1.1 had it, from the pin table
# of that release, so the abstract drops into the chip unchanged.
set pin_table [open flow/firn_part/pins.txt]
set tabled {}
foreach line [split [read $pin_table] "\n"] {
  if {[regexp {^(#|edge |\s*$)} $line]} continue
  lassign $line edge order name direction layer x y
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size {0.084 0.024}
  lappend tabled $name
}
close $pin_table
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $tabled} {
    error "pin [$bterm getName] is not in flow/firn_part/pins.txt"
  }
}

source flow/firn_part/pdn.tcl

# The total macros' pins stand 0.144 um apart on M4. Vias dropped onto them
# collide on M5, so M5 is kept clear along every memory's pin edge and the
# router enters the pins on M4.
keep_pin_edges_clear [concat $banks $totals] M5 0.15

report_stage 1_floorplan
save_stage 1_floorplan
