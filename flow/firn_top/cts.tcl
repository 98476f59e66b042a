# firn_top clock tree: trunk up the spine, root at the spine centre, sixteen
# balanced partition branches, the spine's own tree balanced to the
# partitions' gated leaves, then the constraints again and timing repair

source flow/firn_top/setup.tcl
open_stage 2_place 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires are estimated on M5, which has 19 ohm/um against the
# platform's mean of 51.
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# the late arrival of clk_core at a pin, at the slow corner
proc clock_arrival {pin {estimate 1}} {
  if {$estimate} {
    estimate_parasitics -placement
  }
  with_output_to_variable text { report_arrival -scene SS -digits 3 [get_pins $pin] }
  if {![regexp {\(clk_core \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no clk_core arrival at $pin"
  }
  return $late
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc pin_location {name} {
  set box [[[ord::get_db_block] findITerm $name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain of buffers in front of one load pin, the first one nearest the
# load, placed at the given points.
proc buffer_chain {load cell points name} {
  set buffers {}
  foreach point $points {
    set buffer [insert_buffer -buffer_cell $cell -load_pins [list $load] -location $point \
      -buffer_name $name -net_name $name]
    set load "[get_name $buffer]/A"
    lappend buffers [[ord::get_db_block] findInst [get_name $buffer]]
  }
  return $buffers
}

set die [$block getDieArea]
set centre_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set centre_y [microns [expr {([$die yMin] + [$die yMax]) / 2}]]

# trunk
# The core clock enters at the bottom edge and climbs the spine centre line
# to the root, one buffer every 100 um, on wires of double width and spacing.
set trunk_cell BUFx16f_ASAP7_75t_R
set root_cell BUFx24_ASAP7_75t_R
set trunk_step 100.0
create_ndr -name clock_trunk -width *2 -spacing *2
set net [[$block findBTerm clk_core] getNet]
set trunk_nets {}
for {set y [expr {$trunk_step / 2}]} {$y < $centre_y - $trunk_step / 2} {set y [expr {$y + $trunk_step}]} {
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [$net getName] -location [list $centre_x $y] \
    -buffer_name clk_trunk -net_name clk_trunk]
  lappend trunk_nets [$net getName]
  set net [output_net [$block findInst [get_name $buffer]]]
}
set root [insert_buffer -buffer_cell $root_cell -net [$net getName] -location [list $centre_x $centre_y] \
  -buffer_name clk_root -net_name clk_root]
lappend trunk_nets [$net getName]
set root_net [output_net [$block findInst [get_name $root]]]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
puts "clock: trunk of [llength $trunk_nets] stages to the root at ([format %.1f $centre_x], [format %.1f $centre_y])"

# root gates
# Each partition's clock gate moves to the root, left of the centre line for
# the left column and right of it for the right column, one row up for each
# partition row.
set gates {}
dict for {index inst} [partitions] {
  set gate [net_driver [[$inst findITerm clk_core_gated] getNet]]
  if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate drives [$inst getName]/clk_core_gated"
  }
  set side [expr {$index % 2 == 0 ? -1 : 1}]
  set x [expr {$centre_x + $side * 3.0}]
  set y [expr {$centre_y + (($index / 2) - 1.5) * 1.08}]
  $gate setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $gate setPlacementStatus PLACED
  dict set gates $index $gate
}

# spine root
# Every sink of the root but the partitions' gates and pins hangs on one net
# below it, from which the tree builder grows the spine's tree later.
set spine_loads {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isInputSignal] || [$inst getMaster] eq [[ord::get_db] findMaster $part_master]} continue
  if {[lsearch -exact [dict values $gates] $inst] >= 0} continue
  lappend spine_loads "[$inst getName]/[[$iterm getMTerm] getName]"
}
set spine_root [insert_buffer -buffer_cell $trunk_cell -load_pins $spine_loads \
  -location [list $centre_x [expr {$centre_y - 2.0}]] -buffer_name clk_spine -net_name clk_spine]
set spine_root [$block findInst [get_name $spine_root]]

# partition branches
# Both branches of a partition follow one path: along the spine from the
# root to the height of the partition's clock pins, then across to them.
# Every branch gets the same number of buffers, spread evenly over its path,
# and the free branch one more at the root in place of the gate.
set branch_cell BUFx16f_ASAP7_75t_R
set branch_step 100.0
set paths {}
set longest 0.0
dict for {index inst} [partitions] {
  lassign [pin_location "[$inst getName]/clk_core_gated"] pin_x pin_y
  set lane_x [expr {$centre_x + ($index % 2 == 0 ? -6.0 : 6.0)}]
  set length [expr {abs($pin_y - $centre_y) + abs($pin_x - $lane_x)}]
  set longest [expr {max($longest, $length)}]
  dict set paths $index [list $lane_x $pin_x $pin_y $length]
}
set stages [expr {max(1, int(ceil($longest / $branch_step)))}]
set branch_buffers {}
dict for {index inst} [partitions] {
  lassign [dict get $paths $index] lane_x pin_x pin_y length
  foreach branch {clk_core_gated clk_core} offset {0.0 1.0} {
    set points {}
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set along [expr {$length * ($stage - 0.5) / $stages}]
      set vertical [expr {abs($pin_y - $centre_y)}]
      if {$along <= $vertical} {
        set y [expr {$centre_y + ($pin_y > $centre_y ? 1 : -1) * $along}]
        lappend points [list [expr {$lane_x + $offset}] $y]
      } else {
        set x [expr {$lane_x + ($pin_x > $lane_x ? 1 : -1) * ($along - $vertical)}]
        lappend points [list $x [expr {$pin_y + $offset}]]
      }
    }
    if {$branch eq "clk_core"} {
      lappend points [list [expr {$lane_x - 2.0 * ($index % 2 == 0 ? -1 : 1)}] $centre_y]
    }
    set name [expr {$branch eq "clk_core" ? "clk_part${index}_free" : "clk_part${index}_gated"}]
    set chain [buffer_chain "[$inst getName]/$branch" $branch_cell $points $name]
    dict set branch_buffers "[$inst getName]/$branch" $chain
  }
}
detailed_placement

# The tree builder leaves the trunk, the gates and the branches as built,
# with the nets that they drive, but for the spine's own root net.
proc hand_built {gates} {
  set cells [dict values $gates]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_(trunk|root|part|pad|spine|enable)} [$inst getName]]} {
      lappend cells $inst
    }
  }
  set names [list [[[[ord::get_db_block] findBTerm clk_core] getNet] getName]]
  foreach inst $cells {
    lappend names [$inst getName]
    if {![regexp {^clk_spine\d+$} [$inst getName]]} {
      lappend names [[output_net $inst] getName]
    }
  }
  return $names
}

