// Bench on the RTL for our own simulator runs, from the project root
rtl/firn_pkg.sv
rtl/lib/firn_clock_gate.sv
rtl/lib/firn_regfile_128x64.sv
rtl/lib/firn_reset_sync.sv
rtl/lib/firn_sram_256x32.sv
rtl/lib/firn_sync.sv
rtl/part/drain_lane.sv
rtl/part/drain_sweep.sv
rtl/part/early_take.sv
rtl/part/evt_in.sv
rtl/part/part_bist.sv
rtl/part/part_control.sv
rtl/part/partial_bank.sv
rtl/part/reg_read.sv
rtl/part/sram_collar.sv
rtl/part/total_apply.sv
rtl/firn_part.sv
rtl/spine/apply_out.sv
rtl/spine/clk_root.sv
rtl/spine/epoch_tracker.sv
rtl/spine/inflight.sv
rtl/spine/lane_in.sv
rtl/spine/mbist_ctrl.sv
rtl/spine/merge_xbar.sv
rtl/spine/reg_core.sv
rtl/spine/reg_if.sv
rtl/spine/rst_sync.sv
rtl/spine/spine_edge.sv
rtl/spine/spine_skid.sv
rtl/spine/spine_sum8.sv
rtl/firn_top.sv
rtl/macros/fakeram7_256x32.sv
rtl/macros/fakeregfile_128x64.sv
tb/cells/ICGx2_ASAP7_75t_R.sv
model/firn_fault_pkg.sv
model/firn_model_pkg.sv
tb/firn_tb.sv
