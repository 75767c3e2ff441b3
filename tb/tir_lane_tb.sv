`timescale 1ns / 1ps

module tir_lane_tb;

  import tir_pkg::*;

  localparam int CORE_PS = 941;
  localparam int RING_PS = 10000;
  localparam int MF = MF_LEN_DEFAULT;         // the lane's MF_LEN after a ring reset
  localparam int SEEN_LIMIT = MF + 64;        // core cycles from an arm to dsk_seen

  // Both handshake crossings, four new words and the pointer crossing, then the output stage.
  localparam int RESTART_MIN = 13;            // core cycles that lane_ready stays low after an underflow
  localparam int READY_LIMIT = 400;           // core cycles from the end of a core reset to lane_ready

  int unsigned seed;
  int errors = 0;
  bit ended = 0;
  longint core_cycle = 0;
  int lane_phase_ps;
  bit phase_set = 0;
  int jump_ps = 0;

  // CLOCKS, RESETS AND PORTS
  logic core_clk = 1'b0;
  logic lane_rclk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_lane_n = 1'b0;
  logic core_rst = 1'b1;
  logic ring_rst = 1'b1;
  logic [23:0] rx_data = '0;
  logic rx_valid = 1'b0;
  logic rx_marker = 1'b0;
  logic dsk_arm = 1'b0;
  logic dsk_release = 1'b0;
  longint word_index = 0;                     // earlier sample of the next word
  int pause_words = 0;

  wire [PHASES*PS_W-1:0] ps_data;
  wire ps_valid;
  wire ps_marker;
  wire [SAMPLE_W-1:0] est_sample;
  wire lane_ready;
  wire dsk_seen;
  wire ring_out_valid;
  wire [RING_W-1:0] ring_out_data;
  wire [LANE_CHAINS-1:0] scan_out;

  tir_lane dut (
    .lane_rclk      (lane_rclk),
    .rst_lane_n     (rst_lane_n),
    .rx_data        (rx_data),
    .rx_valid       (rx_valid),
    .rx_marker      (rx_marker),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .ps_data        (ps_data),
    .ps_valid       (ps_valid),
    .ps_marker      (ps_marker),
    .est_sample     (est_sample),
    .lane_ready     (lane_ready),
    .dsk_arm        (dsk_arm),
    .dsk_seen       (dsk_seen),
    .dsk_release    (dsk_release),
    .coef_wr_en     (1'b0),
    .coef_wr_index  (3'd0),
    .coef_wr_data   (64'd0),
    .coef_swap_arm  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (1'b0),
    .ring_in_data   ('0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  function automatic void fail(string text);
    errors++;
    $display("%0.3f ns ERROR %s", $realtime, text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns lane: %s", $realtime, text);
  endfunction

  // An odd step makes the sample a one-to-one function of its index modulo 4096.
  function automatic logic [11:0] sample(longint index);
    return 12'(index * 1237 + 5);
  endfunction

  initial begin : core_clock
    forever begin
      core_clk = 1'b1;
      #(CORE_PS / 2 / 1000.0);
      core_clk = 1'b0;
      #((CORE_PS - CORE_PS / 2) / 1000.0);
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  initial begin : lane_clock
    wait (phase_set);
    #(lane_phase_ps / 1000.0);
    forever begin
      lane_rclk = 1'b1;
      #(CORE_PS / 1000.0);
      lane_rclk = 1'b0;
      #((CORE_PS + jump_ps) / 1000.0);
      jump_ps = 0;
    end
  end

  initial begin : ring_clock
    #3.3;
    forever begin
      ring_clk = 1'b1;
      #(RING_PS / 2000.0);
      ring_clk = 1'b0;
      #(RING_PS / 2000.0);
    end
  end

  always @(negedge lane_rclk) begin
    if (pause_words > 0) begin
      pause_words--;
      rx_valid <= 1'b0;
      rx_marker <= 1'b0;
    end else begin
      rx_data <= {sample(word_index + 1), sample(word_index)};
      rx_valid <= 1'b1;
      rx_marker <= word_index % MF == 0;
      word_index += 2;
    end
  end

  // ALIGNMENT AT THE LANE PORT
  // Inputs change at falling edges. dsk_seen is high in the cycle after E0, so the falling edge
  // that first sees it lies between E0 and E0 + 1, and a release driven L - 1 falling edges
  // later is captured by the pin register at E0 + L.
  task automatic arm();
    @(negedge core_clk);
    dsk_arm = 1'b1;
    @(negedge core_clk);
    dsk_arm = 1'b0;
  endtask

  task automatic arm_and_release(int late, string what, output bit released);
    bit seen;
    released = 0;
    arm();
    seen = 0;
    for (int i = 0; i < SEEN_LIMIT && !seen; i++) begin
      @(negedge core_clk);
      seen = dsk_seen;
    end
    if (!seen) begin
      fail($sformatf("%s: no dsk_seen within %0d core cycles of the arm", what, SEEN_LIMIT));
      return;
    end
    repeat (late - 1) @(negedge core_clk);
    dsk_release = 1'b1;
    @(negedge core_clk);
    dsk_release = 1'b0;
    released = 1;
  endtask

  // An accepted release puts the marker sample at the output at edge R + TAPS + 5, with the
  // marker that reached the pins last and its own value as est_sample.
  task automatic aligned_release(int late);
    string what;
    bit released;
    longint marker;
    what = $sformatf("release with L = %0d", late);
    arm_and_release(late, what, released);
    if (!released) begin
      return;
    end
    for (int j = 1; j <= TAPS + 5; j++) begin
      if (ps_valid !== 1'b0) begin
        fail($sformatf("%s: ps_valid high %0d cycles after R", what, j - 1));
        return;
      end
      @(negedge core_clk);
    end
    marker = word_index - word_index % MF;
    if (ps_valid !== 1'b1 || ps_marker !== 1'b1 || est_sample !== sample(marker)) begin
      fail($sformatf("%s: at R + %0d ps_valid %b ps_marker %b est_sample %0d, expected the marker sample %0d", what,
                     TAPS + 5, ps_valid, ps_marker, est_sample, sample(marker)));
    end else begin
      note($sformatf("%s: marker sample out at R + %0d", what, TAPS + 5));
    end
  endtask

  // A release later than L = 29 leaves the lane unaligned until the next arm.
  task automatic late_release(int late);
    string what;
    bit released;
    what = $sformatf("release with L = %0d", late);
    arm_and_release(late, what, released);
    if (!released) begin
      return;
    end
    for (int j = 0; j < 2 * MF; j++) begin
      if (ps_valid !== 1'b0) begin
        fail($sformatf("%s: ps_valid high %0d cycles after R with no arm since", what, j));
        return;
      end
      @(negedge core_clk);
    end
    note($sformatf("%s: ps_valid low for %0d cycles", what, 2 * MF));
  endtask

  // A stream that holds back four words empties the buffer, whose seen fill is 4 in steady
  // operation, while the next words are already arriving. The restart drops them and every
  // word until the write side's hold ends, then waits for four new words.
  task automatic underflow_restart(int jump);
    longint fall;
    longint rise;
    jump_ps = jump;
    repeat (40) @(negedge core_clk);
    if (lane_ready !== 1'b1) begin
      fail("underflow: lane_ready low before the pause");
      return;
    end
    @(posedge lane_rclk);
    pause_words = 4;
    fall = -1;
    for (int i = 0; i < 60 && fall < 0; i++) begin
      @(negedge core_clk);
      if (lane_ready === 1'b0) begin
        fall = core_cycle;
      end
    end
    if (fall < 0) begin
      fail("underflow: lane_ready stays high after four missing words");
      return;
    end
    rise = -1;
    for (int i = 0; i < 200 && rise < 0; i++) begin
      @(negedge core_clk);
      if (lane_ready === 1'b1) begin
        rise = core_cycle;
      end
    end
    if (rise < 0) begin
      fail("underflow: lane_ready does not come back");
    end else if (rise - fall < RESTART_MIN) begin
      fail($sformatf("underflow after a jump of %0d ps: lane_ready low for %0d core cycles, at least %0d expected", jump,
                     rise - fall, RESTART_MIN));
    end else begin
      note($sformatf("underflow after a jump of %0d ps: lane_ready low for %0d core cycles", jump, rise - fall));
    end
  endtask

  // LANE_READY AFTER A CORE RESET
  // The reset reaches the node at pin edge S and ends there at pin edge C. The first in-reset
  // answer leaves at S + 2 R at the earliest, and the core side keeps its hold until the ring
  // side has answered it, so the hold handshake closes no earlier than that. Answers stay in
  // reset for at least 2 R after both C and the close, so the replay starts no earlier than
  // max(S + 4 R, C + 2 R). It carries MF_LEN 3 R after OFFSET, and the working copy takes it 5
  // core cycles later, which is the earliest cycle for cfg_ready and lane_ready. The bound
  // leaves out lane_ready's own register and the elastic buffer's restart.
  task automatic core_reset_ready(int ring_offset, int length);
    realtime start;
    realtime stop;
    realtime earliest;
    realtime rise;
    string what;
    what = $sformatf("core reset of %0d cycles, %0d core cycles after ring_clk", length, ring_offset);
    if (lane_ready !== 1'b1) begin
      fail($sformatf("%s: lane_ready low before the reset", what));
      return;
    end

    // reset at a chosen ring phase
    @(posedge ring_clk);
    repeat (ring_offset + 1) @(negedge core_clk);
    core_rst = 1'b1;
    @(posedge core_clk);
    start = $realtime;
    repeat (length) @(negedge core_clk);
    core_rst = 1'b0;
    @(posedge core_clk);
    stop = $realtime;

    earliest = start + 7 * RING_PS / 1000.0;
    if (stop + 5 * RING_PS / 1000.0 > earliest) begin
      earliest = stop + 5 * RING_PS / 1000.0;
    end
    earliest += 5 * CORE_PS / 1000.0;

    // first high sample of lane_ready
    rise = 0;
    for (int i = 0; i < READY_LIMIT && rise == 0; i++) begin
      @(negedge core_clk);
      if (lane_ready === 1'b1) begin
        rise = $realtime;
      end
    end
    if (rise == 0) begin
      fail($sformatf("%s: lane_ready still low %0d core cycles after the reset", what, READY_LIMIT));
    end else if (rise < earliest) begin
      fail($sformatf("%s: lane_ready high %0.3f ns after the reset ends, earliest %0.3f ns", what,
                     rise - stop, earliest - stop));
    end else begin
      note($sformatf("%s: lane_ready high %0.3f ns after the reset ends, earliest %0.3f ns", what,
                     rise - stop, earliest - stop));
    end
  endtask

  task automatic end_run();
    if (ended) begin
      return;
    end
    ended = 1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in the lane bench", errors);
      $error("%0d errors", errors);
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    lane_phase_ps = int'((seed * 32'h9e3779b1) % 32'(2 * CORE_PS));
    word_index = 2 * longint'((seed * 7919) % 4096);
    phase_set = 1;
    note($sformatf("seed %0d, recovered clock %0d ps after core_clk", seed, lane_phase_ps));

    // Ring and core resets overlap at power-up, and the lane reset ends last.
    repeat (3) @(negedge ring_clk);
    ring_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (20) @(negedge core_clk);
    rst_lane_n = 1'b1;
    for (int i = 0; i < 4000 && lane_ready !== 1'b1; i++) begin
      @(negedge core_clk);
    end
    if (lane_ready !== 1'b1) begin
      fail("lane_ready does not rise after reset");
      end_run();
    end

    aligned_release(29);
    aligned_release(1);
    late_release(30);
    late_release(31);
    aligned_release(12);
    for (int k = 0; k < 4; k++) begin
      underflow_restart(k * 470);
    end
    for (int k = 0; k < 11; k++) begin
      core_reset_ready(k, 2 + k % 4);
    end
    end_run();
  end

  initial begin : watchdog
    wait (core_cycle > 40000);
    fail("watchdog: lane bench still running after 40000 core cycles");
    end_run();
  end

endmodule
