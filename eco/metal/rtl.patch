diff --git a/rtl/top_ring.sv b/rtl/top_ring.sv
--- a/rtl/top_ring.sv
+++ b/rtl/top_ring.sv
@@ -205,7 +205,8 @@
 
   // OUTPUT CLIPPING
   // The flag crosses the die from the sum in its own register, so the count and the sticky bit
-  // sit here by the read multiplexer and only one bit travels.
+  // sit here by the read multiplexer and only one bit travels. A word counts only while run is
+  // set in the cycle it leaves the final add, the cycle in which the packer reads run too.
   logic        clip_seen;
   logic        clip_clear;
   logic        output_clipped;
@@ -216,7 +217,7 @@
       clip_seen <= 1'b0;
       clip_clear <= 1'b0;
     end else begin
-      clip_seen <= y_clip;
+      clip_seen <= y_clip & cfg_run;
       clip_clear <= write_status & reg_wr_data[7];
     end
   end
