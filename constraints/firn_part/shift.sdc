# firn_part scan shift mode

# Case analysis: both clocks shift the chains at 100 MHz with memory test off.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports test_scan_en]
set_case_analysis 0 [get_ports test_mbist]

set core_period 10000
source constraints/firn_part/part.sdc
