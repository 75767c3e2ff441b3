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
  int fast_cycles = 0;                        // recovered-clock cycles at twice the rate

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
  logic ring_in_valid = 1'b0;
  logic [RING_W-1:0] ring_in_data = '0;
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
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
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
      if (fast_cycles > 0) begin
        fast_cycles--;
        lane_rclk = 1'b1;
        #(CORE_PS / 2 / 1000.0);
        lane_rclk = 1'b0;
        #((CORE_PS - CORE_PS / 2) / 1000.0);
      end else begin
        lane_rclk = 1'b1;
        #(CORE_PS / 1000.0);
        lane_rclk = 1'b0;
        #((CORE_PS + jump_ps) / 1000.0);
        jump_ps = 0;
      end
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

  // RING REQUESTS AT THE NODE
  // The node takes a request with hop 0 at a rising edge of ring_clk and answers at that edge.
  // Requests leave at falling edges, one a cycle, and each answer is kept with the time of the
  // edge that took its request.
  realtime answer_taken [$];
  int answer_status [$];
  logic [31:0] answer_data [$];
  int lane_offset = 0;                        // OFFSET as last written

  task automatic ring_send(logic [1:0] op, logic [9:0] address, logic [31:0] data, int count);
    realtime taken;
    answer_taken.delete();
    answer_status.delete();
    answer_data.delete();
    for (int i = 0; i <= count; i++) begin
      @(negedge ring_clk);
      if (i > 0) begin
        answer_taken.push_back(taken);
        answer_data.push_back(ring_out_data[31:0]);
        if (ring_out_valid !== 1'b1 || ring_out_data[47:46] !== (op | 2'b10) || ring_out_data[41:32] !== address) begin
          fail($sformatf("ring: no answer to the request taken at %0.3f ns", taken));
          answer_status.push_back(-1);
        end else begin
          answer_status.push_back(int'(ring_out_data[45:42]));
        end
      end
      ring_in_valid = i < count;
      ring_in_data = {op, 4'd0, address, data};
      taken = $realtime + RING_PS / 2000.0;
    end
  endtask

  task automatic ring_request(logic [1:0] op, logic [9:0] address, logic [31:0] data, output int status);
    ring_send(op, address, data, 1);
    status = answer_status[0];
  endtask

  function automatic string status_name(int status);
    case (status)
      RING_ST_OK: return "ok";
      RING_ST_BUSY: return "busy";
      RING_ST_IN_RESET: return "in reset";
      RING_ST_NO_TARGET: return "no target";
      default: return "no answer";
    endcase
  endfunction

  // A busy answer to a core-side request can mean that its transfer is on its way, so the
  // request goes alone and is repeated until it is answered otherwise.
  task automatic core_side_request(logic [1:0] op, logic [9:0] address, logic [31:0] data, output int status,
                                   output logic [31:0] value);
    status = RING_ST_BUSY;
    for (int i = 0; i < 8 && status == RING_ST_BUSY; i++) begin
      ring_send(op, address, data, 1);
      status = answer_status[0];
      value = answer_data[0];
      repeat (3) @(posedge ring_clk);
    end
  endtask

  // lane_ready rises after the last working copy of a replay is written, and the node's replay
  // ends when that write returns, at most 3 ring cycles after the edge that carried it.
  task automatic wait_ready(string what);
    for (int i = 0; i < READY_LIMIT && lane_ready !== 1'b1; i++) begin
      @(negedge core_clk);
    end
    if (lane_ready !== 1'b1) begin
      fail($sformatf("%s: lane_ready still low %0d core cycles later", what, READY_LIMIT));
    end
    repeat (4) @(posedge ring_clk);
  endtask

  // CORE RESET PULSES
  // A pulse runs beside the ring traffic of the task that starts it. The tasks call it rather
  // than fork, since the simulator's coverage build does not take a fork inside a task here.
  typedef enum int {PULSE_AT_RING, PULSE_AFTER_WRITE, PULSE_TWICE} pulse_t;

  event pulse_go;
  pulse_t pulse_kind;
  int pulse_cycles;
  bit pulse_busy = 0;
  realtime pulse_start;
  realtime pulse_stop;

  initial begin : pulses
    forever begin
      @(pulse_go);
      case (pulse_kind)
        PULSE_AT_RING: begin
          @(posedge ring_clk);
          repeat (pulse_cycles + 1) @(negedge core_clk);
          core_rst = 1'b1;
          @(posedge core_clk);
          pulse_start = $realtime;
          repeat (48) @(negedge core_clk);
          core_rst = 1'b0;
          @(posedge core_clk);
          pulse_stop = $realtime;
        end
        PULSE_AFTER_WRITE: begin
          @(posedge ring_clk);
          repeat (pulse_cycles) @(negedge core_clk);
          core_rst = 1'b1;
          repeat (4) @(negedge core_clk);
          core_rst = 1'b0;
        end
        default: begin
          @(negedge core_clk);
          core_rst = 1'b1;
          repeat (2) @(negedge core_clk);
          core_rst = 1'b0;
          repeat (pulse_cycles) @(negedge core_clk);
          core_rst = 1'b1;
          @(posedge core_clk);
          pulse_start = $realtime;
          @(negedge core_clk);
          core_rst = 1'b0;
        end
      endcase
      pulse_busy = 0;
    end
  end

  task automatic start_pulse(pulse_t kind, int cycles);
    pulse_kind = kind;
    pulse_cycles = cycles;
    pulse_busy = 1;
    -> pulse_go;
  endtask

  task automatic wait_pulse();
    wait (pulse_busy == 0);
  endtask

  // FIRST IN-RESET ANSWER
  // The pin register takes core_rst at edge S and the node one core cycle later, so the reset
  // reaches the node at S or S + 1 core cycle. A request taken earlier than S + 2 R is answered
  // as before the reset, and one taken from S + 3 R + 1 core cycle until the reset ends is
  // answered in reset. OFFSET reads need no channel and are answered ok outside a reset.
  task automatic reset_answer_start(int ring_offset);
    realtime start;
    realtime stop;
    realtime ring;
    string what;
    what = $sformatf("core reset %0d core cycles after ring_clk", ring_offset);
    ring = RING_PS / 1000.0;
    wait_ready(what);
    start_pulse(PULSE_AT_RING, ring_offset);
    ring_send(RING_OP_READ, 10'h000, 32'd0, 7);
    wait_pulse();
    start = pulse_start;
    stop = pulse_stop;
    foreach (answer_taken[i]) begin
      if (answer_taken[i] < start + 2 * ring - 0.001 && answer_status[i] != RING_ST_OK) begin
        fail($sformatf("%s: OFFSET read taken %0.3f ns after the reset reached the pin register answered %s, expected ok",
                       what, answer_taken[i] - start, status_name(answer_status[i])));
      end
      if (answer_taken[i] > start + 3 * ring + CORE_PS / 1000.0 + 0.001 && answer_taken[i] < stop &&
          answer_status[i] != RING_ST_IN_RESET) begin
        fail($sformatf("%s: OFFSET read taken %0.3f ns after the reset reached the pin register answered %s, expected in reset",
                       what, answer_taken[i] - start, status_name(answer_status[i])));
      end
    end
    foreach (answer_taken[i]) begin
      if (answer_status[i] == RING_ST_IN_RESET) begin
        note($sformatf("%s: first in-reset answer to the read taken %0.3f ns after the pin register", what,
                       answer_taken[i] - start));
        break;
      end
    end
  endtask

  // CORE-SIDE WRITE AGAINST A CORE RESET
  // A STATUS write is answered busy and carried to the core, and a core reset reaches the pin
  // register lead core cycles after the ring_clk edge that took the write, in its transfer or
  // once the node holds it as carried out. The first repeat after the replay is answered in
  // reset, and the next ones start the write again. Repeats go 4 ring cycles apart, when the
  // node holds the write as carried out.
  task automatic write_against_reset(int lead);
    int status [3];
    int first;
    string what;
    what = $sformatf("STATUS write %0d core cycles before a core reset", lead);
    wait_ready(what);
    start_pulse(PULSE_AFTER_WRITE, lead);
    ring_request(RING_OP_WRITE, 10'h002, 32'd0, first);
    wait_pulse();
    if (first != RING_ST_BUSY) begin
      fail($sformatf("%s: first write answered %s, expected busy", what, status_name(first)));
    end
    wait_ready(what);
    for (int i = 0; i < 3; i++) begin
      ring_request(RING_OP_WRITE, 10'h002, 32'd0, status[i]);
      repeat (3) @(posedge ring_clk);
    end
    if (status[0] != RING_ST_IN_RESET || status[1] != RING_ST_BUSY || status[2] != RING_ST_OK) begin
      fail($sformatf("%s: writes after the replay answered %s, %s and %s, expected in reset, busy and ok", what,
                     status_name(status[0]), status_name(status[1]), status_name(status[2])));
    end else begin
      note($sformatf("%s: answered in reset once after the replay", what));
    end
  endtask

  // SHORT CORE RESET SOON AFTER ANOTHER
  // A reset of 2 core cycles at the pin, then one of a single cycle gap core cycles after it,
  // anywhere from the first one's hold to the end of its replay. The second is announced as any
  // reset: the request taken at the ring_clk edge from 2 to 3 ring cycles after it reached the
  // node is answered in reset. The replay that follows is answered busy for its 7 ring cycles and
  // then ok.
  task automatic reset_in_handshake(int gap);
    realtime second;
    realtime ring;
    int count;
    int last_reset;
    int busy;
    bit announced;
    string what;
    what = $sformatf("core reset of one cycle %0d core cycles after one of two", gap);
    ring = RING_PS / 1000.0;
    wait_ready(what);
    count = (gap + 4) * CORE_PS / RING_PS + 18;
    start_pulse(PULSE_TWICE, gap);
    ring_send(RING_OP_READ, 10'h000, 32'd0, count);
    wait_pulse();
    second = pulse_start;
    announced = 0;
    last_reset = -1;
    foreach (answer_taken[i]) begin
      if (answer_taken[i] > second + 2 * ring && answer_taken[i] < second + 3 * ring + CORE_PS / 1000.0 &&
          answer_status[i] == RING_ST_IN_RESET) begin
        announced = 1;
      end
      if (answer_status[i] == RING_ST_IN_RESET) begin
        last_reset = i;
      end
    end
    busy = 0;
    while (last_reset + 1 + busy < answer_status.size() && answer_status[last_reset + 1 + busy] == RING_ST_BUSY) begin
      busy++;
    end
    if (!announced) begin
      fail($sformatf("%s: no in-reset answer 2 to 3 ring cycles after the second reset", what));
    end else if (last_reset + 1 + busy >= answer_status.size() || answer_status[last_reset + 1 + busy] != RING_ST_OK) begin
      fail($sformatf("%s: no ok answer after the replay within %0d ring cycles", what, count));
    end else if (busy != 7) begin
      fail($sformatf("%s: %0d busy answers between in reset and ok, expected 7", what, busy));
    end
  endtask

  // The lane's samples with OFFSET subtracted and saturated, as est_sample shows them.
  function automatic logic [11:0] offset_sample(longint index, int offset);
    int value;
    value = int'($signed(sample(index))) - offset;
    value = value > 2047 ? 2047 : value;
    value = value < -2048 ? -2048 : value;
    return 12'(value);
  endfunction

  // After the sweep the lane aligns again, and its marker sample shows the OFFSET that was written
  // before the resets, so that the working copy equals the master copy.
  task automatic resets_in_handshake();
    int status;
    bit released;
    longint marker;
    wait_ready("OFFSET write");
    lane_offset = -213;
    ring_request(RING_OP_WRITE, 10'h000, 32'(lane_offset) & 32'hfff, status);
    if (status != RING_ST_OK) begin
      fail($sformatf("OFFSET write answered %s", status_name(status)));
      return;
    end
    for (int gap = 1; gap < 150; gap += 5) begin
      reset_in_handshake(gap);
    end
    wait_ready("release after the short resets");
    arm_and_release(12, "release after the short resets", released);
    if (!released) begin
      return;
    end
    repeat (TAPS + 5) @(negedge core_clk);
    marker = word_index - word_index % MF;
    if (ps_valid !== 1'b1 || est_sample !== offset_sample(marker, lane_offset)) begin
      fail($sformatf("after the short resets: ps_valid %b est_sample %0d, expected the marker sample %0d less OFFSET %0d",
                     ps_valid, est_sample, $signed(sample(marker)), lane_offset));
    end else begin
      note($sformatf("short resets after another: announced and replayed, OFFSET %0d in use after them", lane_offset));
    end
    lane_offset = 0;
    ring_request(RING_OP_WRITE, 10'h000, 32'd0, status);
    if (status != RING_ST_OK) begin
      fail($sformatf("OFFSET write answered %s", status_name(status)));
    end
  endtask

  // ELASTIC-BUFFER LAP CHECKS
  // Samples are followed by their index modulo 4096, which est_sample gives back. The pin
  // register takes a word at one lane_rclk edge and the buffer writes it at the next.
  localparam int SAMPLE_INVERSE = 1149;       // 1237 * 1149 = 1 modulo 4096
  localparam int BUFFER_ENTRIES = 8;
  realtime word_written [2048];
  bit pin_valid = 0;
  int pin_word;
  realtime core_edge;

  function automatic int sample_index(logic [11:0] value);
    return int'(((32'(value) - 5) * SAMPLE_INVERSE) % 4096);
  endfunction

  always @(posedge lane_rclk) begin
    if (pin_valid) begin
      word_written[pin_word] = $realtime;
    end
    pin_valid = rx_valid;
    pin_word = sample_index(rx_data[11:0]) / 2;
  end

  always @(posedge core_clk) begin
    core_edge = $realtime;
  end

  // The table holds the words of 4096 samples earlier too, so only the last 40 ns count.
  function automatic bit written_before(int word, realtime limit);
    realtime written;
    written = word_written[(word % 2048 + 2048) % 2048];
    return written < limit && written > limit - 40.0;
  endfunction

  // OUTPUT WATCH
  // Every valid sample must follow the one before, and lane_ready must stay high when asked.
  bit watching = 0;
  bit watch_ready;
  string watch_what;
  int watch_last;
  realtime watch_edge;
  bit watch_fell;

  task automatic watch(string what, bit ready);
    watch_what = what;
    watch_ready = ready;
    watch_last = -1;
    watch_fell = 0;
    watching = 1;
  endtask

  always @(negedge core_clk) begin : output_watch
    int index;
    if (watching) begin
      if (watch_ready && lane_ready !== 1'b1) begin
        fail($sformatf("%s: lane_ready low after sample %0d", watch_what, watch_last));
        watching = 0;
      end else if (ps_valid === 1'b1 && watch_fell) begin
        fail($sformatf("%s: ps_valid high again after sample %0d, with no arm since", watch_what, watch_last));
        watching = 0;
      end else if (ps_valid === 1'b1) begin
        index = sample_index(est_sample);
        if (watch_last >= 0 && index != (watch_last + 1) % 4096) begin
          fail($sformatf("%s: sample %0d out after sample %0d", watch_what, index, watch_last));
          watching = 0;
        end
        watch_last = index;
        watch_edge = core_edge;
      end else begin
        watch_fell = 1;
      end
    end
  end

  // SEEN FILL OF 6
  // After a restart each write lands in the second core cycle after a read. Five fast cycles
  // put the writer 2.5 words further ahead: the seen fill becomes 6 and each write lands in the
  // first cycle after a read. The write after the read of word w then replaces the entry of
  // word w - 1 before the second lap check of word w, and the entry of word w only after it.
  // No unread entry is overwritten, so the buffer must keep running with its output whole.
  // Three missing words and one more fast cycle restore the fill and the phase.
  task automatic lap_margin(string what);
    watch(what, 1);
    repeat (8) @(negedge core_clk);
    @(posedge lane_rclk);
    fast_cycles = 5;
    repeat (64) @(negedge core_clk);
    @(posedge lane_rclk);
    pause_words = 3;
    repeat (12) @(negedge core_clk);
    @(posedge lane_rclk);
    fast_cycles = 1;
    repeat (32) @(negedge core_clk);
    if (watching && watch_fell) begin
      fail($sformatf("%s: ps_valid fell after sample %0d", what, watch_last));
    end else if (watching) begin
      note($sformatf("%s: output whole to sample %0d, lane_ready high", what, watch_last));
    end
    watching = 0;
  endtask

  // first entry that fails
  function automatic int first_failure(int last, realtime last_edge, int delay, output int seen, output bit lapped);
    realtime read_edge;
    for (int n = last - last % 2 - 16; n <= last + 2 * delay + 16; n += 2) begin
      read_edge = last_edge + (n - last - delay - 9) * CORE_PS / 1000.0;
      seen = 0;
      for (int w = n / 2 - 4; w <= n / 2 + 16; w++) begin
        if (written_before(w, read_edge - 2 * CORE_PS / 1000.0)) begin
          seen = w + 1 - n / 2;
        end
      end
      lapped = written_before(n / 2 + BUFFER_ENTRIES, read_edge + CORE_PS / 1000.0);
      if (seen >= 7 || lapped) begin
        return n;
      end
    end
    return -1;
  endfunction

  // BURST AT TWICE THE RATE
  // From the same start, the seen fill lags the burst, and the first entry to fail is one whose
  // next write lands in the cycle after its read, so that only the second lap check sees it.
  // The read of each entry lies delay + 9 cycles before its earlier sample leaves the lane: 2 to
  // the buffer's output, 1 into the delay line, delay + 1 through it and 5 to the pins. An
  // entry fails when the words written up to two core cycles before its read put the seen fill
  // at 7, or when the word 8 later is written before the core edge after its read. The output
  // must end delay + 1 samples before the failed entry.
  task automatic lap_overrun(int late, int fast, string what);
    int delay;
    int last;
    realtime last_edge;
    int seen;
    bit lapped;
    int failed;
    int expected;
    delay = late + TAPS - 1;
    watch(what, 0);
    repeat (8) @(negedge core_clk);
    @(posedge lane_rclk);
    fast_cycles = fast;
    repeat (80) @(negedge core_clk);
    if (!watching) begin
      return;
    end
    watching = 0;
    if (watch_last < 0) begin
      fail($sformatf("%s: ps_valid low before the burst", what));
      return;
    end
    if (!watch_fell) begin
      fail($sformatf("%s: ps_valid still high after sample %0d", what, watch_last));
      return;
    end
    last = watch_last;
    last_edge = watch_edge;

    failed = first_failure(last, last_edge, delay, seen, lapped);
    if (failed < 0) begin
      fail($sformatf("%s: no entry near sample %0d is overwritten", what, last));
      return;
    end
    if (!lapped || seen >= 7) begin
      fail($sformatf("%s: the entry of sample %0d fails on its seen fill of %0d, not on its lap check alone", what,
                     failed, seen));
    end
    expected = ((failed - delay - 2) % 4096 + 4096) % 4096;
    if (last != expected) begin
      fail($sformatf("%s: last valid sample %0d, expected %0d, with the entry of sample %0d failing its lap check",
                     what, last, expected, failed));
    end else begin
      note($sformatf("%s: last valid sample %0d, the entry of sample %0d fails its lap check", what, last, failed));
    end
  endtask

  // SEEN FILL OF 7
  // One fast cycle more than for the seen fill of 6 moves each write into the cycle before a
  // read. The write after the read of word w still replaces the entry of word w only after its
  // second lap check, so no unread entry is overwritten, but the next read sees a fill of 7.
  // That read must fail on its seen fill alone: STATUS.2 is set, the output ends as for an
  // entry that failed its lap check, lane_ready falls and the buffer restarts.
  task automatic fill_overflow(int late);
    string what;
    int status;
    logic [31:0] value;
    int delay;
    int last;
    bit fell;
    int seen;
    bit lapped;
    int failed;
    int expected;
    bit ready;
    what = $sformatf("seen fill of 7, L = %0d", late);
    delay = late + TAPS - 1;

    // sticky bits clear
    core_side_request(RING_OP_WRITE, 10'h002, 32'h1c, status, value);
    core_side_request(RING_OP_READ, 10'h002, 32'd0, status, value);
    if (status != RING_ST_OK || value[3:2] !== 2'b00) begin
      fail($sformatf("%s: STATUS read answered %s with %h before the case, expected ok with bits 3:2 clear", what,
                     status_name(status), value));
      return;
    end

    // seen fill of 6
    aligned_release(late);
    watch(what, 1);
    repeat (8) @(negedge core_clk);
    @(posedge lane_rclk);
    fast_cycles = 5;
    repeat (64) @(negedge core_clk);
    if (!watching) begin
      return;
    end
    if (watch_fell) begin
      fail($sformatf("%s: ps_valid fell at the seen fill of 6 after sample %0d", what, watch_last));
      watching = 0;
      return;
    end

    // one more fast cycle
    watch_ready = 0;
    @(posedge lane_rclk);
    fast_cycles = 1;
    fell = 0;
    for (int i = 0; i < 80; i++) begin
      @(negedge core_clk);
      fell |= lane_ready === 1'b0;
    end
    if (!watching) begin
      return;
    end
    watching = 0;
    if (!watch_fell) begin
      fail($sformatf("%s: ps_valid still high after sample %0d", what, watch_last));
      return;
    end
    last = watch_last;
    failed = first_failure(last, watch_edge, delay, seen, lapped);
    if (failed < 0) begin
      fail($sformatf("%s: no entry near sample %0d reaches a seen fill of 7", what, last));
      return;
    end
    if (lapped || seen != 7) begin
      fail($sformatf("%s: the entry of sample %0d has a seen fill of %0d and is %0soverwritten, expected 7 and not", what,
                     failed, seen, lapped ? "" : "not "));
    end
    expected = ((failed - delay - 2) % 4096 + 4096) % 4096;
    if (last != expected) begin
      fail($sformatf("%s: last valid sample %0d, expected %0d, with the entry of sample %0d at a seen fill of 7",
                     what, last, expected, failed));
    end
    if (!fell) begin
      fail($sformatf("%s: lane_ready stays high", what));
    end

    // restart and status
    ready = 0;
    for (int i = 0; i < 200 && !ready; i++) begin
      @(negedge core_clk);
      ready = lane_ready === 1'b1;
    end
    if (!ready) begin
      fail($sformatf("%s: lane_ready does not come back within 200 core cycles", what));
    end
    core_side_request(RING_OP_READ, 10'h002, 32'd0, status, value);
    if (status != RING_ST_OK || value[3:2] !== 2'b01) begin
      fail($sformatf("%s: STATUS read answered %s with %h, expected ok with overflow and no underflow", what,
                     status_name(status), value));
    end else if (fell && ready && last == expected) begin
      note($sformatf("%s: last valid sample %0d, the entry of sample %0d overflows, STATUS %h after the restart", what,
                     last, failed, value));
    end
    core_side_request(RING_OP_WRITE, 10'h002, 32'h4, status, value);
  endtask

  // Every case starts from a restart with the recovered clock's edges half a core cycle after
  // those of core_clk, so that no write comes near a read edge. The burst moves the recovered
  // clock by whole core cycles, so the restart after it keeps that phase.
  task automatic lap_checks(int late);
    int offset;
    bit ready;
    @(posedge lane_rclk);
    offset = int'(($realtime - core_edge) * 1000.0);
    underflow_restart(((CORE_PS / 2 - offset) % CORE_PS + CORE_PS) % CORE_PS);
    aligned_release(late);
    lap_margin($sformatf("seen fill of 6, L = %0d", late));
    lap_overrun(late, 8, $sformatf("8 fast cycles, L = %0d", late));
    ready = 0;
    for (int i = 0; i < 200 && !ready; i++) begin
      @(negedge core_clk);
      ready = lane_ready === 1'b1;
    end
    if (!ready) begin
      fail("8 fast cycles: lane_ready does not come back within 200 core cycles");
    end
    fill_overflow(late);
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
    for (int k = 0; k < 9; k++) begin
      reset_answer_start(k);
    end
    for (int k = 0; k < 6; k++) begin
      write_against_reset(k);
    end
    write_against_reset(120);
    resets_in_handshake();
    lap_checks(1);
    end_run();
  end

  initial begin : watchdog
    wait (core_cycle > 40000);
    fail("watchdog: lane bench still running after 40000 core cycles");
    end_run();
  end

endmodule
