# firn_top placement: port buffers, a first placement that orders the spine's
# scan chains, then the stitched netlist placed for timing and routes

source flow/firn_top/setup.tcl
open_stage 1_floorplan 0
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# port buffers
# Outputs are buffered ahead of the spine's scan chains, which bring their
# own buffers to the scan outputs. Inputs are buffered after them, once the
# scan inputs have loads.
buffer_ports -outputs

# The register that launches epoch_done is placed beside its pin, because
# the output budget leaves only 255 ps for the register and the wire.
proc register_behind {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "no register drives [$net getName]"
    }
    if {[regexp {^(SDFH|DFF)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  error "no register within reach of [$net getName]"
}
set launch [register_behind [[$block findBTerm epoch_done] getNet]]
set pin_box [[lindex [[$block findBTerm epoch_done] getBPins] 0] getBBox]
set reach [expr {4 * [$block getDbUnitsPerMicron]}]
set region [odb::dbRegion_create $block epoch_done_launch]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {[$pin_box xMin] - $reach}] 0 [expr {[$pin_box xMax] + $reach}] $reach
[odb::dbGroup_create $region epoch_done_launch] addInst $launch
puts "place: [$launch getName] kept within 4 um of epoch_done"

# quick placement
set place_density 0.40
global_placement -density $place_density

# spare cells
# The groups take their places from the quick placement, and their flops
# join the spine's chains below like any other scan flop.
insert_spares $spare_pitch $spare_dense test_scan_en

# scan chains
# The quick placement orders the spine's chains by location, at most 800
# flops each and one clock to a chain. The partitions' chains take the first
# 64 scan ports.
set scan_chain_length 800
set scan_in {}
set scan_out {}
for {set bit 64} {$bit < 80} {incr bit} {
  lappend scan_in "test_scan_in\[$bit\]"
  lappend scan_out "test_scan_out\[$bit\]"
}
file mkdir $level_dir/reports
stitch_scan_chains $scan_in $scan_out $scan_chain_length $level_dir/reports/scan_chains.txt

# The static test pins (test_mode, test_scan_en, test_mbist) are held by
# case analysis in every mode, and both port buffers and repair leave held
# nets alone. Their case analysis is lifted until the repair below, so that
# each gets a port buffer and a buffer tree, and the constraints are then
# read again.
unset_case_analysis [get_ports {test_mode test_scan_en test_mbist}]
buffer_ports -inputs
global_connect

# placement
global_placement -density $place_density -incremental -timing_driven -routability_driven

# repair
estimate_parasitics -placement
repair_design
read_constraints $flow_sdc 0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 2_place
report_spares 2_place $spare_pitch $spare_dense
save_stage 2_place
write_def $level_dir/2_place.def
