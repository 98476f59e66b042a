# firn_top, scan shift

set core_period 10000
set reg_period 10000

# Mode pins are static, held by the tester for the whole mode.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]
set_case_analysis 0 [get_ports test_mbist]

source [file join [file dirname [info script]] top.sdc]
