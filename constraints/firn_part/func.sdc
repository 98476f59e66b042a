# firn_part functional mode

# Case analysis: scan and memory test are off in functional operation.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set_case_analysis 0 [get_ports test_mbist]

set core_period 666
source constraints/firn_part/part.sdc
