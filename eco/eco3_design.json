{
 "top": "zbs_top",
 "files": [
  "build/eco3/src/rtl/zbs_sync2.v",
  "build/eco3/src/rtl/zbs_rst_sync.v",
  "build/eco3/src/rtl/zbs_icg.v",
  "build/eco3/src/rtl/zbs_sram_512x64.v",
  "build/eco3/src/rtl/zbs_sram_64x64.v",
  "build/eco3/src/rtl/zbs_sram_256x64.v",
  "build/eco3/src/rtl/zbs_mul_cs.v",
  "build/eco3/src/rtl/zbs_cmul_cs.v",
  "build/eco3/src/rtl/zbs_acc.v",
  "build/eco3/src/rtl/zbs_lane.v",
  "build/eco3/src/rtl/zbs_recip.v",
  "build/eco3/src/rtl/zbs_load.v",
  "build/eco3/src/rtl/zbs_rowfin.v",
  "build/eco3/src/rtl/zbs_chk.v",
  "build/eco3/src/rtl/zbs_conv.v",
  "build/eco3/src/rtl/zbs_bcast.v",
  "build/eco3/src/rtl/zbs_sp_in.v",
  "build/eco3/src/rtl/zbs_vo_out.v",
  "build/eco3/src/rtl/zbs_ahb_fe.v",
  "build/eco3/src/rtl/zbs_cdc_hs.v",
  "build/eco3/src/rtl/zbs_regs.v",
  "build/eco3/src/rtl/zbs_seq.v",
  "build/eco3/src/rtl/zbs_top.v"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "hclk",
   "period_ns": 13.333,
   "target_ns": 13.333
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "hresetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "zbs_tb",
  "files": [
   "build/eco3/src/tb/zbs_tb.sv"
  ],
  "inc": [
   "build/eco3/src/tb"
  ],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=converge",
   "+test=saturate",
   "+test=fault +seed=1",
   "+test=setpoints +seed=2",
   "+test=backpressure +seed=3",
   "+test=ahb +seed=4",
   "+test=reset_compute +seed=5",
   "+test=reset_fabric +seed=6",
   "+test=reset_sweep +seed=7",
   "+test=reset_both +seed=8",
   "+test=reset_both +seed=9"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/spec.rst",
 "model": "model/zbs_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x64_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/zbs_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cycles_per_iteration",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Low Cost Concurrent Test Implementation for Linear Digital Systems, section 3"
  ]
 }
}