# Port budgets allow registers on port paths 30 ps around the mean, so the
# tree may not spend more skew than that on timing.
set clock_max_skew 30
set_dont_touch [hand_built $gates]
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40
unset_dont_touch [hand_built $gates]
set_propagated_clock [all_clocks]
detailed_placement
set ::clock_tree_built 1

# Once the spine's tree stands and every clock net is priced as built,
# branches that arrive early get buffers at their root end, one for every
# 30 ps that they lack, and then smaller buffers along the way for the rest,
# until all sixteen arrive within 8 ps of the latest. That keeps the two
# branches of a partition well within the 20 ps that the partition's
# constraints allow.
set pad_cell BUFx4_ASAP7_75t_R
set pad_delay 30.0
set branch_tolerance 8.0
set smaller {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}

proc pad_branch {chain count} {
  set first [lindex $chain end]
  set location [$first getLocation]
  set point [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
  concat $chain [buffer_chain "[$first getName]/A" $::pad_cell [lrepeat $count $point] clk_pad]
}

# one size smaller for the first buffer along the chain that has one
proc slow_branch {chain} {
  foreach buffer $chain {
    set size [lsearch -exact $::smaller [regsub {_ASAP7_75t_R$} [[$buffer getMaster] getName] {}]]
    if {$size >= 0 && $size < [llength $::smaller] - 1} {
      replace_cell [$buffer getName] [lindex $::smaller [expr {$size + 1}]]_ASAP7_75t_R
      return 1
    }
  }
  return 0
}

for {set round 0} {$round < 12} {incr round} {
  set arrivals {}
  foreach pin [dict keys $branch_buffers] {
    dict set arrivals $pin [clock_arrival $pin]
  }
  set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
  set changed 0
  dict for {pin arrival} $arrivals {
    set lack [expr {$latest - $arrival}]
    if {$lack <= $branch_tolerance} continue
    if {$lack > 1.5 * $pad_delay} {
      dict set branch_buffers $pin [pad_branch [dict get $branch_buffers $pin] [expr {int($lack / $pad_delay)}]]
      incr changed
    } else {
      incr changed [slow_branch [dict get $branch_buffers $pin]]
    }
  }
  puts "clock: round $round, branches from [format %.1f [tcl::mathfunc::min {*}[dict values $arrivals]]] to [format %.1f $latest] ps, $changed changed"
  if {!$changed} break
  detailed_placement
}

# The spine's boundary registers are balanced to the partitions' gated
# leaves: the gated branch's arrival at the partition pin and the
# partition's own tree behind it, as its slow view gives it for a 20 ps
# clock edge. Both sides are compared late, so the partition's tree gets the
# late derate that flat timing gives it. Buffers between the root and the
# spine's tree make up a spine that is early, and buffers at the root end of
# all sixteen branches one that is late. The last of these buffers is then
# sized to bring the two within a few ps.
proc part_insertion {pin slew} {
  set file [open [string map {CORNER SS} $::env(PART_LIB)]]
  set text [regsub -all {\s+\(} [string map {\" {}} [read $file]] (]
  close $file
  set start [string first "pin($pin)" $text]
  set at [string first max_clock_tree_path $text $start]
  if {$start < 0 || $at < 0} {
    error "no clock tree delay for $pin in the partition's slow view"
  }
  regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\(([^)]*)\)} $text -> template values
  set values [split [string map {" " {}} $values] ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  foreach {match name index} [regexp -all -inline {lu_table_template\((\w+)\)\s*\{[^\}]*index_1\(([^)]*)\)} $text] {
    if {$name eq $template} {
      set slews [split [string map {" " {}} $index] ,]
    }
  }
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  lassign [lrange $slews [expr {$i - 1}] $i] x0 x1
  lassign [lrange $values [expr {$i - 1}] $i] y0 y1
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
set gated_insertion [part_insertion clk_core_gated 20.0]
puts "clock: partition's own tree behind clk_core_gated [format %.1f $gated_insertion] ps"
set late_derate 1.05

# Boundary registers take data from a partition pin or drive one: S1 with
# its acceptance flags, S7 with its parity queue, the edge registers and the
# last stage of the reset pipeline. Clock gates among them are left out.
proc boundary_clock_pins {} {
  set blocks [get_cells -filter "ref_name == $::part_master" *]
  set outputs {}
  set inputs {}
  foreach pin [get_pins -of_objects $blocks] {
    set name [lindex [split [get_full_name $pin] /] end]
    if {[get_property $pin direction] eq "output"} {
      lappend outputs $pin
    } elseif {![regexp {^(clk_|test_|evt_)} $name]} {
      lappend inputs $pin
    }
  }
  set pins {}
  foreach cell [concat [get_fanin -to $inputs -startpoints_only -only_cells] \
      [get_fanout -from $outputs -endpoints_only -only_cells]] {
    set inst [[ord::get_db_block] findInst [get_full_name $cell]]
    if {$inst eq "NULL"} continue
    set master [[$inst getMaster] getName]
    if {$master eq $::part_master || [string match ICG* $master] || [$inst findITerm CLK] eq "NULL"} continue
    dict set pins "[$inst getName]/CLK" 1
  }
  return [dict keys $pins]
}

proc mean_arrival {pins} {
  estimate_parasitics -placement
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin 0]}]
  }
  expr {$sum / [llength $pins]}
}

