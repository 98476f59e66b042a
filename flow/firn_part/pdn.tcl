# firn_part power grid: M1/M2 rails, M5/M6 straps over cells and memories,
# supply pins on M6

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rows stop at every memory keep-out, and the rail stubs that run on past
# their last M5 strap starve the cells at their ends (a clock buffer there
# read 6 mV of drop at a 5.4 um pitch). A 2.7 um pitch keeps every stub
# short.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# The memories draw most of the partition's current on their M4 rails. A
# core strap that happened to cross a total macro fed it alone (8 mV of
# drop), so each memory gets straps of its own, clear of its pin edge.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeregfile_128x64} -halo {2.16 2.16 2.16 2.16}
# The memory pins on M4 are 96 nm tall, and the memories have no layout,
# so each via's M4 pad stands alone in the GDS. A 216 nm strap takes the
# kit's wide power via, whose pad grows to the pin's 96 nm, an even
# multiple of the minimum width that the M4 width rule forbids. On 120 nm
# straps the plain via array keeps one row and a 24 nm pad.
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.7
add_pdn_connect -grid memories -layers {M4 M5} -max_rows 1
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
