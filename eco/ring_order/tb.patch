--- a/tb/tir_tb.sv
+++ b/tb/tir_tb.sv
@@ -715,6 +715,42 @@
     end
   endtask
 
+  // RING NODE CROSSING ORDER
+  // The acknowledge, hold and pending crossings of a node resolve in the same ring cycle in
+  // simulation. As crossing_order asks, the module bound below into the top's and the lanes' ring
+  // wrappers makes the node see its hold and pending crossings, or its acknowledge crossing, one
+  // ring cycle late, as a synchronizer one flop longer would, and it counts the node's core-side
+  // writes of one address. It is bound rather than reached by path, so that the bench still builds
+  // on a flat netlist of the top, where only the lanes, simulated from their RTL, have it.
+  localparam int ORDER_DELIVERED = 0;
+  localparam int ORDER_HOLD_LATE = 1;
+  localparam int ORDER_ACK_LATE = 2;
+
+  int crossing_order = ORDER_DELIVERED;
+  logic [9:0] top_watched = TOP_BANK_DATA_LO;
+  int top_core_writes = 0;                    // of top_watched at the top node
+  int lane_core_writes = 0;                   // of STATUS at all lane nodes
+
+  bind top_ring tir_tb_crossing_order #(.LANE(0)) u_crossing_order (
+    .ring_clk      (ring_clk),
+    .core_clk      (core_clk),
+    .hold_first    (u_node.u_hold_sync.stage[0]),
+    .pending_first (u_node.u_pending_sync.stage[0]),
+    .ack_first     (u_node.u_ack_sync.stage[0]),
+    .reg_wr        (u_node.reg_wr),
+    .reg_wr_addr   (u_node.reg_wr_addr)
+  );
+
+  bind lane_ring tir_tb_crossing_order #(.LANE(1)) u_crossing_order (
+    .ring_clk      (ring_clk),
+    .core_clk      (core_clk),
+    .hold_first    (u_node.u_hold_sync.stage[0]),
+    .pending_first (u_node.u_pending_sync.stage[0]),
+    .ack_first     (u_node.u_ack_sync.stage[0]),
+    .reg_wr        (u_node.reg_wr),
+    .reg_wr_addr   (u_node.reg_wr_addr)
+  );
+
   // ACQUISITION SINK AND OUTPUT CHECK
   function automatic void tracking_hook();
     longint window_end;
@@ -2441,6 +2477,192 @@
       end
     endtask
 
+    // WRITES AGAINST A CORE RESET IN EACH CROSSING ORDER
+    // A write of the top's bank window and a write of lane 0's STATUS are taken by their nodes at
+    // the same ring edge, and rst_core_n falls step half core cycles after that edge. The steps
+    // run from before either core side sees the request until both cores have carried out their
+    // write, since the reset reaches a lane one core cycle later than the top. Odd steps write
+    // BANK_CMD with a write command of bank 0 word 0, even steps BANK_DATA_LO. Each write is sent
+    // again in the fourth ring cycle and then once per answer until it is not busy, which must be
+    // in reset. Once the reset is over, the same write is sent again until it is not busy. It must
+    // be answered in reset, reach no core register of that address, and leave the bank window and
+    // bank 0 word 0 as the reset and the first write left them. A STATUS write of 0 clears nothing.
+    localparam int ORDER_FIRST_STEP = -5;
+    localparam int ORDER_LAST_STEP = 7;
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
+    // Sends the write until it is not busy. It must be answered in reset, and the node's core must
+    // carry out no write of that address meanwhile.
+    task automatic write_after_replay(int hop, logic [9:0] address, logic [31:0] value, string what);
+      int status;
+      logic [31:0] data;
+      int writes_before;
+      writes_before = hop == 0 ? top_core_writes : lane_core_writes;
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
+      if ((hop == 0 ? top_core_writes : lane_core_writes) != writes_before) begin
+        fail($sformatf("%s: hop %0d write of 0x%03h sent again after the replay was carried out in the core", what, hop,
+                       address));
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
+      top_watched = address;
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
+    // +crossing_order=N runs the sweep in that order alone.
+    task automatic writes_against_reset_orders();
+      int orders [$];
+      int order;
+      orders = '{ORDER_DELIVERED, ORDER_HOLD_LATE, ORDER_ACK_LATE};
+      if ($value$plusargs("crossing_order=%d", order)) begin
+        orders = '{order};
+      end
+      foreach (orders[i]) begin
+        crossing_order = orders[i];
+        for (int step = ORDER_FIRST_STEP; step <= ORDER_LAST_STEP; step++) begin
+          write_against_reset_order(orders[i], step % 2 != 0, step);
+        end
+      end
+      crossing_order = ORDER_DELIVERED;
+      note($sformatf("writes against a core reset: %0d steps in %0d crossing orders", ORDER_LAST_STEP - ORDER_FIRST_STEP + 1,
+                     orders.size()));
+    endtask
+
     // The output is stopped, so that no reload follows the resets. A last update leaves every
     // lane's shadow and active sets equal, and the output resumes with them.
     task automatic commands_against_reset();
