{
 "top": "tdp_top",
 "files": [
  "rtl/tdp_clock_gate.sv",
  "rtl/tdp_sram_512x64.sv",
  "rtl/tdp_sram_512x16.sv",
  "rtl/tdp_sram_64x64.sv",
  "rtl/tdp_cmul.sv",
  "rtl/tdp_phasor_gen.sv",
  "rtl/tdp_magnitude.sv",
  "rtl/tdp_lane.sv",
  "rtl/tdp_ingest.sv",
  "rtl/tdp_pulse_buffer.sv",
  "rtl/tdp_search_ctrl.sv",
  "rtl/tdp_plane_store.sv",
  "rtl/tdp_peak.sv",
  "rtl/tdp_threshold.sv",
  "rtl/tdp_report_out.sv",
  "rtl/tdp_axil_slave.sv",
  "rtl/tdp_regs.sv",
  "rtl/tdp_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.333,
   "target_ns": 8.333
  },
  {
   "port": "clk_cfg",
   "period_ns": 16.667,
   "target_ns": 16.667
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": true
 },
 "more_resets": [
  {
   "port": "rst_cfg_n",
   "active": "low",
   "sync": true
  }
 ],
 "bench": {
  "top": "tdp_tb",
  "files": [
   "model/tdp_model_pkg.sv",
   "tb/tdp_stimulus_pkg.sv",
   "tb/tdp_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=sustained",
   "+test=regs",
   "+test=midwindow",
   "+test=rates",
   "+test=backpressure",
   "+test=threshold",
   "+test=reset_core",
   "+test=reset_cfg",
   "+test=reset_min",
   "+test=reset_xfer",
   "+test=stop",
   "+test=plane"
  ]
 },
 "spec": "doc/interface.rst",
 "model": "model/tdp_model_pkg.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist",
  "RM_IHPSG13_1P_64x64_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/setup.tcl",
  "sdc": [
   "constraints/func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_cell_cycles",
  "claimed": 12288
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
