# firn_top pins: events beside their partitions, the rest on the spine's bottom edge

set pin_layer_horizontal M4
set pin_layer_vertical M5

proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

# Event ports stand on the die edge level with the partition pin that each
# one feeds, so the wire runs straight across the margin.
dict for {index inst} [partitions] {
  set x [expr {$index % 2 == 0 ? 0 : $die_width}]
  foreach bterm [$block getBTerms] {
    if {![regexp "^evt${index}_(.*)\$" [$bterm getName] -> field]} continue
    set box [[$inst findITerm evt_$field] getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [on_track $y 0.012 0.048]
    place_pin -pin_name [$bterm getName] -layer $pin_layer_horizontal \
      -location [list $x $y] -force_to_die_boundary
  }
}

# Bottom edge, outward from clk_core at the spine centre: the register port's
# inputs, resets and scan inputs to the left, epoch done, test pins, the
# register port's outputs and scan outputs to the right.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend found [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}
set left_ports [port_names {rst_core_n clk_reg rst_reg_n reg_req reg_we reg_addr* reg_wdata* test_scan_in*}]
set right_ports [port_names {epoch_done test_mode test_scan_en test_mbist test_bist_start test_bist_done test_bist_fail reg_ack reg_rdata* test_scan_out*}]

# every fourth M5 track
set pin_pitch [expr {4 * 0.048}]
set centre [on_track [expr {$die_width / 2}] 0.012 0.048]
place_pin -pin_name clk_core -layer $pin_layer_vertical -location [list $centre 0] -force_to_die_boundary
foreach side [list $left_ports $right_ports] direction {-1 1} {
  set step 1
  foreach name $side {
    set x [expr {$centre + $direction * $step * $pin_pitch}]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
    incr step
  }
  set reach [expr {$step * $pin_pitch}]
  if {$reach > $spine / 2} {
    error "[llength $side] pins need [format %.1f $reach] um on one side of the spine centre"
  }
}