proc partition_leaves {} {
  set pins {}
  dict for {index inst} [partitions] {
    lappend pins "[$inst getName]/clk_core_gated"
  }
  expr {[mean_arrival $pins] + $::late_derate * $::gated_insertion}
}

set boundary_pins [boundary_clock_pins]
puts "clock: [llength $boundary_pins] boundary registers of the spine"

set spine_tolerance 2.0
set trimmed {}
for {set round 0} {$round < 8} {incr round} {
  set leaves [partition_leaves]
  set boundary [mean_arrival $boundary_pins]
  set lack [expr {$leaves - $boundary}]
  puts "clock: round $round, boundary registers [format %.1f $boundary] ps, partition leaves [format %.1f $leaves] ps"
  if {abs($lack) < 0.7 * $pad_delay} break
  set count [expr {max(1, int(abs($lack) / $pad_delay))}]
  if {$lack > 0} {
    set location [$spine_root getLocation]
    set point [list [microns [lindex $location 0]] [microns [lindex $location 1]]]
    set pads [buffer_chain "[$spine_root getName]/A" $pad_cell [lrepeat $count $point] clk_spine_delay]
    set spine_root [lindex $pads end]
    set trimmed [list $spine_root]
  } else {
    set trimmed {}
    dict for {pin chain} $branch_buffers {
      set chain [pad_branch $chain $count]
      dict set branch_buffers $pin $chain
      lappend trimmed [lindex $chain end]
    }
  }
  detailed_placement
}

# The last buffers added take the size that comes nearest.
set pad_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8}
set best_size [regsub {_ASAP7_75t_R$} $pad_cell {}]
set best_error [expr {abs([partition_leaves] - [mean_arrival $boundary_pins])}]
if {[llength $trimmed] && $best_error > $spine_tolerance} {
  foreach size $pad_sizes {
    foreach buffer $trimmed {
      replace_cell [$buffer getName] ${size}_ASAP7_75t_R
    }
    set error [expr {abs([partition_leaves] - [mean_arrival $boundary_pins])}]
    if {$error < $best_error} {
      set best_error $error
      set best_size $size
    }
  }
  foreach buffer $trimmed {
    replace_cell [$buffer getName] ${best_size}_ASAP7_75t_R
  }
  detailed_placement
}
puts "clock: boundary registers [format %.1f [mean_arrival $boundary_pins]] ps, partition leaves [format %.1f [partition_leaves]] ps"

