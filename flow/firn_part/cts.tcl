# firn_part clock trees for clk_core (free branch) and clk_core_gated, then
# the constraints again against the trees' mean arrival, and timing repair

source flow/firn_part/setup.tcl
open_stage 2_place 0
set_routing_layers -signal $signal_layers -clock $clock_layers

# Clock wires are estimated on M5, which has 19 ohm/um against the
# platform's mean of 51.
set_wire_rc -clock -layer M5

# Port budgets allow registers on port paths 30 ps around the mean, so the
# tree may not spend more skew than that on timing.
set clock_max_skew 30
clock_tree_synthesis -max_skew $clock_max_skew -sink_clustering_size 24 -sink_clustering_max_diameter 40
set_propagated_clock [all_clocks]
detailed_placement

read_constraints $flow_sdc 1

# repair
# The memories' functional paths must keep 35 ps of setup slack at sign-off,
# so repair aims 40 ps past zero on every path.
set setup_margin 40
set hold_margin 10
estimate_parasitics -placement
repair_timing -setup_margin $setup_margin -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew -digits 1 > $level_dir/reports/3_cts.skew.rpt
report_stage 3_cts
report_spares 3_cts $spare_pitch $spare_dense
save_stage 3_cts
