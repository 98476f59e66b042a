# firn_part settings shared by every stage

set design firn_part
set level_dir $::env(LEVEL_DIR)

# kit
set kit_vts {R L SL}
set kit_macros {fakeram7_256x32 fakeregfile_128x64}
set block_views {}
set flow_corners {SS FF}
set flow_sdc constraints/firn_part/part.sdc

# The x1p and xp sizes crowd the pins. Scan flops and clock gates are placed
# by the scan script and the top alone, and DFFHQx4 and DFFLQx4 have no
# scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# routing layers, M1 for cell pins only
set signal_layers M2-M6
set clock_layers M4-M6

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/pins.tcl
source flow/lib/spares.tcl

# spare cells
# The grid pitch is the longest change wire that timing at SS accepts, and
# the dense areas hold the registers of the likeliest fixes.
set spare_pitch 40.0
set spare_dense {u_part_control.* u_evt_in.* u_total_apply.* u_reg_read.*}
