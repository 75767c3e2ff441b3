{
 "top": "tir_top",
 "files": [
  "build/8g5/src/rtl/tir_pkg.sv",
  "build/8g5/src/rtl/tir_sync.sv",
  "build/8g5/src/rtl/tir_reset_sync.sv",
  "build/8g5/src/rtl/tir_clock_gate.sv",
  "build/8g5/src/rtl/tir_ring_node.sv",
  "build/8g5/src/rtl/lane_ring.sv",
  "build/8g5/src/rtl/lane_rx.sv",
  "build/8g5/src/rtl/lane_ebuf.sv",
  "build/8g5/src/rtl/lane_deskew.sv",
  "build/8g5/src/rtl/lane_offset.sv",
  "build/8g5/src/rtl/lane_fir.sv",
  "build/8g5/src/rtl/tir_lane.sv",
  "build/8g5/src/rtl/tir_coef_bank.sv",
  "build/8g5/src/rtl/tir_fifo_ram.sv",
  "build/8g5/src/rtl/top_ring.sv",
  "build/8g5/src/rtl/top_ring_return.sv",
  "build/8g5/src/rtl/top_align.sv",
  "build/8g5/src/rtl/top_sum.sv",
  "build/8g5/src/rtl/top_estimator.sv",
  "build/8g5/src/rtl/top_coef_update.sv",
  "build/8g5/src/rtl/top_packer.sv",
  "build/8g5/src/rtl/top_ofifo.sv",
  "build/8g5/src/rtl/tir_top.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "lane_rclk_0",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_1",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_2",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_3",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_4",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_5",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_6",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "lane_rclk_7",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "acq_clk",
   "period_ns": 1.176471,
   "target_ns": 1.176471
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_core_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "rst_ring_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_acq_n",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_0",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_1",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_2",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_3",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_4",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_5",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_6",
   "active": "low",
   "sync": false
  },
  {
   "port": "rst_lane_n_7",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "tir_tb",
  "files": [
   "build/8g5/src/rtl/models/fakeram_256x64.sv",
   "build/8g5/src/rtl/models/fakeregfile_128x64.sv",
   "build/8g5/src/tb/tir_model.sv",
   "build/8g5/src/tb/tir_tb.sv"
  ],
  "inc": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=drift",
   "+test=deskew",
   "+test=reset_core",
   "+test=reset_ring",
   "+test=reset_acq",
   "+test=reset_lane",
   "+test=backpressure",
   "+test=coef",
   "+test=ring",
   "+test=estimator",
   "+test=reload"
  ],
  "timescale": "1ns/1ps"
 },
 "spec": "doc/specification.rst",
 "model": "build/8g5/src/tb/tir_model.sv",
 "macros": [
  "tir_lane",
  "fakeram_256x64",
  "fakeregfile_128x64"
 ],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tir_top.func.sdc",
   "constraints/tir_top.shift.sdc"
  ]
 },
 "goal": {
  "figure": "bench_samples_per_cycle",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "An 8-Gs/s 12-Bit TIADC System with Real-Time Broadband Mismatch Error Correction"
  ]
 }
}
