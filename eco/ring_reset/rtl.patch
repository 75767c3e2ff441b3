diff -ru a/rtl/tir_lane.sv b/rtl/tir_lane.sv
--- a/rtl/tir_lane.sv
+++ b/rtl/tir_lane.sv
@@ -46,7 +46,11 @@
     .rst_n_out (lane_rst_n)
   );
 
-  assign lane_rst = !lane_rst_n;
+  // The synchronizer asserts its output at once, so the buffer takes the reset through one
+  // more register in lane_rclk.
+  always_ff @(posedge lane_rclk) begin
+    lane_rst <= !lane_rst_n;
+  end
 
   // PIN REGISTERS
   logic        core_rst_pin;
diff -ru a/rtl/tir_ring_node.sv b/rtl/tir_ring_node.sv
--- a/rtl/tir_ring_node.sv
+++ b/rtl/tir_ring_node.sv
@@ -86,6 +86,7 @@
   logic [31:0]             setting_value [SETTINGS];
   logic [31:0]             setting_read;
   logic                    core_hit;
+  logic                    core_write_request; // a write of a core-side register
 
   logic [3:0]              status;
   logic [31:0]             read_data;
@@ -199,6 +200,7 @@
   assign core_held = hold_seen | hold_echo | pending_seen;
   assign channel_idle = (request_toggle == ack_seen);
   assign result_live = (result_age != '1);
+  assign core_write_request = in_target & in_write & core_hit & !(|setting_hit);
   assign write_repeat = done_valid & result_live & channel_write & (in_address == 10'(channel_address)) & (in_data == channel_data);
 
   // A core-side write is answered ok only when it is sent again after the core has carried
@@ -394,11 +396,13 @@
     end
   end
 
+  // A core-side write in the cycle the acknowledge returns is answered busy and changes nothing,
+  // so it keeps the fact. Any other request for the node drops it.
   always_ff @(posedge ring_clk) begin
     if (ring_rst | core_held) begin
       done_valid <= 1'b0;
     end else if (write_done) begin
-      done_valid <= core_done & !in_target;
+      done_valid <= core_done & !(in_target & !core_write_request);
     end else if (in_target) begin
       done_valid <= 1'b0;
     end
diff -ru a/rtl/tir_top.sv b/rtl/tir_top.sv
--- a/rtl/tir_top.sv
+++ b/rtl/tir_top.sv
@@ -73,14 +73,15 @@
   localparam int LANE_PS_W = PHASES * PS_W;
 
   // RESETS
-  // Every lane gets its own copy of core_rst and ring_rst, and all copies leave reset together.
-  // The acquisition side takes its synchronizer's output directly, so that acq_valid falls at
-  // the first acq_clk edge of a reset.
+  // Each synchronizer asserts its output at once, so every domain takes its reset through one
+  // more register in its own clock before any logic sees it. Every lane gets its own copy of
+  // core_rst and ring_rst, and all copies leave reset together.
   logic             core_rst_n_sync;
   logic             ring_rst_n_sync;
   logic             acq_rst_n_sync;
   logic             core_rst;
   logic             ring_rst;
+  logic             acq_rst_n;
   logic [LANES-1:0] lane_core_rst;
   logic [LANES-1:0] lane_ring_rst;
 
@@ -112,6 +113,10 @@
     lane_ring_rst <= {LANES{~ring_rst_n_sync}};
   end
 
+  always_ff @(posedge acq_clk) begin
+    acq_rst_n <= acq_rst_n_sync;
+  end
+
   // LANE SIGNALS
   logic [LANES*LANE_PS_W-1:0]  ps_data;
   logic [LANES-1:0]            ps_valid;
@@ -597,7 +602,7 @@
     .free         (fifo_free),
     .acq_in_reset (acq_in_reset),
     .acq_clk      (acq_clk),
-    .acq_rst_n    (acq_rst_n_sync),
+    .acq_rst_n    (acq_rst_n),
     .acq_data     (acq_data),
     .acq_first    (acq_first),
     .acq_valid    (acq_valid),
diff -ru a/rtl/top_ofifo.sv b/rtl/top_ofifo.sv
--- a/rtl/top_ofifo.sv
+++ b/rtl/top_ofifo.sv
@@ -10,7 +10,7 @@
   output logic         acq_in_reset,    // write side held: acquisition reset seen, or a flush
   // READ SIDE, ACQ_CLK
   input  logic         acq_clk,
-  input  logic         acq_rst_n,       // from the acquisition reset synchronizer
+  input  logic         acq_rst_n,       // acquisition reset, registered in acq_clk
   output logic [127:0] acq_data,
   output logic         acq_first,
   output logic         acq_valid,
