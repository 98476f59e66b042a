# firn_top timing of one saved stage in one mode, with the epoch_done paths
# Each mode needs a session of its own, because constraints read into one
# session add to those read before.

source flow/firn_top/setup.tcl
set stage $::env(STAGE)
set mode $::env(MODE)
set built [expr {$stage ni {1_floorplan 2_place}}]

read_kit_lefs
read_db $level_dir/$stage.odb
read_kit_libraries $flow_corners
read_kit_settings
read_constraints $::env(MODE_SDC) $built
if {$stage eq "2_place"} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}

set report $level_dir/reports/$stage.$mode.rpt
set file [open $report w]
puts $file "mode $mode setup_wns_ps [format %.1f [worst_slack -max]] setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $file "mode $mode hold_wns_ps [format %.1f [worst_slack -min]] hold_tns_ps [format %.1f [total_negative_slack -min]]"
close $file
report_checks -to [get_ports epoch_done] -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -to [get_ports epoch_done] -path_delay min -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
