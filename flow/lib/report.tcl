# Stage reports for both levels

# Counts of macros, registers and other cells, with taps, fill and spare
# cells told apart.
proc cell_counts {} {
  set counts {macros 0 flops 0 logic 0 taps 0 fill 0 spare 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match spare_* [$inst getName]]} {
      dict incr counts spare
    } elseif {[$master isBlock]} {
      dict incr counts macros
    } elseif {[string match TAPCELL* $name]} {
      dict incr counts taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts fill
    } elseif {[string match {*DFF*} $name] || [string match {SDF*} $name]} {
      dict incr counts flops
    } else {
      dict incr counts logic
    }
  }
  return $counts
}

# Cells, taps and macros over the core, with or without the spare cells
proc core_utilization {{with_spares 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    if {!$with_spares && [string match spare_* [$inst getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return [expr {$used / $core_area}]
}

# Share of standard cells in each threshold flavour
proc flavour_shares {} {
  set counts {R 0 L 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
      dict incr counts $vt
      incr total
    }
  }
  return [dict map {vt count} $counts { format %.1f [expr {100.0 * $count / max(1, $total)}] }]
}

# Macros that are not placed, stand outside the core or overlap another
proc illegal_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set illegal {}
  foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      dict set illegal [$inst getName] 1
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      if {$first eq $second} continue
      set b [$second getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        dict set illegal [$first getName] 1
      }
    }
  }
  return [dict size $illegal]
}

# Supply pins on no net, and supply nets whose shapes are not all joined
proc supply_faults {} {
  set open_pins 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open_pins
      }
    }
  }
  set broken_nets 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] -dont_require_terminals}]} {
      incr broken_nets
    }
  }
  return [list $open_pins $broken_nets]
}

# Signal nets with two or more pins and no routed wire
proc unrouted_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} {
      incr count
    }
  }
  return $count
}

# Figures of a stage: cells, utilization, slack by corner, constraint and
# layout faults, and the worst paths. A routed stage names the router's
# violation report, and gets the routing figures too.
proc report_stage {stage {drc_report ""}} {
  set report_dir $::level_dir/reports
  file mkdir $report_dir
  set figures [dict create stage $stage]
  dict set figures utilization [format %.3f [core_utilization]]
  dict set figures utilization_functional [format %.3f [core_utilization 0]]
  dict for {kind count} [cell_counts] {
    dict set figures cells_$kind $count
  }
  dict for {vt share} [flavour_shares] {
    dict set figures share_${vt}vt_pct $share
  }
  dict set figures setup_wns_ps [format %.1f [worst_slack -max]]
  dict set figures setup_tns_ps [format %.1f [total_negative_slack -max]]
  dict set figures hold_wns_ps [format %.1f [worst_slack -min]]
  dict set figures hold_tns_ps [format %.1f [total_negative_slack -min]]
  foreach corner $::flow_corners {
    dict set figures setup_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -max]]
    dict set figures setup_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -max]]
    dict set figures hold_wns_${corner}_ps [format %.1f [worst_slack -corner $corner -min]]
    dict set figures hold_tns_${corner}_ps [format %.1f [total_negative_slack -corner $corner -min]]
  }

  dict set figures sdc_unmatched $::sdc_unmatched
  dict set figures macros_illegal [illegal_macros]
  lassign [supply_faults] open_pins broken_nets
  dict set figures supply_pins_open $open_pins
  dict set figures supply_nets_broken $broken_nets
  if {$drc_report ne ""} {
    dict set figures nets_unrouted [unrouted_nets]
    set file [open $drc_report]
    dict set figures router_violations [regexp -all -line {^violation type:} [read $file]]
    close $file
  }

  set file [open $report_dir/$stage.figures w]
  dict for {key value} $figures {
    puts $file "$key $value"
    puts "figure $key $value"
  }
  close $file

  report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $report_dir/$stage.setup.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/$stage.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt
}
