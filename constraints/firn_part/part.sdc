# firn_part constraints shared by all modes, in ps and fF
# The layout flow reads this file alone, with the test pins left free, so that
# one session times functional, BIST and shift paths together and repairs
# hold on the scan paths. The mode files set their period and case analysis,
# then source it.

if {![info exists core_period]} {
  set core_period 666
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
set mean_arrival [dict create clk_core [at_mean_arrival clk_core] clk_core_gated [at_mean_arrival clk_core_gated]]

# port budgets, from the table that the sign-off's port entries come from
source [file join [file dirname [info script]] budgets.tcl]
foreach {group direction clock unit least greatest ports} $port_budgets {
  if {$unit eq "%"} {
    set least [expr {$least / 100.0 * $core_period}]
    set greatest [expr {$greatest / 100.0 * $core_period}]
  }
  set_${direction}_delay {*}[dict get $mean_arrival $clock] -max $greatest [get_ports $ports]
  set_${direction}_delay {*}[dict get $mean_arrival $clock] -min $least [get_ports $ports]
}
