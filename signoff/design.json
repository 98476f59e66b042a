{
 "top": "firn_top",
 "files": [
  "rtl/firn_pkg.sv",
  "rtl/lib/firn_clock_gate.sv",
  "rtl/lib/firn_regfile_128x64.sv",
  "rtl/lib/firn_reset_sync.sv",
  "rtl/lib/firn_sram_256x32.sv",
  "rtl/lib/firn_sync.sv",
  "rtl/part/drain_lane.sv",
  "rtl/part/drain_sweep.sv",
  "rtl/part/early_take.sv",
  "rtl/part/evt_in.sv",
  "rtl/part/part_bist.sv",
  "rtl/part/part_control.sv",
  "rtl/part/partial_bank.sv",
  "rtl/part/reg_read.sv",
  "rtl/part/sram_collar.sv",
  "rtl/part/total_apply.sv",
  "rtl/firn_part.sv",
  "rtl/spine/apply_out.sv",
  "rtl/spine/clk_root.sv",
  "rtl/spine/epoch_tracker.sv",
  "rtl/spine/inflight.sv",
  "rtl/spine/lane_in.sv",
  "rtl/spine/mbist_ctrl.sv",
  "rtl/spine/merge_xbar.sv",
  "rtl/spine/reg_core.sv",
  "rtl/spine/reg_if.sv",
  "rtl/spine/rst_sync.sv",
  "rtl/spine/spine_edge.sv",
  "rtl/spine/spine_skid.sv",
  "rtl/spine/spine_sum8.sv",
  "rtl/firn_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.666,
   "target_ns": 0.666
  },
  {
   "port": "clk_reg",
   "period_ns": 4.0,
   "target_ns": 4.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_reg_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "firn_tb",
  "files": [
   "model/firn_fault_pkg.sv",
   "model/firn_model_pkg.sv",
   "tb/firn_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=idle",
   "+test=latency,dirty,lanes,bist_results",
   "+test=bist",
   "+test=registers,requests,handshake",
   "+test=hot,hot_rows",
   "+test=shard,takes",
   "+test=merge,neighbours",
   "+test=resets,clear_writes",
   "+test=sweep,reset_edge",
   "+test=wake",
   "+test=resets,reset_edge +seed=2"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/interface.rst",
 "model": "model/firn_model_pkg.sv",
 "macros": [
  "fakeram7_256x32",
  "fakeregfile_128x64",
  "firn_part"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/firn_top/top.mk",
  "sdc": [
   "constraints/firn_top/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_epoch_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}