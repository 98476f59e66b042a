{
 "top": "firn_top",
 "files": [
  "build/eco/src/rtl/firn_pkg.sv",
  "build/eco/src/rtl/lib/firn_clock_gate.sv",
  "build/eco/src/rtl/lib/firn_regfile_128x64.sv",
  "build/eco/src/rtl/lib/firn_reset_sync.sv",
  "build/eco/src/rtl/lib/firn_sram_256x32.sv",
  "build/eco/src/rtl/lib/firn_sync.sv",
  "build/eco/src/rtl/part/drain_lane.sv",
  "build/eco/src/rtl/part/drain_sweep.sv",
  "build/eco/src/rtl/part/early_take.sv",
  "build/eco/src/rtl/part/evt_in.sv",
  "build/eco/src/rtl/part/part_bist.sv",
  "build/eco/src/rtl/part/part_control.sv",
  "build/eco/src/rtl/part/partial_bank.sv",
  "build/eco/src/rtl/part/reg_read.sv",
  "build/eco/src/rtl/part/sram_collar.sv",
  "build/eco/src/rtl/part/total_apply.sv",
  "build/eco/src/rtl/firn_part.sv",
  "build/eco/src/rtl/spine/apply_out.sv",
  "build/eco/src/rtl/spine/clk_root.sv",
  "build/eco/src/rtl/spine/epoch_tracker.sv",
  "build/eco/src/rtl/spine/inflight.sv",
  "build/eco/src/rtl/spine/lane_in.sv",
  "build/eco/src/rtl/spine/mbist_ctrl.sv",
  "build/eco/src/rtl/spine/merge_xbar.sv",
  "build/eco/src/rtl/spine/reg_core.sv",
  "build/eco/src/rtl/spine/reg_if.sv",
  "build/eco/src/rtl/spine/rst_sync.sv",
  "build/eco/src/rtl/spine/spine_edge.sv",
  "build/eco/src/rtl/spine/spine_skid.sv",
  "build/eco/src/rtl/spine/spine_sum8.sv",
  "build/eco/src/rtl/firn_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 0.709,
   "target_ns": 0.709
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
   "build/eco/src/model/firn_fault_pkg.sv",
   "build/eco/src/model/firn_model_pkg.sv",
   "build/eco/src/tb/firn_tb.sv"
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
 "model": "build/eco/src/model/firn_model_pkg.sv",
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
