diff -ru a/rtl/tir_ring_node.sv b/rtl/tir_ring_node.sv
--- a/rtl/tir_ring_node.sv
+++ b/rtl/tir_ring_node.sv
@@ -434,10 +434,14 @@
     echo_seen_last <= echo_seen;
   end
 
-  // While held, the acknowledge copies the request, so nothing in flight is carried out.
+  // While held, the acknowledge copies the request, so nothing in flight is carried out. It
+  // moves only once the ring side echoes the hold, so the ring side never sees a dropped
+  // transfer acknowledged before it sees the hold.
   always_ff @(posedge core_clk) begin
     if (core_hold) begin
-      ack_toggle <= request_seen;
+      if (hold_request & echo_seen) begin
+        ack_toggle <= request_seen;
+      end
     end else if (action) begin
       ack_toggle <= !ack_toggle;
     end
