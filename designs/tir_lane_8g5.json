{
 "top": "tir_lane",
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
  "build/8g5/src/rtl/tir_lane.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "core_clk",
   "period_ns": 0.941176,
   "target_ns": 0.941176
  },
  {
   "port": "lane_rclk",
   "period_ns": 1.882353,
   "target_ns": 1.882353
  },
  {
   "port": "ring_clk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_lane_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "core_rst",
   "active": "high",
   "sync": true
  },
  {
   "port": "ring_rst",
   "active": "high",
   "sync": true
  }
 ],
 "bench": {
  "top": "tir_tb",
  "files": [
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
   "build/8g5/src/rtl/tir_top.sv",
   "build/8g5/src/rtl/models/fakeram_256x64.sv",
   "build/8g5/src/rtl/models/fakeregfile_128x64.sv",
   "build/8g5/src/tb/tir_model.sv",
   "build/8g5/src/tb/tir_tb.sv"
  ],
  "inc": [],
  "instance": "dut.u_lane_0",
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
 "macros": [],
 "platform": "asap7",
 "flow": {
  "config": "Makefile",
  "sdc": [
   "constraints/tir_lane.func.sdc",
   "constraints/tir_lane.shift.sdc"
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
