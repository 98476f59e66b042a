# Stage reports for both levels

# Counts of macros, registers and other cells, with taps, fill and
# clock-tree cells told apart.
proc cell_counts {} {
  set counts {macros 0 flops 0 logic 0 taps 0 fill 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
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

# Cells, taps and macros over the core
proc core_utilization {} {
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

# Figures of a stage: cells, utilization, slack, and the worst paths
proc report_stage {stage} {
  set report_dir $::level_dir/reports
  file mkdir $report_dir
  set figures [dict create stage $stage]
  dict set figures utilization [format %.3f [core_utilization]]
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
