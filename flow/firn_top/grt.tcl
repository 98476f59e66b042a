# firn_top global route and timing repair on the routes

source flow/firn_top/setup.tcl
open_stage 3_cts 1
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 100 -congestion_report_file $level_dir/reports/4_grt.congestion.rpt
write_guides $level_dir/4_grt.guide

# Wires across the spine just above the die centre, where the lanes of rows
# 2 and 3 meet the merge: every net with pins on both sides of that line.
set die [$block getDieArea]
set line [expr {([$die yMin] + [$die yMax]) / 2 + 10 * [$block getDbUnitsPerMicron]}]
set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set below 0
  set above 0
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {[$box yMax] < $line} {
      set below 1
    } elseif {[$box yMin] > $line} {
      set above 1
    }
  }
  incr crossing [expr {$below && $above}]
}
file mkdir $level_dir/reports
set file [open $level_dir/reports/4_grt.spine.txt w]
puts $file "nets_crossing_centre $crossing"
close $file
puts "route: $crossing nets cross the spine 10 um above the centre"

# repair
set setup_margin 5
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $level_dir/reports/4_grt.congestion_repair.rpt
check_placement

estimate_parasitics -global_routing
report_stage 4_grt
report_spares 4_grt $spare_pitch $spare_dense
save_stage 4_grt
write_def $level_dir/4_grt.def
