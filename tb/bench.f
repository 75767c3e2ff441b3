rtl/tir_pkg.sv
rtl/tir_sync.sv
rtl/tir_reset_sync.sv
rtl/tir_clock_gate.sv
rtl/lane_rx.sv
rtl/lane_ebuf.sv
rtl/lane_deskew.sv
rtl/lane_offset.sv
rtl/lane_fir.sv
rtl/tir_ring_node.sv
rtl/lane_ring.sv
rtl/tir_lane.sv
rtl/tir_coef_bank.sv
rtl/tir_fifo_ram.sv
rtl/top_ring.sv
rtl/top_ring_return.sv
rtl/top_align.sv
rtl/top_sum.sv
rtl/top_estimator.sv
rtl/top_coef_update.sv
rtl/top_packer.sv
rtl/top_ofifo.sv
rtl/tir_top.sv
rtl/models/fakeram_256x64.sv
rtl/models/fakeregfile_128x64.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tb/tir_model.sv
tb/tir_tb.sv
