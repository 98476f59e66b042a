# firn_part memory test mode, at core speed

# Case analysis: the memories run on their test side and scan is off.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports test_scan_en]
set_case_analysis 1 [get_ports test_mbist]

set core_period 666
source constraints/firn_part/part.sdc
