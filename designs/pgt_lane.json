{
 "top": "pgt_lane",
 "files": [
  "rtl/common/pgt_clock_gate.v",
  "rtl/common/pgt_mbist.v",
  "rtl/common/pgt_sram_1p_512x32.v",
  "rtl/common/pgt_sram_2p_512x32.v",
  "rtl/lane/pgt_cordic.v",
  "rtl/lane/pgt_derotator.v",
  "rtl/lane/pgt_gain_store.v",
  "rtl/lane/pgt_gain_update.v",
  "rtl/lane/pgt_lane.v",
  "rtl/lane/pgt_lane_core.v",
  "rtl/lane/pgt_lane_input.v",
  "rtl/lane/pgt_lane_output.v",
  "rtl/lane/pgt_mult_pool.v",
  "rtl/lane/pgt_multiplier.v",
  "rtl/lane/pgt_pilot_unit.v",
  "rtl/lane/pgt_slicer.v",
  "rtl/lane/pgt_slot_records.v",
  "rtl/lane/pgt_symbol_store.v",
  "rtl/lane/pgt_walker.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "pgt_tb",
  "files": [
   "rtl/common/pgt_reset_sync.v",
   "rtl/common/pgt_sync.v",
   "rtl/common/pgt_clock_mux.v",
   "rtl/common/pgt_sram_1p_256x64.v",
   "rtl/top/pgt_apb.v",
   "rtl/top/pgt_clock_ctrl.v",
   "rtl/top/pgt_datapath.v",
   "rtl/top/pgt_fit.v",
   "rtl/top/pgt_in_dist.v",
   "rtl/top/pgt_map_reader.v",
   "rtl/top/pgt_out_merge.v",
   "rtl/top/pgt_pilot_plan.v",
   "rtl/top/pgt_regs.v",
   "rtl/top/pgt_rxmer.v",
   "rtl/top/pgt_tap.v",
   "rtl/top/pgt_top.v",
   "tb/pgt_tb.sv"
  ],
  "inc": [
   "tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=drift",
   "+test=stall",
   "+test=edge",
   "+test=idle",
   "+test=apb",
   "+test=resets",
   "+test=tap",
   "+test=gap",
   "+test=modes",
   "+test=fit",
   "+test=rxmer_mer_ready"
  ],
  "timescale": "1ns/1ps",
  "instance": "dut.u_lane0"
 },
 "spec": "doc/specification.rst",
 "model": "model/pgt_model.py",
 "macros": [
  "RM_IHPSG13_2P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "tools/flow.mk",
  "sdc": [
   "constraints/pgt_lane.sdc"
  ]
 },
 "goal": {
  "figure": "bench_clear_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Design of Body Channel Communication Emulation Platform"
  ]
 }
}