# gate enables
# Each root gate samples its enable at the root, while the enable register's
# own inputs come from spine registers that are clocked much later. The
# enable registers stand beside their gates on a tap of their own from the
# root, delayed to the spine's mean arrival. The spine logic reads copies of
# them, so a register drives only its gate and takes a full period from the
# spine with no hold buffers, and the gate path beside it keeps the period
# less the root's lead over the spine.
proc registers_behind {net depth} {
  set driver [net_driver $net]
  if {$driver eq ""} {
    return {}
  }
  if {[$driver findITerm CLK] ne "NULL"} {
    return [list $driver]
  }
  set found {}
  if {$depth > 0} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend found {*}[registers_behind [$iterm getNet] [expr {$depth - 1}]]
      }
    }
  }
  return $found
}

# The cells that drive an enable pin alone, back to the registers: the
# test-mode OR and any buffer in front of it. A net with other loads ends
# the walk, so the test-mode tree stays where it is.
proc logic_behind {net} {
  set driver [net_driver $net]
  if {$driver eq "" || [$driver findITerm CLK] ne "NULL"} {
    return {}
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads != 1 || [llength [$net getBTerms]]} {
    return {}
  }
  set found [list $driver]
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found {*}[logic_behind [$iterm getNet]]
    }
  }
  return $found
}

# Placement put each gate near its partition, with its test-mode OR beside
# it. The OR moves to the root with the register, or the enable's path
# would run out to the gate's old place and back.
set enable_flops {}
set enable_logic {}
dict for {index gate} $gates {
  set enable_net [[$gate findITerm ENA] getNet]
  foreach cell [concat [registers_behind $enable_net 6] [logic_behind $enable_net]] {
    $cell setLocation {*}[$gate getLocation]
    $cell setPlacementStatus PLACED
    if {[$cell findITerm CLK] ne "NULL"} {
      lappend enable_flops $cell
    } else {
      lappend enable_logic $cell
    }
  }
}
puts "clock: [llength $enable_logic] cells between the gate enable registers and their gates moved to the root"
set enable_flops [lsort -unique $enable_flops]
set root_location [[$block findInst [get_name $root]] getLocation]
set tap [odb::dbInst_create $block [[ord::get_db] findMaster $pad_cell] clk_enable_tap]
set tap_net [odb::dbNet_create $block clk_enable_branch]
[$tap findITerm A] connect $root_net
[$tap findITerm Y] connect $tap_net
$tap setLocation {*}$root_location
$tap setPlacementStatus PLACED
foreach flop $enable_flops {
  set clock_pin [$flop findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $tap_net
}
global_connect
detailed_placement
set enable_target [mean_clock_arrival clk_core SS]
set enable_arrival [clock_arrival "[[lindex $enable_flops 0] getName]/CLK"]
set count [expr {int(($enable_target - $enable_arrival) / $pad_delay)}]
if {$count > 0} {
  set point [list [microns [lindex $root_location 0]] [microns [lindex $root_location 1]]]
  buffer_chain "clk_enable_tap/A" $pad_cell [lrepeat $count $point] clk_enable_delay
  detailed_placement
}
puts "clock: [llength $enable_flops] gate enable registers at [format %.1f [clock_arrival "[[lindex $enable_flops 0] getName]/CLK"]] ps, aiming at [format %.1f $enable_target] ps"

set_dont_touch [hand_built $gates]
read_constraints $flow_sdc 1

# repair
set setup_margin 5
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $level_dir/reports/3_cts.skew.rpt
set file [open $level_dir/reports/3_cts.branches.txt w]
dict for {index inst} [partitions] {
  set gated [clock_arrival "[$inst getName]/clk_core_gated"]
  set free [clock_arrival "[$inst getName]/clk_core"]
  puts $file [format "partition %d gated %.1f free %.1f difference %.1f ps" $index $gated $free [expr {abs($gated - $free)}]]
}
puts $file [format "spine mean %.1f ps" [mean_clock_arrival clk_core SS]]
puts $file [format "boundary registers %.1f ps, partition leaves %.1f ps" [mean_arrival $boundary_pins] [partition_leaves]]
close $file
report_clock_latency -include_internal_latency -digits 1 > $level_dir/reports/3_cts.latency.rpt
report_stage 3_cts
report_spares 3_cts $spare_pitch $spare_dense
save_stage 3_cts
