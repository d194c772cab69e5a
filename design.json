{
 "top": "brx",
 "files": [
  "rtl/reset_sync.sv",
  "rtl/reset_edge.sv",
  "rtl/sync2.sv",
  "rtl/cgate.sv",
  "rtl/sram_sp.sv",
  "rtl/rx_in.sv",
  "rtl/chan_pfb.sv",
  "rtl/chan_fft.sv",
  "rtl/live_out.sv",
  "rtl/det.sv",
  "rtl/acq.sv",
  "rtl/hist_slice.sv",
  "rtl/canc_lane.sv",
  "rtl/canc_sched.sv",
  "rtl/replay.sv",
  "rtl/axi_regs.sv",
  "rtl/jtag_tap.sv",
  "rtl/mbist.sv",
  "rtl/brx.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "axi_aclk",
   "period_ns": 16.666,
   "target_ns": 16.666
  },
  {
   "port": "tck",
   "period_ns": 40.0,
   "target_ns": 40.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "axi_aresetn",
   "active": "low",
   "sync": false
  },
  {
   "port": "trst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "brx_tb",
  "files": [
   "tb/brx_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
  ],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=live",
   "+test=detect",
   "+test=acquire",
   "+test=cancel",
   "+test=axi",
   "+test=resets",
   "+test=backpressure",
   "+test=overflow",
   "+test=timing",
   "+test=mbist",
   "+test=late_frames"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/plan.rst",
 "model": "model/brx_model.py",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_256x48_c2_bm_bist",
  "RM_IHPSG13_1P_256x32_c2_bm_bist",
  "RM_IHPSG13_1P_256x16_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/brx_func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}