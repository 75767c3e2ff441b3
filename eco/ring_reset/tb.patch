--- a/tb/tir_tb.sv
+++ b/tb/tir_tb.sv
@@ -52,6 +52,9 @@
   localparam int PIPE_BOUND = 96;             // core cycles from a lane's pins until its word is counted, at most
   localparam int CUT_SLACK = 16;              // core cycles from a lane reset until the lane's words stop
 
+  // RESET EDGES
+  localparam int EDGE_LEAD_PS = 5;            // a reset pin aimed at a clock edge falls this long before it
+
   // ACQUISITION TIMING
   localparam int ACQ_RESET_SLACK = 12;        // acq cycles from a reset's assertion until acq_valid must be low
   localparam int FLOW_TIMEOUT = 600;          // core cycles without a group while output is expected
@@ -2650,7 +2653,14 @@
 
     // RUN: RESET_ACQ
     // Stops acq_ready after words of a group, so that the reset falls inside the group.
-    task automatic acq_reset(int words, int hold, string what);
+    // A flowing reset raises acq_ready again after BACKLOG_CYCLES, which leaves words waiting in
+    // the FIFO, and the pin falls EDGE_LEAD_PS before the third acq_clk edge that takes a word.
+    // acq_valid must still offer a word after the first edge of the reset and be low, with
+    // acq_first, after the second. The sink checks both words taken. With words of 0 the word
+    // taken at the second edge is the first of a group, so acq_first is high until then.
+    localparam int BACKLOG_CYCLES = 16;
+
+    task automatic acq_reset(int words, int hold, string what, bit flowing = 0);
       longint drops_before;
       longint drops_after;
       longint expected_index;
@@ -2664,10 +2674,33 @@
         @(posedge acq_clk);
       end
       expected_index = model.next_index;
