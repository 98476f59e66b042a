# firn_top settings shared by every stage

set design firn_top
set level_dir $::env(LEVEL_DIR)

# kit, with the partition as a hardened block
set kit_vts {R L SL}
set kit_macros {}
set part_master firn_part
set block_views [list $part_master $::env(PART_LEF) $::env(PART_LIB)]
set flow_corners {SS FF}

# The flow times the functional mode. Scan flops keep their hold checks on
# the scan inputs there, so chain hold is repaired too.
set flow_sdc constraints/firn_top/func.sdc

# The x1p and xp sizes crowd the pins. Scan flops and clock gates come from
# the netlist and the scan script alone, and DFFHQx4 and DFFLQx4 have no
# scan twin.
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}

# top signals up to M7, M8 and M9 for power
set signal_layers M2-M7
set clock_layers M4-M7

source flow/lib/kit.tcl
source flow/lib/report.tcl
source flow/lib/scan.tcl
source flow/lib/spares.tcl

# spare cells
# The grid pitch is the longest change wire that timing at SS accepts, and
# the dense areas hold the registers of the likeliest fixes: the epoch
# tracker, the BIST controller, the register port, and the merge tree with
# the crossbar.
set spare_pitch 40.0
set spare_dense {u_epoch_tracker.* u_mbist_ctrl.* {u_reg_core.* u_reg_if.*} u_merge_xbar.*}

# partition instances by index, from the trailing number of their names
proc partitions {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::part_master} continue
    if {![regexp {(\d+)$} [$inst getName] -> index]} {
      error "partition instance [$inst getName] has no index"
    }
    dict set found $index $inst
  }
  return [lsort -integer -stride 2 -index 0 $found]
}

proc microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}
