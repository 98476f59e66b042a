# firn_part constraints shared by all modes, in ps and fF
# The layout flow reads this file alone, with the test pins left free, so that
# one session times functional, BIST and shift paths together and repairs
# hold on the scan paths. The mode files set their period and case analysis,
# then source it.

if {![info exists core_period]} {
  set core_period 709
}

# clocks
# Both clocks come from the top's clk_core: clk_core is the free branch
# (event input and wake logic), clk_core_gated the branch behind the clock
# gate at the root.
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_core_gated -period $core_period [get_ports clk_core_gated]

set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The top balances the two branches to within 20 ps of each other, so paths
# between them carry those 20 ps on top of the plain uncertainty.
set_clock_uncertainty -setup 41 -from [get_clocks clk_core] -to [get_clocks clk_core_gated]
set_clock_uncertainty -setup 41 -from [get_clocks clk_core_gated] -to [get_clocks clk_core]
set_clock_uncertainty -hold 28 -from [get_clocks clk_core] -to [get_clocks clk_core_gated]
set_clock_uncertainty -hold 28 -from [get_clocks clk_core_gated] -to [get_clocks clk_core]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x32]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x32]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# port drivers and loads
# The timing views are written without driving cells, because a driving
# cell would be counted into every arc of the view.
set clock_ports [get_ports {clk_core clk_core_gated}]
set data_inputs [get_ports {rst_n evt_* drain_ready* apply_valid apply_index* apply_pkts* apply_bytes* apply_epoch* epoch_open epoch_id* rd_req rd_addr* bist_start test_scan_in*}]
set static_inputs [get_ports {test_mode test_scan_en test_mbist}]
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $static_inputs
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_free [at_mean_arrival clk_core]
set core_gated [at_mean_arrival clk_core_gated]

# Budgets count from the mean clock arrival at the partition's registers.
# Inner-edge signals run from a register on one side of the boundary to a
# register on the other, and the period is split 40% outside, 60% inside:
# the spine's registers stand beside the partition, so 284 ps covers a
# clock-to-output and the short wire across the channel, while the
# partition has 425 ps less uncertainty between its pin and its register.

# event inputs, outer edge
# 250 ps is the top's budget from its mean arrival. The top's tree balances
# both branches of every partition to its own mean within 20 ps, so the
# earliest event can come 20 ps before the partition's mean, and hold is
# closed here against -20 ps. The maximum keeps the full 250 ps. Flat
# timing at the top checks the arrival that this assumes.
set event_inputs [get_ports {evt_valid evt_id* evt_len*}]
set_input_delay {*}$core_free -max 250 $event_inputs
set_input_delay {*}$core_free -min -20 $event_inputs

# reset, from the spine's reset pipeline
set_input_delay {*}$core_gated -max [expr {0.4 * $core_period}] [get_ports rst_n]
set_input_delay {*}$core_gated -min 0 [get_ports rst_n]

# drain lanes
# drain_ready comes from the spine's first skid register straight into the
# lane's pop logic, so the outside keeps 25% and the partition gets 75%.
set drain_outputs [get_ports {drain_valid* drain_data*}]
set_output_delay {*}$core_gated -max [expr {0.4 * $core_period}] $drain_outputs
set_output_delay {*}$core_gated -min 0 $drain_outputs
set_input_delay {*}$core_gated -max [expr {0.25 * $core_period}] [get_ports drain_ready*]
set_input_delay {*}$core_gated -min 0 [get_ports drain_ready*]

# apply lane
# apply_ready leaves the partition's input register straight into the
# spine's sender logic, so the partition keeps 25% and the outside 75%.
set apply_inputs [get_ports {apply_valid apply_index* apply_pkts* apply_bytes* apply_epoch*}]
set_input_delay {*}$core_gated -max [expr {0.4 * $core_period}] $apply_inputs
set_input_delay {*}$core_gated -min 0 $apply_inputs
set_output_delay {*}$core_gated -max [expr {0.75 * $core_period}] [get_ports apply_ready]
set_output_delay {*}$core_gated -min 0 [get_ports apply_ready]
set_output_delay {*}$core_gated -max [expr {0.4 * $core_period}] [get_ports apply_done]
set_output_delay {*}$core_gated -min 0 [get_ports apply_done]

# epoch and wake
# clk_req feeds the enable of the partition's clock gate at the spine
# centre, up to a row and a half away and clocked ahead of the leaves, so
# the outside keeps 60% and the partition 40%.
set epoch_inputs [get_ports {epoch_open epoch_id*}]
set_input_delay {*}$core_gated -max [expr {0.4 * $core_period}] $epoch_inputs
set_input_delay {*}$core_gated -min 0 $epoch_inputs
set epoch_outputs [get_ports {swept_epoch* dirty}]
set_output_delay {*}$core_gated -max [expr {0.4 * $core_period}] $epoch_outputs
set_output_delay {*}$core_gated -min 0 $epoch_outputs
set_output_delay {*}$core_free -max [expr {0.6 * $core_period}] [get_ports clk_req]
set_output_delay {*}$core_free -min 0 [get_ports clk_req]

# register read
set read_inputs [get_ports {rd_req rd_addr*}]
set_input_delay {*}$core_gated -max [expr {0.4 * $core_period}] $read_inputs
set_input_delay {*}$core_gated -min 0 $read_inputs
set read_outputs [get_ports {rd_valid rd_data*}]
set_output_delay {*}$core_gated -max [expr {0.4 * $core_period}] $read_outputs
set_output_delay {*}$core_gated -min 0 $read_outputs

# memory test
set_input_delay {*}$core_gated -max [expr {0.4 * $core_period}] [get_ports bist_start]
set_input_delay {*}$core_gated -min 0 [get_ports bist_start]
set bist_outputs [get_ports {bist_done bist_fail*}]
set_output_delay {*}$core_gated -max [expr {0.4 * $core_period}] $bist_outputs
set_output_delay {*}$core_gated -min 0 $bist_outputs

# scan chains
set_input_delay {*}$core_gated -max [expr {0.4 * $core_period}] [get_ports test_scan_in*]
set_input_delay {*}$core_gated -min 0 [get_ports test_scan_in*]
set_output_delay {*}$core_gated -max [expr {0.4 * $core_period}] [get_ports test_scan_out*]
set_output_delay {*}$core_gated -min 0 [get_ports test_scan_out*]
