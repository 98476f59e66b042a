# firn_top, functional mode

set core_period 666
set reg_period 4000

# Mode pins are static, held by the test controller for the whole mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set_case_analysis 0 [get_ports test_mbist]

source [file join [file dirname [info script]] top.sdc]

# The chains move only in shift mode. Here test_scan_en is 0, so every scan
# flop takes its functional input and the scan pins carry no data.
set_false_path -from $scan_inputs
set_false_path -to $scan_outputs
