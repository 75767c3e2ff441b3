--- a/tb/tir_tb.sv
+++ b/tb/tir_tb.sv
@@ -2441,6 +2441,182 @@
       end
     endtask
 
+    // WRITES AGAINST A CORE RESET IN A CROSSING ORDER
+    // A write of the top's bank window and a write of lane 0's STATUS are taken by their nodes at
+    // the same ring edge, and rst_core_n falls step half core cycles after that edge. The steps
+    // run from before either core side sees the request until both cores have carried out their
+    // write, since the reset reaches a lane one core cycle later than the top. Odd steps write
+    // BANK_CMD with a write command of bank 0 word 0, even steps BANK_DATA_LO. Each write is sent
+    // again in the fourth ring cycle and then once per answer until it is not busy, which must be
+    // in reset. Once the reset is over, the same write is sent again until it is not busy. It must
+    // be answered in reset and leave the bank window and bank 0 word 0 as the reset and the first
+    // write left them. A STATUS write of 0 clears nothing, so the lane's write is judged by its
+    // answers alone.
+    localparam int ORDER_FIRST_STEP = -5;
+    localparam int ORDER_LAST_STEP = 7;
+
+    // Only a synchronizer model that delays some crossings of the ring nodes changes the order.
+    // A run takes its order from +crossing_order=N, as the model does, and names it.
+    localparam int ORDER_DELIVERED = 0;
+    localparam int ORDER_HOLD_LATE = 1;
+    localparam int ORDER_ACK_LATE = 2;
+
+    int crossing_order = ORDER_DELIVERED;
+
+    function automatic string order_name(int order);
+      case (order)
+        ORDER_HOLD_LATE: return "hold and pending crossings late";
+        ORDER_ACK_LATE: return "acknowledge crossing late";
+        default: return "crossings as delivered";
+      endcase
+    endfunction
+
+    // Sends the write again in the fourth ring cycle after the first, then once per answer while
+    // it is busy, and returns the first and the last answer.
+    task automatic repeat_while_busy(int hop, logic [9:0] address, logic [31:0] value, int first, output longint sent,
+                                     output int first_status, output int last_status);
+      int ticket;
+      logic [31:0] data;
+      while (!ring_sent.exists(first) || ring_cycle < ring_sent[first] + 4) begin
+        @(negedge ring_clk);
+      end
+      sent = ring_sent[first];
+      ticket = ring_post(hop, RING_OP_WRITE, address, value);
+      ring_wait(first, first_status, data);
+      for (int attempt = 0; attempt < 40; attempt++) begin
+        ring_wait(ticket, last_status, data);
+        if (last_status != RING_ST_BUSY) begin
+          break;
+        end
+        ticket = ring_post(hop, RING_OP_WRITE, address, value);
+      end
+    endtask
+
+    // Sends the write until it is not busy, which must be in reset.
+    task automatic write_after_replay(int hop, logic [9:0] address, logic [31:0] value, string what);
+      int status;
+      logic [31:0] data;
+      for (int attempt = 0; attempt < 20; attempt++) begin
+        ring_access(hop, RING_OP_WRITE, address, value, status, data);
+        if (status != RING_ST_BUSY) begin
+          break;
+        end
+      end
+      if (status != RING_ST_IN_RESET) begin
+        fail($sformatf("%s: hop %0d write of 0x%03h sent again after the replay answered %s, expected in reset", what,
+                       hop, address, status_name(status)));
+      end
+    endtask
+
+    task automatic write_against_reset_order(int order, bit command, int step);
+      string what;
+      logic [9:0] address;
+      logic [31:0] value;
+      logic [31:0] window;
+      logic [63:0] seen;
+      longint first_sent;
+      longint pin_ps;
+      longint since_edge;
+      realtime rise;
+      int top_first;
+      int lane_first;
+      longint top_sent;
+      longint lane_sent;
+      int top_answers [2];
+      int lane_answers [2];
+      address = command ? TOP_BANK_CMD : TOP_BANK_DATA_LO;
+      value = 32'h3;
+      what = $sformatf("writes against a core reset at %0d half core cycles (top address 0x%03h), %s", step, address,
+                       order_name(order));
+      if (command) begin
+        do begin
+          window = rand32();
+        end while (window == '0 || window == bank_zero[31:0]);
+        top_write(TOP_BANK_DATA_LO, window);
+      end else begin
+        do begin
+          value = rand32();
+        end while (value == '0);
+      end
+
+      // The lane's write leaves one ring cycle ahead of the top's, so both nodes take theirs at the
+      // same edge. A pin edge that would fall just after a core_clk edge moves ahead of it.
+      @(posedge ring_clk);
+      #(ps(1000));
+      first_sent = ring_cycle;
+      pin_ps = ring_edge_ps + 2 * ring_period_ps + step * core_period_ps / 2;
+      since_edge = floor_mod(pin_ps - core_edge_ps, core_period_ps);
+      if (since_edge < EDGE_LEAD_PS) begin
+        pin_ps -= since_edge + EDGE_LEAD_PS;
+      end
+      lane_first = ring_post(1, RING_OP_WRITE, LANE_STATUS, 32'h0);
+      top_first = ring_post(0, RING_OP_WRITE, address, value);
+      fork
+        begin
+          #(ps(int'(pin_ps - longint'(now_ns() * 1000.0))));
+          rst_core_n = 1'b0;
+          clip_core_reset();
+          acq_in_reset = 1;
+          bank_data_known = 0;
+          wait_core(rand_range(30, 50));
+          @(negedge core_clk);
+          rst_core_n = 1'b1;
+          rise = $realtime;
+          acq_in_reset = 0;
+          acq_reframe = 1;
+        end
+        repeat_while_busy(1, LANE_STATUS, 32'h0, lane_first, lane_sent, lane_answers[0], lane_answers[1]);
+        repeat_while_busy(0, address, value, top_first, top_sent, top_answers[0], top_answers[1]);
+      join
+      if (lane_sent != first_sent || top_sent != first_sent + 1) begin
+        fail($sformatf("%s: bench sent the first requests in ring cycles %0d and %0d, not %0d and %0d", what, lane_sent,
+                       top_sent, first_sent, first_sent + 1));
+      end
+      if (top_answers[0] != RING_ST_BUSY || lane_answers[0] != RING_ST_BUSY) begin
+        fail($sformatf("%s: first requests answered %s at the top and %s at lane 0, expected busy", what,
+                       status_name(top_answers[0]), status_name(lane_answers[0])));
+      end
+      if (top_answers[1] != RING_ST_IN_RESET || lane_answers[1] != RING_ST_IN_RESET) begin
+        fail($sformatf("%s: writes sent again answered %s at the top and %s at lane 0, expected in reset", what,
+                       status_name(top_answers[1]), status_name(lane_answers[1])));
+      end
+
+      if ($realtime < rise + RESET_REACH * ps(core_period_ps) + 3 * ps(ring_period_ps)) begin
+        #(rise + RESET_REACH * ps(core_period_ps) + 3 * ps(ring_period_ps) - $realtime);
+      end
+      fork
+        write_after_replay(1, LANE_STATUS, 32'h0, what);
+        write_after_replay(0, address, value, what);
+      join
+
+      // A word that a command wrote from the reset window is put back, so that later steps are
+      // judged alone.
+      if (command) begin
+        bank_read(0, 0, seen);
+        if (seen !== bank_zero && seen[31:0] !== window) begin
+          fail($sformatf("%s: bank 0 word 0 reads 0x%016h, expected 0x%016h or low half 0x%08h", what, seen, bank_zero,
+                         window));
+          top_write(TOP_BANK_DATA_LO, window);
+          top_write(TOP_BANK_CMD, 32'h3);
+          seen[31:0] = window;
+        end
+        bank_zero = seen;
+      end else begin
+        top_read(TOP_BANK_DATA_LO, window);
+        if (window !== '0) begin
+          fail($sformatf("%s: BANK_DATA_LO reads 0x%08h after the reset, expected 0", what, window));
+        end
+      end
+    endtask
+
+    task automatic writes_against_reset_orders();
+      for (int step = ORDER_FIRST_STEP; step <= ORDER_LAST_STEP; step++) begin
+        write_against_reset_order(crossing_order, step % 2 != 0, step);
+      end
+      note($sformatf("writes against a core reset: %0d steps, %s", ORDER_LAST_STEP - ORDER_FIRST_STEP + 1,
+                     order_name(crossing_order)));
+    endtask
+
     // The output is stopped, so that no reload follows the resets. A last update leaves every
     // lane's shadow and active sets equal, and the output resumes with them.
     task automatic commands_against_reset();
@@ -2451,11 +2627,17 @@
       shadow_zero = model.coefs_now(0)[31:0];
       active_zero = shadow_zero;
       commands_in_reset = 0;
-      for (int offset = 0; offset < 8; offset++) begin
-        command_against_reset(1, offset);
-        command_against_reset(0, offset);
+      if (crossing_order == ORDER_DELIVERED) begin
+        for (int offset = 0; offset < 8; offset++) begin
+          command_against_reset(1, offset);
+          command_against_reset(0, offset);
+        end
+        note($sformatf("commands against a core reset: %0d of 16 answered in reset and sent again", commands_in_reset));
+      end else begin
+        bank_read(0, 0, bank_zero);
+        bank_zero_known = 1;
       end
-      note($sformatf("commands against a core reset: %0d of 16 answered in reset and sent again", commands_in_reset));
+      writes_against_reset_orders();
       for (int k = 0; k < LANES; k++) begin
         model.set_coefs(k, model.update_set(k, lane_sets[k], lane_phi[k]), min_src_index());
       end
@@ -2529,10 +2711,23 @@
       wait_core(rand_range(1000, 3000));
       core_reset(300, "core reset");
       wait_groups(100, 2000, "after core reset");
-      core_reset_sweep();
-      wait_groups(100, 2000, "after the core reset release sweep");
-      core_reset_twice("second core reset in the first one's handshake");
-      wait_groups(100, 2000, "after the second core reset");
+
+      // A run in a crossing order other than the delivered one checks the writes against a core
+      // reset alone. The release sweep and the second reset check the nodes' answers to the ring
+      // cycle, which a late crossing moves, and the commands against a core reset are checked in
+      // the delivered order only.
+      if (!$value$plusargs("crossing_order=%d", crossing_order)) begin
+        crossing_order = ORDER_DELIVERED;
+      end
+      if (crossing_order == ORDER_DELIVERED) begin
+        core_reset_sweep();
+        wait_groups(100, 2000, "after the core reset release sweep");
+        core_reset_twice("second core reset in the first one's handshake");
+        wait_groups(100, 2000, "after the second core reset");
+      end else begin
+        note($sformatf("%s: core reset release sweep, second core reset and commands against a core reset left out",
+                       order_name(crossing_order)));
+      end
       commands_against_reset();
       wait_groups(100, 2000, "after commands against a core reset");
       check_settings_readback("after core reset");
--- a/tb/tir_sync_order.sv
+++ b/tb/tir_sync_order.sv
@@ -0,0 +1,41 @@
+// Synchronizer model that resolves chosen ring node crossings one cycle late.
+module tir_sync #(
+  parameter int WIDTH = 1,
+  parameter int STAGES = 2
+) (
+  input  logic             clk,
+  input  logic [WIDTH-1:0] d,
+  output logic [WIDTH-1:0] q
+);
+
+  // ORDER FROM THE RUN
+  // Order 1 delays the hold and pending crossings, order 2 the acknowledge crossing, as a first
+  // flop that resolved a cycle late would. Every other instance keeps the real depth.
+  int order = 0;
+  string path;
+  bit late = 0;
+
+  function automatic bit ends_with(string text, string tail);
+    return text.len() >= tail.len() && text.substr(text.len() - tail.len(), text.len() - 1) == tail;
+  endfunction
+
+  initial begin
+    path = $sformatf("%m");
+    void'($value$plusargs("crossing_order=%d", order));
+    late = order == 1 && (ends_with(path, "u_hold_sync") || ends_with(path, "u_pending_sync"))
+        || order == 2 && ends_with(path, "u_ack_sync");
+  end
+
+  // FLOPS
+  logic [WIDTH-1:0] stage [STAGES+1];
+
+  always_ff @(posedge clk) begin
+    stage[0] <= d;
+    for (int i = 1; i <= STAGES; i++) begin
+      stage[i] <= stage[i-1];
+    end
+  end
+
+  assign q = late ? stage[STAGES] : stage[STAGES-1];
+
+endmodule
