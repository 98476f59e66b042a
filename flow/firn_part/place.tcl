# firn_part placement: a first placement orders the scan chains, then the
# stitched netlist is placed for timing and routes, and repaired

source flow/firn_part/setup.tcl
open_stage 1_floorplan 0

set place_density 0.68
set_routing_layers -signal $signal_layers -clock $clock_layers

# port buffers
# Outputs are buffered ahead of the scan chains, which bring their own
# buffers to the scan outputs. Inputs are buffered after them, once the scan
# inputs have loads.
buffer_ports -outputs

# quick placement
global_placement -density $place_density -skip_io

# spare cells
# The groups take their places from the quick placement, and their flops
# join the chains below like any other scan flop.
insert_spares $spare_pitch $spare_dense test_scan_en

# scan chains
# Chains are cut by location from the quick placement, at most 800 flops
# each, one clock to a chain.
set scan_chain_length 800
set scan_in [lsort -dictionary [lmap port [get_ports test_scan_in*] { get_name $port }]]
set scan_out [lsort -dictionary [lmap port [get_ports test_scan_out*] { get_name $port }]]
stitch_scan_chains $scan_in $scan_out $scan_chain_length $level_dir/reports/scan_chains.txt

buffer_ports -inputs
global_connect

# placement
global_placement -density $place_density -skip_io -incremental -timing_driven -routability_driven

# repair
# The scan enable reaches every flop and gets its buffer tree here.
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
report_spares 2_place $spare_pitch $spare_dense
save_stage 2_place
write_def $level_dir/2_place.def