-      @(negedge acq_clk);
-      rst_acq_n = 1'b0;
-      acq_in_reset = 1;
-      repeat (hold) @(posedge acq_clk);
+      if (flowing) begin
+        repeat (BACKLOG_CYCLES) @(posedge acq_clk);
+        ready_policy = READY_ALWAYS;
+        repeat (2) @(posedge acq_clk);
+        #(ps(acq_period_ps - EDGE_LEAD_PS));
+        if (acq_valid !== 1'b1 || acq_ready !== 1'b1) begin
+          fail($sformatf("bench: %s: no word flowing as the pin falls", what));
+        end
+        rst_acq_n = 1'b0;
+        acq_in_reset = 1;
+        @(negedge acq_clk);
+        if (acq_valid !== 1'b1) begin
+          fail($sformatf("%s: acq_valid %b after the first acq_clk edge of the reset, expected a word until the second",
+                         what, acq_valid));
+        end
+        @(negedge acq_clk);
+        if (acq_valid !== 1'b0 || acq_first !== 1'b0) begin
+          fail($sformatf("%s: acq_valid %b and acq_first %b after the second acq_clk edge of the reset, expected both low",
+                         what, acq_valid, acq_first));
+        end
+        repeat (hold - 2) @(posedge acq_clk);
+      end else begin
+        @(negedge acq_clk);
+        rst_acq_n = 1'b0;
+        acq_in_reset = 1;
+        repeat (hold) @(posedge acq_clk);
+      end
       @(negedge acq_clk);
       rst_acq_n = 1'b1;
       acq_in_reset = 0;
@@ -2697,6 +2730,8 @@
       wait_core(2000);
       acq_reset(2, 120, "acquisition reset after word 1");
       wait_core(1000);
+      acq_reset(0, 120, "acquisition reset at an edge with words flowing", 1);
+      wait_core(1000);
       note("acquisition reset while words clip");
       acq_reset_clipping();
       check_clean();
@@ -2728,6 +2763,48 @@
       check_clean();
     endtask
 
+    // LANE RESET AGAINST MISSING WORDS
+    // A buffer that started after a reset and has not drifted reads at a seen fill of 4, since
+    // the synchronized pointer moves once in two core cycles and cannot step over 4. Three
+    // missing words leave it one entry of margin, and a fourth empties it unless the reset
+    // ignores that word. The pin falls EDGE_LEAD_PS before the edge that takes the fourth
+    // missing word, or before the edge after it. Words from the first edge of the reset on are
+    // ignored, so in the first case no sticky bit is set. The word taken at the edge before is
+    // still written, and the read side sees it go missing one recovered-clock cycle before it
+    // sees the reset, so in the second case the buffer underflows and sets STATUS.3.
+    localparam int MARGIN_WORDS = 3;
+
+    task automatic lane_reset_at_pause(int lane, bit pause_before_reset, string what);
+      int resyncs;
+      logic [4:0] status;
+      logic [4:0] expected;
+      note($sformatf("%s in lane %0d", what, lane));
+      resyncs = model.resyncs;
+      expect_gap(0);
+      @(posedge lane_clk[lane]);
+      pause_cycles[lane] = MARGIN_WORDS + 1;
+      repeat (pause_before_reset ? MARGIN_WORDS + 1 : MARGIN_WORDS) @(posedge lane_clk[lane]);
+      #(ps(2 * core_period_ps - EDGE_LEAD_PS));
+      drive_lane_reset(lane, 1'b0);
+      clip_cut();
+      src_index[lane] += 2 * (MARGIN_WORDS + 1);
+      wait_core(200);
+      read_lane_status(lane, status);
+      expected = pause_before_reset ? 5'b01000 : 5'b00000;
+      if (status != expected) begin
+        fail($sformatf("%s: lane %0d STATUS 0x%02h in reset, expected 0x%02h", what, lane, status, expected));
+      end
+      @(posedge lane_clk[lane]);
+      drive_lane_reset(lane, 1'b1);
+      if (status[3]) begin
+        lane_write(lane, LANE_STATUS, 32'h8);
+      end
+      wait_resync(resyncs, 8000, what);
+      expect_flow();
+      wait_groups(100, 2000, what);
+      check_clean();
+    endtask
+
     task automatic realign_after_reset(int lane, string what);
       int fails_before;
       int fails_after;
@@ -2871,6 +2948,7 @@
 
     task automatic test_reset_lane();
       int lane;
+      int other;
       int resyncs;
       logic [4:0] status;
       choose_lanes(16);
@@ -2881,8 +2959,11 @@
       lap_margin();
 
       lane = rand_range(1, LANES - 2);
-      lane_reset((lane + rand_range(1, LANES - 1)) % LANES);
+      other = (lane + rand_range(1, LANES - 1)) % LANES;
+      lane_reset(other);
       lane_reset(lane);
+      lane_reset_at_pause(other, 0, "fourth missing word at the first edge of a lane reset");
+      lane_reset_at_pause(other, 1, "fourth missing word at the edge before a lane reset");
 
       start_drift(lane, rand_range(0, 1) != 0 ? 1 : -1, 1);
       note($sformatf("lane %0d drifts by one recovered-clock cycle after its reset", lane));
@@ -3462,6 +3543,105 @@
       end
     endtask
 
+    // REPEAT IN THE THIRD CYCLE
+    // Holds until every ticket has left and returns the ring cycles in which they left, since an
+    // answer that the caller waits for removes that record.
+    task automatic wait_sent(int tickets [$], output longint sent [$]);
+      sent.delete();
+      foreach (tickets[i]) begin
+        while (!ring_sent.exists(tickets[i])) begin
+          @(posedge ring_clk);
+        end
+        sent.push_back(ring_sent[tickets[i]]);
+      end
+    endtask
+
+    // UPDATE of every lane sent at e, e + 3 and e + 6. The second comes in the cycle the first
+    // transfer returns, so it must be answered busy and keep the fact that the core carried the
+    // first out, and the third must be answered ok and not be carried again. An update of eight
+    // lanes is busy for 114 core cycles, more than six ring cycles, so a second go would be
+    // rejected and set STATUS.4.
+    task automatic update_repeated_early();
+      int tickets [$];
+      longint sent [$];
+      int status [3];
+      logic [31:0] data;
+      expect_update('1);
+      for (int i = 0; i < 3; i++) begin
+        tickets.push_back(ring_post_paced(0, RING_OP_WRITE, TOP_UPDATE, 32'hff, 3));
+      end
+      wait_sent(tickets, sent);
+      for (int i = 0; i < 3; i++) begin
+        ring_wait(tickets[i], status[i], data);
+      end
+      if (sent[1] != sent[0] + 3 || sent[2] != sent[0] + 6) begin
+        fail($sformatf("bench: UPDATE writes left in ring cycles %0d, %0d and %0d", sent[0], sent[1], sent[2]));
+      end
+      if (status[0] != RING_ST_BUSY || status[1] != RING_ST_BUSY || status[2] != RING_ST_OK) begin
+        fail($sformatf("repeat in the third cycle: UPDATE writes at e, e+3 and e+6 answered %s, %s and %s, expected busy, busy and ok",
+                       status_name(status[0]), status_name(status[1]), status_name(status[2])));
+      end
+      wait_update_idle("repeat in the third cycle");
+      top_read(TOP_STATUS, data);
+      if (data[4]) begin
+        fail($sformatf("repeat in the third cycle: STATUS 0x%02h after the update, a second go was rejected", data[7:0]));
+        top_write(TOP_STATUS, 32'h10);
+      end
+    endtask
+
+    // A host that sends the same core-side write every 3 ring cycles until it sees an ok has sent
+    // six by the time the answer to the third comes back. Every second request comes in the cycle
+    // the transfer returns and keeps the fact, so each node answers busy, busy, ok, busy, busy, ok.
+    // STATUS written with 0 clears nothing. Three nodes at a time share the ring.
+    localparam int REPEAT_SENDS = 6;
+
+    task automatic repeats_every_third_cycle();
+      int tickets [$];
+      longint sent [$];
+      int status [$];
+      logic [31:0] data;
+      int answer;
+      int hop;
+      bit spaced;
+      bit as_expected;
+      string seen;
+      for (int first = 0; first <= LANES; first += 3) begin
+        tickets.delete();
+        status.delete();
+        for (int i = 0; i < REPEAT_SENDS; i++) begin
+          for (int j = 0; j < 3; j++) begin
+            hop = first + j;
+            tickets.push_back(ring_post(hop, RING_OP_WRITE, hop == 0 ? TOP_STATUS : LANE_STATUS, 32'd0));
+          end
+        end
+        wait_sent(tickets, sent);
+        foreach (tickets[i]) begin
+          ring_wait(tickets[i], answer, data);
+          status.push_back(answer);
+        end
+        for (int j = 0; j < 3; j++) begin
+          spaced = 1;
+          as_expected = 1;
+          seen = "";
+          for (int i = 0; i < REPEAT_SENDS; i++) begin
+            if (i > 0 && sent[3 * i + j] != sent[3 * (i - 1) + j] + 3) begin
+              spaced = 0;
+            end
+            if (status[3 * i + j] != (i % 3 == 2 ? RING_ST_OK : RING_ST_BUSY)) begin
+              as_expected = 0;
+            end
+            seen = {seen, i > 0 ? ", " : "", status_name(status[3 * i + j])};
+          end
+          if (!spaced) begin
+            fail($sformatf("bench: STATUS writes to hop %0d not 3 ring cycles apart", first + j));
+          end else if (!as_expected) begin
+            fail($sformatf("repeat every 3 ring cycles: hop %0d STATUS writes answered %s, expected busy, busy, ok twice",
+                           first + j, seen));
+          end
+        end
+      end
+    endtask
+
     task automatic test_ring();
       int status;
       logic [31:0] junk;
@@ -3530,6 +3710,12 @@
       note("the same core-side write four times, hops 0 to 8");
       repeated_writes();
 
+      note("UPDATE sent again in the third ring cycle and three cycles later");
+      update_repeated_early();
+
+      note("core-side writes repeated every 3 ring cycles, hops 0 to 8");
+      repeats_every_third_cycle();
+
       note("held read values against a register that changes under them");
       held_reads();
 
