diff --git a/rtl/tir_top.sv b/rtl/tir_top.sv
--- a/rtl/tir_top.sv
+++ b/rtl/tir_top.sv
@@ -393,6 +393,7 @@ module tir_top import tir_pkg::*; (
   logic [PHASES*SAMPLE_W-1:0] y;
   logic                       y_valid;
   logic                       y_marker;
+  logic                       y_clip;
   logic [LANES-1:0]           lane_valid;
   logic [LANES-1:0]           lane_marker;
 
@@ -405,6 +406,7 @@ module tir_top import tir_pkg::*; (
     .y           (y),
     .y_valid     (y_valid),
     .y_marker    (y_marker),
+    .y_clip      (y_clip),
     .lane_valid  (lane_valid),
     .lane_marker (lane_marker)
   );
@@ -477,6 +479,7 @@ module tir_top import tir_pkg::*; (
     .align_fails      (align_fails),
     .group_drops      (group_drops),
     .est_count        (est_count),
+    .y_clip           (y_clip),
     .est_gain         (est_gain),
     .est_phase        (est_phase),
     .phi_track        (phi_track)
diff --git a/rtl/top_ring.sv b/rtl/top_ring.sv
--- a/rtl/top_ring.sv
+++ b/rtl/top_ring.sv
@@ -39,6 +39,7 @@ module top_ring
   input  logic [15:0]   align_fails,
   input  logic [31:0]   group_drops,
   input  logic [31:0]   est_count,
+  input  logic          y_clip,           // flagged summed word, from the final add
   input  logic [319:0]  est_gain,         // lane k at 40k+39:40k
   input  logic [319:0]  est_phase,
   input  logic [127:0]  phi_track
@@ -52,6 +53,7 @@ module top_ring
   localparam int BANK_CMD_ADDR = 'h024;
   localparam int STATUS_ADDR = 'h030;
   localparam int EST_COUNT_ADDR = 'h033;
+  localparam int CLIP_COUNT_ADDR = 'h034;
   localparam int EST_GAIN_ADDR = 'h040;
   localparam int EST_PHASE_ADDR = 'h050;
   localparam int PHI_TRACK_ADDR = 'h060;
@@ -89,7 +91,7 @@ module top_ring
   localparam logic [0:CORE_RANGES-1][0:1][31:0] CORE_TABLE = '{
     //  first            last
     '{  UPDATE_ADDR,     BANK_CMD_ADDR        },
-    '{  STATUS_ADDR,     EST_COUNT_ADDR       },
+    '{  STATUS_ADDR,     CLIP_COUNT_ADDR      },
     '{  EST_GAIN_ADDR,   EST_PHASE_ADDR + 15  },
     '{  PHI_TRACK_ADDR,  PHI_TRACK_ADDR + 3   }
   };
@@ -201,6 +203,42 @@ module top_ring
     end
   end
 
+  // OUTPUT CLIPPING
+  // The flag crosses the die from the sum in its own register, so the count and the sticky bit
+  // sit here by the read multiplexer and only one bit travels.
+  logic        clip_seen;
+  logic        clip_clear;
+  logic        output_clipped;
+  logic [31:0] clip_count;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      clip_seen <= 1'b0;
+      clip_clear <= 1'b0;
+    end else begin
+      clip_seen <= y_clip;
+      clip_clear <= write_status & reg_wr_data[7];
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      output_clipped <= 1'b0;
+    end else if (clip_seen) begin
+      output_clipped <= 1'b1;
+    end else if (clip_clear) begin
+      output_clipped <= 1'b0;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      clip_count <= '0;
+    end else if (clip_seen && (clip_count != '1)) begin
+      clip_count <= clip_count + 32'd1;
+    end
+  end
+
   // READ-BACK
   logic [39:0] gain_word;
   logic [39:0] phase_word;
@@ -243,11 +281,12 @@ module top_ring
         endcase
       end
       3'd3: begin
-        case (reg_rd_addr[1:0])
-          2'd0: reg_rd_data = {25'b0, cfg_ready, bank_rejected, upd_rejected, reload_pending, bank_busy, upd_busy, aligned};
-          2'd1: reg_rd_data = {16'b0, align_fails};
-          2'd2: reg_rd_data = group_drops;
-          default: reg_rd_data = est_count;
+        case (reg_rd_addr[2:0])
+          3'd0: reg_rd_data = {24'b0, output_clipped, cfg_ready, bank_rejected, upd_rejected, reload_pending, bank_busy, upd_busy, aligned};
+          3'd1: reg_rd_data = {16'b0, align_fails};
+          3'd2: reg_rd_data = group_drops;
+          3'd3: reg_rd_data = est_count;
+          default: reg_rd_data = clip_count;
         endcase
       end
       3'd4, 3'd5: begin
diff --git a/rtl/top_sum.sv b/rtl/top_sum.sv
--- a/rtl/top_sum.sv
+++ b/rtl/top_sum.sv
@@ -8,6 +8,7 @@ module top_sum import tir_pkg::*; (
   output logic [PHASES*SAMPLE_W-1:0]    y,            // phase p at 12p+11:12p
   output logic                          y_valid,
   output logic                          y_marker,
+  output logic                          y_clip,       // a sample of this valid word saturated
   output logic [LANES-1:0]              lane_valid,   // input registers, cycle 6
   output logic [LANES-1:0]              lane_marker
 );
@@ -84,6 +85,7 @@ module top_sum import tir_pkg::*; (
   localparam int KEEP_W = ACC_W - SUM_SHIFT;
 
   logic [SAMPLE_W-1:0] rounded [PHASES];
+  logic [PHASES-1:0]   saturated;
 
   // The result fits 12 bits when the bits above its sign all equal the sign.
   always_comb begin
@@ -95,6 +97,7 @@ module top_sum import tir_pkg::*; (
       full = ACC_W'(signed'(half_west[p])) + ACC_W'(signed'(half_east[p])) + ROUND_HALF;
       total = full[ACC_W-1:SUM_SHIFT];
       fits = (total[KEEP_W-1:SAMPLE_W-1] == '0) | (total[KEEP_W-1:SAMPLE_W-1] == '1);
+      saturated[p] = !fits;
       if (fits) begin
         rounded[p] = total[SAMPLE_W-1:0];
       end else if (total[KEEP_W-1]) begin
@@ -121,4 +124,18 @@ module top_sum import tir_pkg::*; (
     end
   end
 
+  // Each sample's flag is registered beside its own final add, and only their OR leaves, so
+  // that no wide OR follows the adders in this cycle.
+  logic [PHASES-1:0] sample_clip;
+
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      sample_clip <= '0;
+    end else begin
+      sample_clip <= all_valid ? saturated : '0;
+    end
+  end
+
+  assign y_clip = |sample_clip;
+
 endmodule
