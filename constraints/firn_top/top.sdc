# firn_top constraints shared by all modes, in ps and fF
set_units -time ps -capacitance fF

# core and register clocks
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg -period $reg_period [get_ports clk_reg]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# partition branches
# Each partition's gated branch passes through its clock gate at the root
# and its free branch leaves the root directly. Both stay clk_core with the
# tree's real latencies, so spine-to-partition paths are timed as one clock.

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# The timing views are written without driving cells, because a driving
# cell would be counted into every arc of the view.
set data_inputs [get_ports -filter "direction == input" {evt* reg_* rst_* test_*}]
if {![info exists no_driving_cell]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {clk_core clk_reg}]
}
set_load 4 [all_outputs]

# Port budgets count from the spine registers' mean clock arrival, which
# these procs find once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set reg_outside [at_mean_arrival clk_reg]

# register port, on the register clock
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 1600 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs
set_output_delay {*}$reg_outside -max 1600 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# event inputs, captured on each partition's free branch
# The 250 ps budget is the events row of the partition's budget table, so
# that the top and the partition read one figure.
source [file join [file dirname [info script]] .. firn_part budgets.tcl]
foreach {group direction clock unit least greatest ports} $port_budgets {
  if {$group eq "events"} {
    set event_budget $greatest
  }
}
set event_inputs [get_ports {evt*_valid evt*_id[*] evt*_len[*]}]
set_input_delay {*}$core_outside -max $event_budget $event_inputs
set_input_delay {*}$core_outside -min 0 $event_inputs

# epoch done, launched beside its pin
set_output_delay {*}$core_outside -max 390 [get_ports epoch_done]
set_output_delay {*}$core_outside -min 0 [get_ports epoch_done]

# Scan chains, with the tester's share of the 10 ns shift cycle. Spine
# chain 0 (port bit 64) holds the register side's flops on clk_reg, every
# other chain is on clk_core.
set scan_inputs [get_ports {test_scan_in[*]}]
set scan_outputs [get_ports {test_scan_out[*]}]
set core_scan_inputs {}
set core_scan_outputs {}
for {set bit 0} {$bit < [llength $scan_inputs]} {incr bit} {
  if {$bit != 64} {
    lappend core_scan_inputs [get_ports "test_scan_in\[$bit\]"]
    lappend core_scan_outputs [get_ports "test_scan_out\[$bit\]"]
  }
}
set_input_delay {*}$core_outside -max 4000 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 4000 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$reg_outside -max 4000 [get_ports {test_scan_in[64]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {test_scan_in[64]}]
set_output_delay {*}$reg_outside -max 4000 [get_ports {test_scan_out[64]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {test_scan_out[64]}]

set crossing_bound 666

# Register port handshake between clk_reg and clk_core. Request, acknowledge
# and busy pass through two-stage synchronizers, and address and data are held
# steady until the other side has seen the synchronized level, a register
# reset included. Each crossing is bounded to one core period so that held
# data settles before it is sampled, and hold is not checked because the
# launch and capture edges are unrelated.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]

# Both resets are asserted asynchronously and released through their own
# synchronizer, so the pins get a bound of one core period and no hold check.
set reset_inputs [get_ports {rst_core_n rst_reg_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# The BIST start pin comes from the tester with no relation to clk_core and is
# synchronized, so it is bounded like the resets. Done and fail are levels
# that the tester reads well after they settle, so they get the same bound.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports test_bist_start]
set_false_path -hold -from [get_ports test_bist_start]
set bist_results [get_ports {test_bist_done test_bist_fail}]
set_max_delay $crossing_bound -ignore_clock_latency -to $bist_results
set_false_path -hold -to $bist_results