@@ -2456,6 +2678,7 @@
         command_against_reset(0, offset);
       end
       note($sformatf("commands against a core reset: %0d of 16 answered in reset and sent again", commands_in_reset));
+      writes_against_reset_orders();
       for (int k = 0; k < LANES; k++) begin
         model.set_coefs(k, model.update_set(k, lane_sets[k], lane_phi[k]), min_src_index());
       end
@@ -4982,3 +5205,74 @@
   end
 
 endmodule
+
+// Late crossings and a count of core-side writes for the ring node u_node of the wrapper that
+// this module is bound into.
+module tir_tb_crossing_order #(
+  parameter bit LANE = 0
+) (
+  input logic       ring_clk,
+  input logic       core_clk,
+  input logic       hold_first,               // first flop of each synchronizer
+  input logic       pending_first,
+  input logic       ack_first,
+  input logic       reg_wr,
+  input logic [9:0] reg_wr_addr
+);
+
+  // Each late copy starts from the first flop of the node's own synchronizer, whose output the
+  // bench overrides.
+  logic hold_copy;
+  logic pending_copy;
+  logic ack_copy;
+  logic hold_late;
+  logic pending_late;
+  logic ack_late;
+
+  always @(posedge ring_clk) begin
+    hold_copy <= hold_first;
+    pending_copy <= pending_first;
+    ack_copy <= ack_first;
+    hold_late <= hold_copy;
+    pending_late <= pending_copy;
+    ack_late <= ack_copy;
+  end
+
+  // A force here puts force logic into all eight lanes in Verilator, which slows every run by
+  // about a fifth, so there the late value is written into the synchronizer's last flop at each
+  // falling edge, between the node's sampling edges. The standard does not allow that second
+  // writer, so other simulators force the node's input.
+`ifdef VERILATOR
+  always @(negedge ring_clk) begin
+    if (tir_tb.crossing_order == tir_tb.ORDER_HOLD_LATE) begin
+      u_node.u_hold_sync.stage[1] = hold_late;
+      u_node.u_pending_sync.stage[1] = pending_late;
+    end else if (tir_tb.crossing_order == tir_tb.ORDER_ACK_LATE) begin
+      u_node.u_ack_sync.stage[1] = ack_late;
+    end
+  end
+`else
+  always @(tir_tb.crossing_order) begin
+    release u_node.hold_seen;
+    release u_node.pending_seen;
+    release u_node.ack_seen;
+    if (tir_tb.crossing_order == tir_tb.ORDER_HOLD_LATE) begin
+      force u_node.hold_seen = hold_late;
+      force u_node.pending_seen = pending_late;
+    end else if (tir_tb.crossing_order == tir_tb.ORDER_ACK_LATE) begin
+      force u_node.ack_seen = ack_late;
+    end
+  end
+`endif
+
+  // CORE-SIDE WRITES
+  always @(posedge core_clk) begin
+    if (reg_wr === 1'b1 && LANE && reg_wr_addr == tir_tb.LANE_STATUS) begin
+      tir_tb.lane_core_writes++;
+    end
+    if (reg_wr === 1'b1 && !LANE && reg_wr_addr == tir_tb.top_watched) begin
+      tir_tb.top_core_writes++;
+    end
+  end
+
+endmodule
