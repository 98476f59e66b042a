# Standard-cell power of both routed levels, flat, idle against full load,
# with the netlist's simulated activity set on every pin in each window

set out_dir $::env(POWER_DIR)
set part_dir $::env(PART_DIR)
set top_dir $::env(TOP_DIR)
set platform $::env(PLATFORM_DIR)
set activity_files [dict create load $::env(LOAD_ACTIVITY) idle $::env(IDLE_ACTIVITY)]

proc fail {message} {
  puts "idle_power: FAIL $message"
  exit 1
}

set inputs [list $part_dir/6_final.v $part_dir/6_final.spef $top_dir/6_final.v $top_dir/6_final.spef \
  constraints/firn_top/func.sdc {*}[dict values $activity_files]]
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

# typical corner, as for sign-off's power
set corner TT
set dates {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122 SEQ 220123}
foreach vt {R L SL} {
  foreach group {SEQ AO INVBUF OA SIMPLE} {
    set name asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_[dict get $dates $group].lib
    if {$group ne "SEQ"} {
      append name .gz
    }
    read_liberty $platform/lib/NLDM/$name
  }
}
foreach macro {fakeram7_256x32 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# both levels as netlists
read_verilog $part_dir/6_final.v
read_verilog $top_dir/6_final.v
link_design firn_top
set partitions [lmap inst [get_cells -filter "ref_name == firn_part" *] {get_full_name $inst}]
if {[llength $partitions] != 8} {
  fail "expected 8 partition instances, linked [llength $partitions]"
}

# parasitics: the top, then the partition's once for each instance
if {[catch {read_spef $top_dir/6_final.spef} message]} {
  fail "top SPEF not read: $message"
}
foreach inst $partitions {
  if {[catch {read_spef -path $inst $part_dir/6_final.spef} message]} {
    fail "partition SPEF not read for $inst: $message"
  }
}

read_sdc constraints/firn_top/func.sdc
set_propagated_clock [all_clocks]

# The dump's activity counts transitions per period of the fastest clock,
# which is what set_power_activity -activity takes.
set fastest_ps [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]

# leaf pins on a net, and standard cells, by level
set pins [get_pins -of_objects [get_nets -hierarchical *] -filter "is_hierarchical == false"]
set level_pins [dict create partitions {} spine {}]
foreach pin $pins {
  set name [get_full_name $pin]
  set level spine
  if {[lsearch -exact $partitions [lindex [split $name /] 0]] >= 0} {
    set level partitions
  }
  dict lappend level_pins $level $pin
}
set standard "is_hierarchical == false && is_macro == false && is_memory == false"
set level_cells [dict create spine [get_cells -filter $standard *]]
foreach inst $partitions {
  dict lappend level_cells partitions {*}[get_cells -filter $standard $inst/*]
}

# one row of the power report, in watts
proc group_power {text group} {
  if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> watts]} {
    fail "no $group row in the power report"
  }
  return $watts
}

# sum of the instances' total power, in watts
proc instance_power {cells} {
  sta::with_output_to_variable text {report_power -instances $cells -digits 9}
  set sum 0.0
  foreach {line watts} [regexp -all -line -inline {^\s*\S+\s+\S+\s+\S+\s+([0-9.]+e[-+]\d+)\s+\S+$} $text] {
    set sum [expr {$sum + $watts}]
  }
  return $sum
}

set failures {}
foreach window {load idle} {
  unset_power_activity -pins $pins
  unset -nocomplain power_activity_source power_activity_period_ns
  source [dict get $activity_files $window]
  if {![info exists power_activity_source] || ![info exists power_activity_period_ns]} {
    fail "[dict get $activity_files $window] does not name its source and period"
  }
  if {abs(1000.0 * $power_activity_period_ns - $fastest_ps) > 0.01 * $fastest_ps} {
    fail "$window activity counts per $power_activity_period_ns ns, the fastest clock is $fastest_ps ps"
  }
  puts "idle_power: $window at corner $corner with both levels' extracted parasitics, activity of the $power_activity_source"

  # Annotated pins, clock pins included. Pins of ungated clock nets take the
  # clock's own rate whatever was set on them, so they are counted apart.
  foreach level {partitions spine} {
    set origins [dict create user 0 clock 0]
    foreach pin [dict get $level_pins $level] {
      dict incr origins [lindex [get_property $pin activity] 2]
    }
    set total [llength [dict get $level_pins $level]]
    set annotated [dict get $origins user]
    set share [expr {$total == 0 ? 0.0 : 100.0 * $annotated / $total}]
    set others [join [lmap {origin count} $origins {
      if {$origin in {user clock}} continue
      string cat "$count $origin"
    }] ", "]
    if {$others eq ""} {
      set others none
    }
    puts "idle_power: $window $level: $annotated of $total pins annotated ([format %.2f $share]%),\
      [dict get $origins clock] on ungated clock nets at the clock's own rate, others $others"
    puts "FIGURE ${window}_${level}_annotated_pct [format %.2f $share]"
    if {$share < 95.0} {
      lappend failures "$window activity annotates [format %.2f $share]% of the pins in the $level, at least 95% needed"
    }
  }

  sta::with_output_to_variable text {report_power -digits 6}
  set file [open $out_dir/$window.power.rpt w]
  puts $file $text
  close $file
  set macro [group_power $text Macro]
  set standard [expr {[group_power $text Total] - $macro}]
  dict set power $window $standard
  puts "FIGURE ${window}_standard_cell_power_mw [format %.3f [expr {1e3 * $standard}]]"
  puts "FIGURE ${window}_macro_power_mw [format %.3f [expr {1e3 * $macro}]]"
  foreach group {Clock Sequential Combinational} {
    puts "FIGURE ${window}_[string tolower $group]_power_mw [format %.3f [expr {1e3 * [group_power $text $group]}]]"
  }

  # the same standard cells by level
  set sum 0.0
  foreach level {partitions spine} {
    set watts [instance_power [dict get $level_cells $level]]
    set sum [expr {$sum + $watts}]
    puts "FIGURE ${window}_${level}_standard_cell_power_mw [format %.3f [expr {1e3 * $watts}]]"
  }
  if {abs($sum - $standard) > 0.005 * $standard} {
    fail "$window standard cells by level add up to [format %.3f [expr {1e3 * $sum}]] mW, not [format %.3f [expr {1e3 * $standard}]]"
  }
}

set ratio [expr {100.0 * [dict get $power idle] / [dict get $power load]}]
puts "FIGURE idle_power_pct [format %.1f $ratio]"
if {$ratio > 15.0} {
  lappend failures "idle power [format %.1f $ratio]% of full load, over 15%"
}
if {[llength $failures] > 0} {
  fail [join $failures "; "]
}
puts "idle_power: PASS"
