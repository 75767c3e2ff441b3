`timescale 1ns / 1ps

module tir_tb;

  import tir_pkg::*;
  import tir_model_pkg::*;

  // LANE REGISTERS
  localparam logic [9:0] LANE_OFFSET = 10'h000;
  localparam logic [9:0] LANE_MF_LEN = 10'h001;
  localparam logic [9:0] LANE_STATUS = 10'h002;
  localparam logic [9:0] LANE_DESKEW = 10'h003;
  localparam logic [9:0] LANE_COEF_ACTIVE = 10'h010;
  localparam logic [9:0] LANE_COEF_SHADOW = 10'h020;

  // TOP REGISTERS
  localparam logic [9:0] TOP_ID = 10'h000;
  localparam logic [9:0] TOP_CONTROL = 10'h001;
  localparam logic [9:0] TOP_EST_WINDOW = 10'h002;
  localparam logic [9:0] TOP_TRACK_SHIFT = 10'h003;
  localparam logic [9:0] TOP_LANE_SETS = 10'h004;
  localparam logic [9:0] TOP_PHI = 10'h008;
  localparam logic [9:0] TOP_REF_PHASE = 10'h010;
  localparam logic [9:0] TOP_UPDATE = 10'h020;
  localparam logic [9:0] TOP_BANK_ADDR = 10'h021;
  localparam logic [9:0] TOP_BANK_DATA_LO = 10'h022;
  localparam logic [9:0] TOP_BANK_DATA_HI = 10'h023;
  localparam logic [9:0] TOP_BANK_CMD = 10'h024;
  localparam logic [9:0] TOP_STATUS = 10'h030;
  localparam logic [9:0] TOP_ALIGN_FAILS = 10'h031;
  localparam logic [9:0] TOP_GROUP_DROPS = 10'h032;
  localparam logic [9:0] TOP_EST_COUNT = 10'h033;
  localparam logic [9:0] TOP_EST_GAIN = 10'h040;
  localparam logic [9:0] TOP_EST_PHASE = 10'h050;
  localparam logic [9:0] TOP_PHI_TRACK = 10'h060;
  localparam logic [31:0] ID_VALUE = 32'h54495231;

  localparam logic [31:0] CONTROL_RUN = 32'h1;
  localparam logic [31:0] CONTROL_TRACK = 32'h2;

  // RING TIMING
  localparam int RING_LATENCY = 10;           // top node, eight lane nodes and the return register
  localparam int RING_RESET_ACT = 3;          // ring cycles from the assertion of rst_ring_n until ring_out_valid must be low
  localparam int RING_RESET_SLACK = 6;        // ring cycles after rst_ring_n rises in which a request may go unanswered
  localparam int RING_TRIES = 2000;
  localparam int STREAM_SPACING = 3;          // ring cycles between streamed writes to the top node
  localparam int RING_PENDING = -2;
  localparam int RING_LOST = -1;

  // ACQUISITION TIMING
  localparam int ACQ_RESET_SLACK = 12;        // acq cycles from a reset's assertion until acq_valid must be low
  localparam int FLOW_TIMEOUT = 600;          // core cycles without a group while output is expected

  typedef enum int {
    READY_ALWAYS,
    READY_AFTER_VALID,
    READY_RANDOM,
    READY_STALL
  } ready_policy_t;

  typedef struct packed {
    logic [47:0] word;
    longint      sent;
    int          ticket;
    bit          optional;
  } ring_flight_t;

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  int core_period_ps = 941;
  int acq_period_ps = 1176;
  int ring_period_ps = 10000;
  int max_errors = 5;
  longint watchdog_cycles = 200000;
  int errors = 0;
  bit clocks_on = 0;
  bit ended = 0;
  int unsigned rng_state;

  tir_model model;

  // HOST COPY OF THE SETTINGS
  int lane_offset [LANES];
  int lane_sets [LANES];
  int lane_phi [LANES];
  int ref_phase [LANES];
  int est_window = 10;
  int track_shift = 8;
  logic [31:0] control = '0;

  // CLOCKS AND RESETS
  logic core_clk = 1'b0;
  logic acq_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic rst_core_n = 1'b0;
  logic rst_acq_n = 1'b0;
  logic rst_ring_n = 1'b0;
  logic rst_lane_n_0 = 1'b0;
  logic rst_lane_n_1 = 1'b0;
  logic rst_lane_n_2 = 1'b0;
  logic rst_lane_n_3 = 1'b0;
  logic rst_lane_n_4 = 1'b0;
  logic rst_lane_n_5 = 1'b0;
  logic rst_lane_n_6 = 1'b0;
  logic rst_lane_n_7 = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;
  realtime ring_edge_time = 0;

  // LANE SOURCES
  logic [23:0] rx_data [LANES];
  logic [LANES-1:0] rx_valid = '0;
  logic [LANES-1:0] rx_marker = '0;
  longint src_index [LANES];
  int lane_skew [LANES];
  int lane_phase_ps [LANES];
  int drift_left_ps [LANES];
  int drift_every [LANES];
  int jump_ps [LANES];
  int fast_cycles [LANES];
  int pause_cycles [LANES];

  // ACQUISITION PORT
  wire [127:0] acq_data;
  wire acq_first;
  wire acq_valid;
  logic acq_ready = 1'b0;
  ready_policy_t ready_policy = READY_ALWAYS;
  int ready_percent = 70;
  int stall_after_words = -1;
  bit acq_seen_valid = 0;
  bit acq_took = 0;
  bit acq_waiting = 0;
  logic [127:0] acq_hold_data;
  logic acq_hold_first;
  int acq_reset_cycles = 0;
  bit acq_live = 0;                           // both resets behind the port have acted
  bit acq_in_reset = 0;
  bit acq_reframe = 0;
  logic [127:0] acq_words [GROUP_WORDS];
  int acq_word_count = 0;
  bit flow_expected = 0;
  longint last_group_cycle = 0;
  longint words_received = 0;

  // RING PORT
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  wire ring_out_valid;
  wire [47:0] ring_out_data;
  logic [47:0] ring_queue_word [$];
  int ring_queue_ticket [$];
  ring_flight_t ring_flight [$];
  int ring_next_ticket = 0;
  int ring_status [int];
  longint ring_sent [int];
  logic [31:0] ring_data [int];
  int ring_queue_gap [$];
  longint ring_paced_sent = 0;
  longint ring_reset_release = 0;
  longint ring_first_answer = -1;
  int ring_reset_cycles = 0;
  bit ring_live = 0;                          // the ring reset has acted
  bit ring_retry_reset = 0;
  int top_transactions = 0;

  // BANK WINDOW AS LAST WRITTEN
  logic [31:0] bank_lo_written;
  logic [31:0] bank_hi_written;
  bit bank_data_known = 0;

  // ESTIMATOR TRACKING MODEL
  bit track_on = 0;
  bit est_restart = 0;
  int est_resyncs = 0;
  longint est_start;
  int est_windows;
  int phi_track [LANES];

  // SCAN
  wire [55:0] scan_out;

  // DESIGN
  tir_top dut (
    .lane_rclk_0    (lane_clk[0]),
    .rst_lane_n_0   (rst_lane_n_0),
    .rx_data_0      (rx_data[0]),
    .rx_valid_0     (rx_valid[0]),
    .rx_marker_0    (rx_marker[0]),
    .lane_rclk_1    (lane_clk[1]),
    .rst_lane_n_1   (rst_lane_n_1),
    .rx_data_1      (rx_data[1]),
    .rx_valid_1     (rx_valid[1]),
    .rx_marker_1    (rx_marker[1]),
    .lane_rclk_2    (lane_clk[2]),
    .rst_lane_n_2   (rst_lane_n_2),
    .rx_data_2      (rx_data[2]),
    .rx_valid_2     (rx_valid[2]),
    .rx_marker_2    (rx_marker[2]),
    .lane_rclk_3    (lane_clk[3]),
    .rst_lane_n_3   (rst_lane_n_3),
    .rx_data_3      (rx_data[3]),
    .rx_valid_3     (rx_valid[3]),
    .rx_marker_3    (rx_marker[3]),
    .lane_rclk_4    (lane_clk[4]),
    .rst_lane_n_4   (rst_lane_n_4),
    .rx_data_4      (rx_data[4]),
    .rx_valid_4     (rx_valid[4]),
    .rx_marker_4    (rx_marker[4]),
    .lane_rclk_5    (lane_clk[5]),
    .rst_lane_n_5   (rst_lane_n_5),
    .rx_data_5      (rx_data[5]),
    .rx_valid_5     (rx_valid[5]),
    .rx_marker_5    (rx_marker[5]),
    .lane_rclk_6    (lane_clk[6]),
    .rst_lane_n_6   (rst_lane_n_6),
    .rx_data_6      (rx_data[6]),
    .rx_valid_6     (rx_valid[6]),
    .rx_marker_6    (rx_marker[6]),
    .lane_rclk_7    (lane_clk[7]),
    .rst_lane_n_7   (rst_lane_n_7),
    .rx_data_7      (rx_data[7]),
    .rx_valid_7     (rx_valid[7]),
    .rx_marker_7    (rx_marker[7]),
    .acq_clk        (acq_clk),
    .rst_acq_n      (rst_acq_n),
    .acq_data       (acq_data),
    .acq_first      (acq_first),
    .acq_valid      (acq_valid),
    .acq_ready      (acq_ready),
    .ring_clk       (ring_clk),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .rst_core_n     (rst_core_n),
    .scan_en        (1'b0),
    .scan_in        (56'd0),
    .scan_out       (scan_out)
  );

  // ERRORS AND RANDOM NUMBERS
  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("%0.3f ns ERROR %s", now_ns(), text);
  endfunction

  function automatic void note(string text);
    $display("%0.3f ns %s: %s", now_ns(), test_name, text);
  endfunction

  function automatic int unsigned rand32();
    rng_state = mix32(rng_state + 32'h9e3779b9);
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % 32'(high - low + 1));
  endfunction

  function automatic realtime ps(int value);
    return value / 1000.0;
  endfunction

  function automatic longint min_src_index();
    longint lowest;
    lowest = src_index[0];
    for (int k = 1; k < LANES; k++) begin
      if (src_index[k] < lowest) begin
        lowest = src_index[k];
      end
    end
    return lowest;
  endfunction

  // LANE RESETS
  // Every lane reset is a variable of its own, set through these functions. A bit of a packed
  // vector that a class method writes changes value in Verilator without an edge that the
  // design or a bound checker can see.
  function automatic void drive_lane_reset(int lane, logic level);
    case (lane)
      0: rst_lane_n_0 = level;
      1: rst_lane_n_1 = level;
      2: rst_lane_n_2 = level;
      3: rst_lane_n_3 = level;
      4: rst_lane_n_4 = level;
      5: rst_lane_n_5 = level;
      6: rst_lane_n_6 = level;
      7: rst_lane_n_7 = level;
      default: fail($sformatf("no lane %0d to reset", lane));
    endcase
  endfunction

  function automatic void drive_lane_resets(logic level);
    for (int k = 0; k < LANES; k++) begin
      drive_lane_reset(k, level);
    end
  endfunction

  // CLOCK GENERATORS
  // Every period is a whole number of picoseconds and a recovered clock is exactly two core
  // periods, so that the lanes stay frequency-locked to core_clk over any run length.
  initial begin : core_clock
    wait (clocks_on);
    forever begin
      core_clk = 1'b1;
      #(ps(core_period_ps / 2));
      core_clk = 1'b0;
      #(ps(core_period_ps - core_period_ps / 2));
    end
  end

  initial begin : acq_clock
    wait (clocks_on);
    #(ps(rand_range(0, acq_period_ps - 1)));
    forever begin
      acq_clk = 1'b1;
      #(ps(acq_period_ps / 2));
      acq_clk = 1'b0;
      #(ps(acq_period_ps - acq_period_ps / 2));
    end
  end

  initial begin : ring_clock
    wait (clocks_on);
    #(ps(rand_range(0, ring_period_ps - 1)));
    forever begin
      ring_clk = 1'b1;
      #(ps(ring_period_ps / 2));
      ring_clk = 1'b0;
      #(ps(ring_period_ps / 2));
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_edge_time = $realtime;
  end

  // LANE CLOCKS AND DATA
  for (genvar k = 0; k < LANES; k++) begin : lane_source

    int edges = 0;

    // Drift moves one half period by a picosecond at a time, a jump moves it at once, and
    // fast cycles run at twice the rate to overfill the elastic buffer.
    initial begin : clock
      int high;
      int low;
      wait (clocks_on);
      #(ps(lane_phase_ps[k]));
      forever begin
        high = core_period_ps;
        low = core_period_ps;
        if (fast_cycles[k] > 0) begin
          high = core_period_ps / 2;
          low = core_period_ps - high;
          fast_cycles[k]--;
        end
        lane_clk[k] = 1'b1;
        #(ps(high));
        lane_clk[k] = 1'b0;
        edges++;
        if (drift_left_ps[k] != 0 && edges % drift_every[k] == 0) begin
          if (drift_left_ps[k] > 0) begin
            low++;
            drift_left_ps[k]--;
          end else begin
            low--;
            drift_left_ps[k]++;
          end
        end
        low += jump_ps[k];
        jump_ps[k] = 0;
        #(ps(low));
      end
    end

    always @(negedge lane_clk[k]) begin
      if (pause_cycles[k] > 0) begin
        pause_cycles[k]--;
        rx_valid[k] <= 1'b0;
        rx_marker[k] <= 1'b0;
        rx_data[k] <= 24'(rand32());
      end else begin
        rx_data[k] <= {12'(model.sample(k, src_index[k] + 1)), 12'(model.sample(k, src_index[k]))};
        rx_valid[k] <= 1'b1;
        rx_marker[k] <= model.is_marker(src_index[k]);
        src_index[k] += 2;
      end
    end

  end

  // RING HOST
  // Requests are matched to responses by order, and every response must arrive exactly
  // RING_LATENCY ring cycles after its request.
  function automatic string status_name(int status);
    case (status)
      RING_ST_OK: return "ok";
      RING_ST_BUSY: return "busy";
      RING_ST_IN_RESET: return "in reset";
      RING_ST_NO_TARGET: return "no target";
      RING_LOST: return "no response";
      default: return $sformatf("status %0d", status);
    endcase
  endfunction

  function automatic string ring_text(logic [47:0] word);
    string kind;
    kind = "write";
    if (word[47:46] == RING_OP_READ) begin
      kind = "read";
    end
    return $sformatf("%s hop %0d address 0x%03h data 0x%08h", kind, word[45:42], word[41:32], word[31:0]);
  endfunction

  function automatic void ring_lost(ring_flight_t flight);
    if (!flight.optional) begin
      fail($sformatf("ring: no response to %s sent in ring cycle %0d", ring_text(flight.word), flight.sent));
    end else if (ring_first_answer >= 0 && flight.sent > ring_first_answer) begin
      fail($sformatf("ring: %s sent in ring cycle %0d ignored after the request of cycle %0d was answered",
                     ring_text(flight.word), flight.sent, ring_first_answer));
    end
    ring_status[flight.ticket] = RING_LOST;
    ring_data[flight.ticket] = '0;
  endfunction

  function automatic void ring_answer(ring_flight_t flight, logic [47:0] response);
    logic [1:0] op;
    int hop;
    int status;
    op = flight.word[47:46];
    hop = int'(flight.word[45:42]);
    status = int'(response[45:42]);
    if (response[47:46] != (op == RING_OP_READ ? RING_OP_READ_RSP : RING_OP_WRITE_ACK)) begin
      fail($sformatf("ring: response op %0d to %s", response[47:46], ring_text(flight.word)));
    end
    if (hop >= 9 && status != RING_ST_NO_TARGET) begin
      fail($sformatf("ring: %s answered %s, expected no target", ring_text(flight.word), status_name(status)));
    end
    if (hop < 9 && status > RING_ST_IN_RESET) begin
      fail($sformatf("ring: %s answered %s", ring_text(flight.word), status_name(status)));
    end
    if (response[41:32] != flight.word[41:32]) begin
      fail($sformatf("ring: response address 0x%03h to %s", response[41:32], ring_text(flight.word)));
    end
    if (!(op == RING_OP_READ && status == RING_ST_OK) && response[31:0] != flight.word[31:0]) begin
      fail($sformatf("ring: %s answered %s with data 0x%08h", ring_text(flight.word), status_name(status),
                     response[31:0]));
    end
    if (flight.sent >= ring_reset_release && ring_first_answer < 0) begin
      ring_first_answer = flight.sent;
    end
    ring_status[flight.ticket] = status;
    ring_data[flight.ticket] = response[31:0];
  endfunction

  // A paced request that is not due yet lets the first unpaced one behind it go first. The port
  // counts as idle until the ring reset has acted, because its registers start at random.
  always @(negedge ring_clk) begin : ring_host
    ring_flight_t flight;
    int pick;
    logic returned;
    if (!rst_ring_n) begin
      ring_reset_cycles++;
    end else begin
      ring_reset_cycles = 0;
    end
    if (ring_reset_cycles > RING_RESET_ACT) begin
      ring_live = 1;
    end
    returned = ring_live ? ring_out_valid : 1'b0;
    while (ring_flight.size() > 0 && ring_flight[0].sent + RING_LATENCY < ring_cycle) begin
      flight = ring_flight.pop_front();
      ring_lost(flight);
    end
    if (!rst_ring_n) begin
      if (ring_reset_cycles > RING_RESET_ACT && returned !== 1'b0) begin
        fail("ring: ring_out_valid not low in ring reset");
      end
      if (ring_flight.size() > 0 && ring_flight[0].sent + RING_LATENCY == ring_cycle) begin
        flight = ring_flight.pop_front();
        ring_lost(flight);
      end
    end else if (returned === 1'b1) begin
      if (ring_flight.size() == 0 || ring_flight[0].sent + RING_LATENCY != ring_cycle) begin
        fail($sformatf("ring: response %h that no request is due for", ring_out_data));
      end else begin
        flight = ring_flight.pop_front();
        ring_answer(flight, ring_out_data);
      end
    end else begin
      if (returned !== 1'b0 && rst_ring_n && ring_cycle > ring_reset_release + RING_RESET_SLACK) begin
        fail("ring: ring_out_valid unknown");
      end
      if (ring_flight.size() > 0 && ring_flight[0].sent + RING_LATENCY == ring_cycle) begin
        flight = ring_flight.pop_front();
        ring_lost(flight);
      end
    end
    pick = -1;
    for (int i = 0; i < ring_queue_word.size(); i++) begin
      if (ring_queue_gap[i] == 0 || ring_cycle >= ring_paced_sent + ring_queue_gap[i]) begin
        pick = i;
        break;
      end
      if (ring_queue_gap[i] > 0) begin
        for (int j = i + 1; j < ring_queue_word.size(); j++) begin
          if (ring_queue_gap[j] == 0) begin
            pick = j;
            break;
          end
        end
        break;
      end
    end
    if (pick >= 0) begin
      if (ring_queue_gap[pick] > 0) begin
        ring_paced_sent = ring_cycle;
      end
      flight.word = ring_queue_word[pick];
      flight.ticket = ring_queue_ticket[pick];
      ring_queue_word.delete(pick);
      ring_queue_ticket.delete(pick);
      ring_queue_gap.delete(pick);
      flight.sent = ring_cycle;
      ring_sent[flight.ticket] = ring_cycle;
      flight.optional = !rst_ring_n || ring_cycle < ring_reset_release + RING_RESET_SLACK;
      ring_flight.push_back(flight);
      ring_in_valid <= 1'b1;
      ring_in_data <= flight.word;
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= {16'(rand32()), rand32()};
    end
  end

  // A request with a gap leaves at least that many ring cycles after the last request that
  // had one.
  function automatic int ring_post_paced(int hop, logic [1:0] op, logic [9:0] address, logic [31:0] data, int gap);
    int ticket;
    ticket = ring_next_ticket++;
    ring_status[ticket] = RING_PENDING;
    ring_queue_word.push_back({op, 4'(hop), address, data});
    ring_queue_ticket.push_back(ticket);
    ring_queue_gap.push_back(gap);
    return ticket;
  endfunction

  function automatic int ring_post(int hop, logic [1:0] op, logic [9:0] address, logic [31:0] data);
    return ring_post_paced(hop, op, address, data, 0);
  endfunction

  task automatic ring_wait(int ticket, output int status, output logic [31:0] data);
    while (ring_status[ticket] == RING_PENDING) begin
      @(posedge ring_clk);
    end
    status = ring_status[ticket];
    data = ring_data[ticket];
    ring_status.delete(ticket);
    ring_data.delete(ticket);
    ring_sent.delete(ticket);
  endtask

  task automatic ring_access(int hop, logic [1:0] op, logic [9:0] address, logic [31:0] data, output int status,
                             output logic [31:0] read_data);
    int ticket;
    ticket = ring_post(hop, op, address, data);
    ring_wait(ticket, status, read_data);
  endtask

  // Core-side registers of the top node pass through its ring-to-core channel.
  function automatic bit top_core_side(logic [9:0] address);
    return address >= TOP_UPDATE;
  endfunction

  function automatic bit lane_core_side(logic [9:0] address);
    return address == LANE_STATUS || address == LANE_DESKEW ||
           (address >= LANE_COEF_ACTIVE && address < LANE_COEF_ACTIVE + 10'(COEFS / 2)) ||
           (address >= LANE_COEF_SHADOW && address < LANE_COEF_SHADOW + 10'(COEFS / 2));
  endfunction

  function automatic bit ring_retryable(int status);
    return status == RING_ST_BUSY || (ring_retry_reset && (status == RING_ST_IN_RESET || status == RING_LOST));
  endfunction

  // A core-side write is sent again in the fourth ring cycle, when the node already holds it as
  // carried out, and after that once per answer until one is ok. The node drops a held write at
  // the next request for it, and the bench follows every write that it leaves without a repeat
  // by a read, so the first send never finds the same write held and the early repeat cannot
  // carry out a command twice.
  task automatic ring_write(int hop, logic [9:0] address, logic [31:0] data);
    int status;
    int first_status;
    logic [31:0] read_data;
    int first;
    int again;
    bit core_side;
    core_side = hop == 0 ? top_core_side(address) : lane_core_side(address);
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      if (attempt == 0 && core_side) begin
        first = ring_post(hop, RING_OP_WRITE, address, data);
        while (!ring_sent.exists(first) || ring_cycle < ring_sent[first] + 4) begin
          @(negedge ring_clk);
        end
        again = ring_post(hop, RING_OP_WRITE, address, data);
        ring_wait(first, first_status, read_data);
        ring_wait(again, status, read_data);
        if (first_status != RING_ST_OK && !ring_retryable(first_status)) begin
          fail($sformatf("ring: write hop %0d address 0x%03h answered %s", hop, address, status_name(first_status)));
          return;
        end
      end else begin
        ring_access(hop, RING_OP_WRITE, address, data, status, read_data);
      end
      if (status == RING_ST_OK) begin
        if (hop == 0) begin
          top_transactions++;
        end
        return;
      end
      if (ring_retryable(status)) begin
        continue;
      end
      fail($sformatf("ring: write hop %0d address 0x%03h answered %s", hop, address, status_name(status)));
      return;
    end
    fail($sformatf("ring: write hop %0d address 0x%03h still busy after %0d tries", hop, address, RING_TRIES));
  endtask

  task automatic ring_read(int hop, logic [9:0] address, output logic [31:0] data);
    int status;
    data = '0;
    for (int attempt = 0; attempt < RING_TRIES; attempt++) begin
      ring_access(hop, RING_OP_READ, address, 32'(rand32()), status, data);
      if (status == RING_ST_OK) begin
        if (hop == 0 && top_core_side(address) && attempt > 0) begin
          top_transactions++;
        end
        return;
      end
      if (status == RING_ST_BUSY) begin
        continue;
      end
      if (ring_retry_reset && (status == RING_ST_IN_RESET || status == RING_LOST)) begin
        continue;
      end
      fail($sformatf("ring: read hop %0d address 0x%03h answered %s", hop, address, status_name(status)));
      return;
    end
    fail($sformatf("ring: read hop %0d address 0x%03h still busy after %0d tries", hop, address, RING_TRIES));
  endtask

  task automatic top_write(logic [9:0] address, logic [31:0] data);
    ring_write(0, address, data);
  endtask

  task automatic top_read(logic [9:0] address, output logic [31:0] data);
    ring_read(0, address, data);
  endtask

  task automatic lane_write(int lane, logic [9:0] address, logic [31:0] data);
    ring_write(lane + 1, address, data);
  endtask

  task automatic lane_read(int lane, logic [9:0] address, output logic [31:0] data);
    ring_read(lane + 1, address, data);
  endtask

  task automatic expect_read(int hop, logic [9:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    ring_read(hop, address, data);
    if (data !== expected) begin
      fail($sformatf("%s: hop %0d address 0x%03h read 0x%08h, expected 0x%08h", what, hop, address, data, expected));
    end
  endtask

  // ACQUISITION SINK AND OUTPUT CHECK
  function automatic void tracking_hook();
    longint window_end;
    coef_set_t coefs [LANES];
    if (!track_on || est_restart || !model.locked) begin
      return;
    end
    window_end = est_start + EST_STEP * (longint'(1) << est_window) * (est_windows + 1);
    if (model.next_index < window_end) begin
      return;
    end
    track_window();
    for (int k = 0; k < LANES; k++) begin
      coefs[k] = model.update_set(k, lane_sets[k], phi_track[k]);
    end
    model.expect_swap('1, coefs, window_end, 4 * model.mf_len + 1024);
  endfunction

  function automatic void track_window();
    longint window_first;
    window_first = est_start + EST_STEP * (longint'(1) << est_window) * est_windows;
    model.estimate(window_first, 1 << est_window);
    for (int k = 0; k < LANES; k++) begin
      phi_track[k] = track_step(phi_track[k], model.est_phase[k], ref_phase[k], track_shift);
    end
    est_windows++;
  endfunction

  function automatic void take_group(group_t seen);
    tracking_hook();
    if (!model.check_group(seen, min_src_index())) begin
      fail($sformatf("output: %s", model.error_text));
    end
    if (est_restart && model.resyncs != est_resyncs) begin
      est_restart = 0;
      est_start = model.resync_index;
      est_windows = 0;
    end
    last_group_cycle = core_cycle;
  endfunction

  function automatic void take_word(logic [127:0] data, logic first);
    group_t partial;
    words_received++;
    if (acq_reframe) begin
      if (!first) begin
        fail("acq: first word after a reset lacks acq_first");
      end
      if (acq_word_count > 0) begin
        partial = '0;
        for (int w = 0; w < acq_word_count; w++) begin
          partial[128 * w +: 128] = acq_words[w];
        end
        if (!model.check_partial(partial, acq_word_count, min_src_index())) begin
          fail($sformatf("output: %s", model.error_text));
        end
      end
      acq_word_count = 0;
      acq_reframe = 0;
    end else if (first && acq_word_count != 0) begin
      fail($sformatf("acq: acq_first on word %0d of a group", acq_word_count));
      acq_word_count = 0;
    end else if (!first && acq_word_count == 0) begin
      fail("acq: group starts without acq_first");
      return;
    end
    acq_words[acq_word_count] = data;
    acq_word_count++;
    if (acq_word_count == GROUP_WORDS) begin
      acq_word_count = 0;
      take_group({acq_words[2], acq_words[1], acq_words[0]});
    end
    if (acq_word_count == stall_after_words) begin
      ready_policy = READY_STALL;
      stall_after_words = -1;
    end
  endfunction

  // The transfer happens at the rising edge after this falling edge, with the ready chosen here.
  // The port counts as idle until the acquisition and core resets have acted, because its
  // registers start at random.
  always @(negedge acq_clk) begin : acq_sink
    logic ready;
    logic offered;
    if (!rst_acq_n || !rst_core_n) begin
      acq_reset_cycles++;
    end else begin
      acq_reset_cycles = 0;
    end
    if (acq_reset_cycles > ACQ_RESET_SLACK) begin
      acq_live = 1;
    end
    offered = acq_live ? acq_valid : 1'b0;
    if (acq_reset_cycles > ACQ_RESET_SLACK && acq_valid !== 1'b0) begin
      fail("acq: acq_valid not low in reset");
    end
    if (acq_waiting && !acq_in_reset) begin
      if (acq_valid !== 1'b1) begin
        fail("acq: acq_valid withdrawn before its word was taken");
      end else if (acq_data !== acq_hold_data || acq_first !== acq_hold_first) begin
        fail("acq: acq_data changed while waiting for acq_ready");
      end
    end
    if (acq_live && rst_acq_n && rst_core_n && acq_reset_cycles == 0 && $isunknown(acq_valid) && clocks_on && core_cycle > 400) begin
      fail("acq: acq_valid unknown");
    end
    // After valid: acq_ready rises only once acq_valid has been seen, and falls again after
    // every word taken, so that both are low together whenever the output runs dry.
    case (ready_policy)
      READY_ALWAYS: ready = 1'b1;
      READY_AFTER_VALID: ready = acq_seen_valid && !acq_took;
      READY_RANDOM: ready = (rand32() % 100) < 32'(ready_percent);
      default: ready = 1'b0;
    endcase
    acq_ready = ready;
    if (offered === 1'b1 && ready) begin
      take_word(acq_data, acq_first);
    end
    acq_waiting = offered === 1'b1 && !ready;
    acq_took = offered === 1'b1 && ready;
    acq_hold_data = acq_data;
    acq_hold_first = acq_first;
    acq_seen_valid = offered === 1'b1;
  end

  always @(posedge core_clk) begin
    if (flow_expected && core_cycle - last_group_cycle > FLOW_TIMEOUT) begin
      fail($sformatf("output: no group for %0d core cycles", FLOW_TIMEOUT));
      last_group_cycle = core_cycle;
    end
  end

  // TESTS
  // Timed work lives in a class, whose methods are compiled once instead of at every call.
  class tir_bench;

    // LANE JOBS
    localparam int JOB_CHECK_CLEAN = 0;
    localparam int JOB_CLEAR_STICKY = 1;
    localparam int JOB_READ_DESKEW = 2;
    localparam int JOB_READ_STATUS = 3;
    localparam int JOB_WRITE_SETTINGS = 4;
    localparam int JOB_SETTINGS_READBACK = 5;
    localparam int JOB_CHECK_COEFS = 6;

    // WAITING
    task automatic wait_core(longint cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task automatic wait_ring(int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic wait_groups(longint count, longint timeout, string what);
      longint target;
      longint limit;
      target = model.groups_checked + count;
      limit = core_cycle + timeout;
      while (model.groups_checked < target && core_cycle < limit) begin
        @(posedge core_clk);
      end
      if (model.groups_checked < target) begin
        fail($sformatf("%s: %0d of %0d groups in %0d core cycles", what, model.groups_checked - target + count, count,
                       timeout));
      end
    endtask

    // Waits until the checker has found the output again after a disruption.
    task automatic wait_resync(int resyncs_before, longint timeout, string what);
      longint limit;
      limit = core_cycle + timeout;
      while (model.resyncs == resyncs_before && core_cycle < limit) begin
        @(posedge core_clk);
      end
      if (model.resyncs == resyncs_before) begin
        fail($sformatf("%s: output did not resume in %0d core cycles", what, timeout));
      end
      last_group_cycle = core_cycle;
    endtask

    task automatic wait_drift_done(longint timeout);
      longint limit;
      bit moving;
      limit = core_cycle + timeout;
      do begin
        wait_core(100);
        moving = 0;
        for (int k = 0; k < LANES; k++) begin
          moving |= drift_left_ps[k] != 0;
        end
      end while (moving && core_cycle < limit);
      if (moving) begin
        fail("bench: drift did not finish");
      end
    endtask

    // Expected disruption of the output: gaps are accepted until the output is found again.
    function automatic void expect_gap(bit drops);
      model.gap_allowed = 1;
      model.gap_is_drop = drops;
      flow_expected = 0;
    endfunction

    function automatic void expect_flow();
      model.gap_allowed = 0;
      model.gap_is_drop = 0;
      flow_expected = 1;
      last_group_cycle = core_cycle;
    endfunction

    // LANE PHASES AND SKEWS
    // A phase step delays the lane. Once the delay reaches a whole recovered-clock cycle the
    // stream skips a word, so that the skew at the pins stays the one asked for.
    function automatic void move_phase(int lane, int phase);
      int step;
      step = int'(floor_mod(phase - lane_phase_ps[lane], 2 * core_period_ps));
      jump_ps[lane] += step;
      if (lane_phase_ps[lane] + step >= 2 * core_period_ps) begin
        src_index[lane] += 2;
      end
      lane_phase_ps[lane] = phase;
    endfunction

    function automatic void set_skew(int lane, int skew);
      src_index[lane] += lane_skew[lane] - skew;
      lane_skew[lane] = skew;
    endfunction

    function automatic void start_drift(int lane, int direction, int every);
      drift_every[lane] = every;
      drift_left_ps[lane] = direction * 2 * core_period_ps;
    endfunction

    // REGISTER HELPERS
    task automatic read_lane_status(int lane, output logic [4:0] status);
      logic [31:0] data;
      lane_read(lane, LANE_STATUS, data);
      status = data[4:0];
      if (data[31:5] != '0) begin
        fail($sformatf("lane %0d STATUS reads 0x%08h", lane, data));
      end
    endtask

    task automatic check_lane_clean(int lane);
      logic [4:0] status;
      read_lane_status(lane, status);
      if (status != 5'b00011) begin
        fail($sformatf("lane %0d STATUS 0x%02h: ready %0d aligned %0d overflow %0d underflow %0d marker miss %0d", lane,
                       status, status[0], status[1], status[2], status[3], status[4]));
      end
    endtask

    task automatic check_top_clean();
      logic [31:0] data;
      top_read(TOP_STATUS, data);
      if (data[6:0] != 7'b1000001 || data[31:7] != '0) begin
        fail($sformatf("top STATUS 0x%08h: aligned %0d update busy %0d bank busy %0d reload %0d rejected %0d/%0d cfg_ready %0d",
                       data, data[0], data[1], data[2], data[3], data[4], data[5], data[6]));
      end
    endtask

    task automatic check_clean();
      all_lanes(JOB_CHECK_CLEAN);
      check_top_clean();
    endtask

    task automatic clear_sticky();
      all_lanes(JOB_CLEAR_STICKY);
      top_write(TOP_STATUS, 32'h30);
    endtask

    task automatic read_group_drops(output longint drops);
      logic [31:0] data;
      top_read(TOP_GROUP_DROPS, data);
      drops = longint'(data);
    endtask

    task automatic read_align_fails(output int fails);
      logic [31:0] data;
      top_read(TOP_ALIGN_FAILS, data);
      fails = int'(data[15:0]);
      if (data[31:16] != '0) begin
        fail($sformatf("ALIGN_FAILS reads 0x%08h", data));
      end
    endtask

    task automatic read_deskew(output int delay [LANES]);
      all_lanes(JOB_READ_DESKEW);
      for (int k = 0; k < LANES; k++) begin
        delay[k] = int'(lane_result[k][4:0]);
        if (lane_result[k][31:5] != '0) begin
          fail($sformatf("lane %0d DESKEW reads 0x%08h", k, lane_result[k]));
        end
      end
    endtask

    // The delay chosen at release plus the lane's arrival time must be the same in every lane,
    // within 4 cycles: up to 2 for the elastic buffer's start phase and synchronizer, the rest
    // for the lane phase and rounding.
    task automatic check_deskew();
      int delay [LANES];
      real total;
      real lowest;
      real highest;
      read_deskew(delay);
      for (int k = 0; k < LANES; k++) begin
        total = delay[k] + lane_skew[k] + real'(lane_phase_ps[k]) / core_period_ps;
        if (k == 0 || total < lowest) begin
          lowest = total;
        end
        if (k == 0 || total > highest) begin
          highest = total;
        end
      end
      if (highest - lowest > 4.0) begin
        fail($sformatf("DESKEW: delay plus arrival spreads over %0.1f cycles (delays %p, skews %p)", highest - lowest,
                       delay, lane_skew));
      end
    endtask

    task automatic read_coefs(int lane, logic [9:0] base, output coef_set_t coefs);
      logic [31:0] data;
      for (int r = 0; r < COEFS / 2; r++) begin
        lane_read(lane, base + 10'(r), data);
        coefs[32 * r +: 32] = data;
      end
    endtask

    task automatic check_lane_coefs(int lane, coef_set_t expected, string what);
      coef_set_t active;
      coef_set_t shadow;
      read_coefs(lane, LANE_COEF_ACTIVE, active);
      read_coefs(lane, LANE_COEF_SHADOW, shadow);
      for (int i = 0; i < COEFS; i++) begin
        if (coef_of(active, i) != coef_of(expected, i)) begin
          fail($sformatf("%s: lane %0d active coefficient %0d is %0d, expected %0d", what, lane, i, coef_of(active, i),
                         coef_of(expected, i)));
          break;
        end
      end
      for (int i = 0; i < COEFS; i++) begin
        if (coef_of(shadow, i) != coef_of(expected, i)) begin
          fail($sformatf("%s: lane %0d shadow coefficient %0d is %0d, expected %0d", what, lane, i, coef_of(shadow, i),
                         coef_of(expected, i)));
          break;
        end
      end
    endtask

    // PER-LANE WORK ON THE RING
    // The eight lane nodes have a channel each, so that their accesses run side by side.
    logic [31:0] lane_result [LANES];
    string job_label;

    task automatic lane_job(int lane, int job);
      case (job)
        JOB_CHECK_CLEAN: check_lane_clean(lane);
        JOB_CLEAR_STICKY: lane_write(lane, LANE_STATUS, 32'h1c);
        JOB_READ_DESKEW: lane_read(lane, LANE_DESKEW, lane_result[lane]);
        JOB_READ_STATUS: lane_read(lane, LANE_STATUS, lane_result[lane]);
        JOB_WRITE_SETTINGS: write_lane_settings(lane);
        JOB_SETTINGS_READBACK: begin
          expect_read(lane + 1, LANE_OFFSET, 32'(lane_offset[lane]) & 32'hfff, job_label);
          expect_read(lane + 1, LANE_MF_LEN, 32'(model.mf_len), job_label);
        end
        JOB_CHECK_COEFS: check_lane_coefs(lane, model.coefs_now(lane), job_label);
        default: fail("bench: unknown lane job");
      endcase
    endtask

    int jobs_done = 0;

    task automatic all_lanes(int job);
      int target;
      target = jobs_done + LANES;
      for (int k = 0; k < LANES; k++) begin
        fork
          automatic int lane = k;
          begin
            lane_job(lane, job);
            jobs_done++;
          end
        join_none
      end
      while (jobs_done < target) begin
        @(posedge ring_clk);
      end
    endtask

    task automatic check_all_coefs(string what);
      job_label = what;
      all_lanes(JOB_CHECK_COEFS);
    endtask

    // COEFFICIENT BANKS
    // Random Q1.15 fields, mostly within a quarter of full scale so that the sums seldom saturate.
    function automatic logic [63:0] coef_word(int lane, int word, int salt);
      logic [63:0] value;
      int unsigned h;
      for (int f = 0; f < 4; f++) begin
        h = hash3(seed ^ 32'(salt), 32'(lane * 256 + word), 32'(f));
        value[16 * f +: 16] = h[31:29] == 3'd0 ? h[15:0] : 16'(int'(h[13:0]) - 8192);
      end
      return value;
    endfunction

    task automatic bank_write(int lane, int word, logic [63:0] data);
      bank_queue(lane, word, data);
      stream_flush();
    endtask

    // Settings of the top node go out as a stream, STREAM_SPACING ring cycles apart, which the
    // node's channel serves without a busy answer. After a busy answer the stream is sent again,
    // more slowly, from the first busy write. Core-side writes, the bank window among them, go
    // one at a time, each repeated until it is answered ok.
    logic [9:0] stream_address [$];
    logic [31:0] stream_data [$];
    bit entry_bank [$];
    int entry_lane [$];
    int entry_word [$];
    logic [63:0] entry_data [$];
    int stream_redone = 0;

    function automatic void stream_push(logic [9:0] address, logic [31:0] data);
      stream_address.push_back(address);
      stream_data.push_back(data);
    endfunction

    function automatic void top_queue(logic [9:0] address, logic [31:0] data);
      entry_bank.push_back(0);
      entry_lane.push_back(0);
      entry_word.push_back(int'(address));
      entry_data.push_back(64'(data));
    endfunction

    function automatic void bank_queue(int lane, int word, logic [63:0] data);
      entry_bank.push_back(1);
      entry_lane.push_back(lane);
      entry_word.push_back(word);
      entry_data.push_back(data);
      model.bank[lane][word] = data;
      model.bank_known[lane][word] = 1;
    endfunction

    function automatic void build_stream();
      logic [63:0] data;
      stream_address.delete();
      stream_data.delete();
      for (int e = 0; e < entry_bank.size(); e++) begin
        if (!entry_bank[e]) begin
          stream_push(10'(entry_word[e]), entry_data[e][31:0]);
          continue;
        end
        data = entry_data[e];
        stream_push(TOP_BANK_ADDR, {21'd0, 3'(entry_lane[e]), 8'(entry_word[e])});
        if (!bank_data_known || bank_lo_written != data[31:0]) begin
          stream_push(TOP_BANK_DATA_LO, data[31:0]);
        end
        if (!bank_data_known || bank_hi_written != data[63:32]) begin
          stream_push(TOP_BANK_DATA_HI, data[63:32]);
        end
        stream_push(TOP_BANK_CMD, 32'h3);
        bank_lo_written = data[31:0];
        bank_hi_written = data[63:32];
        bank_data_known = 1;
      end
    endfunction

    task automatic stream_settings(int first, int last);
      int tickets [$];
      int redo_from;
      int status;
      int spacing;
      logic [31:0] data;
      spacing = STREAM_SPACING;
      while (first < last) begin
        tickets.delete();
        for (int i = first; i < last; i++) begin
          tickets.push_back(ring_post_paced(0, RING_OP_WRITE, stream_address[i], stream_data[i], spacing));
        end
        redo_from = last;
        for (int i = 0; i < tickets.size(); i++) begin
          ring_wait(tickets[i], status, data);
          if (status == RING_ST_OK) begin
            top_transactions++;
          end else if (status == RING_ST_BUSY) begin
            redo_from = first + i < redo_from ? first + i : redo_from;
          end else begin
            fail($sformatf("stream: write 0x%03h answered %s", stream_address[first + i], status_name(status)));
          end
        end
        if (redo_from < last) begin
          stream_redone += last - redo_from;
          spacing++;
        end
        first = redo_from;
      end
    endtask

    task automatic stream_flush();
      int first;
      int last;
      build_stream();
      first = 0;
      while (first < stream_address.size()) begin
        last = first;
        while (last < stream_address.size() && !top_core_side(stream_address[last])) begin
          last++;
        end
        if (last > first) begin
          stream_settings(first, last);
        end else begin
          top_write(stream_address[first], stream_data[first]);
          last = first + 1;
        end
        first = last;
      end
      entry_bank.delete();
      entry_lane.delete();
      entry_word.delete();
      entry_data.delete();
    endtask

    task automatic bank_read(int lane, int word, output logic [63:0] data);
      logic [31:0] command;
      top_write(TOP_BANK_ADDR, {21'd0, 3'(lane), 8'(word)});
      top_write(TOP_BANK_CMD, 32'h1);
      for (int attempt = 0; attempt < 100; attempt++) begin
        top_read(TOP_BANK_CMD, command);
        if (!command[0]) begin
          break;
        end
      end
      if (command[0]) begin
        fail("bank window: BANK_CMD stays busy");
      end
      top_read(TOP_BANK_DATA_LO, data[31:0]);
      top_read(TOP_BANK_DATA_HI, data[63:32]);
      bank_lo_written = data[31:0];
      bank_hi_written = data[63:32];
      bank_data_known = 1;
    endtask

    task automatic bank_check(int lane, int word);
      logic [63:0] data;
      bank_read(lane, word, data);
      if (data !== model.bank[lane][word]) begin
        fail($sformatf("bank %0d word %0d reads 0x%016h, written 0x%016h", lane, word, data, model.bank[lane][word]));
      end
    endtask

    // Loads every lane's set. Shared data writes each word's data once for all eight banks and
    // leaves the lanes apart by their phi alone, which keeps the start of a run short.
    task automatic load_banks(bit shared);
      for (int w = 0; w < 16; w++) begin
        if (w % 8 >= COEF_WORDS) begin
          continue;
        end
        for (int k = 0; k < LANES; k++) begin
          if (shared) begin
            bank_queue(k, 16 * lane_sets[k] + w, coef_word(0, w, 1));
          end else begin
            bank_queue(k, 16 * lane_sets[k] + w, coef_word(k, 16 * lane_sets[k] + w, 1));
          end
        end
      end
      stream_flush();
    endtask

    // SETTINGS
    function automatic logic [31:0] lane_sets_word();
      logic [31:0] value;
      for (int k = 0; k < LANES; k++) begin
        value[4 * k +: 4] = 4'(lane_sets[k]);
      end
      return value;
    endfunction

    function automatic void queue_sets_and_phi();
      top_queue(TOP_LANE_SETS, lane_sets_word());
      for (int j = 0; j < LANES / 2; j++) begin
        top_queue(TOP_PHI + 10'(j), {16'(lane_phi[2 * j + 1]), 16'(lane_phi[2 * j])});
      end
    endfunction

    task automatic write_lane_sets();
      top_write(TOP_LANE_SETS, lane_sets_word());
    endtask

    task automatic write_phi();
      for (int j = 0; j < LANES / 2; j++) begin
        top_queue(TOP_PHI + 10'(j), {16'(lane_phi[2 * j + 1]), 16'(lane_phi[2 * j])});
      end
      stream_flush();
    endtask

    task automatic write_sets_and_phi();
      queue_sets_and_phi();
      stream_flush();
    endtask

    // Settings left at their defaults are not written.
    function automatic void queue_top_settings();
      if (est_window != 10) begin
        top_queue(TOP_EST_WINDOW, 32'(est_window));
      end
      if (track_shift != 8) begin
        top_queue(TOP_TRACK_SHIFT, 32'(track_shift));
      end
      for (int k = 0; k < LANES; k++) begin
        if (ref_phase[k] != 0) begin
          top_queue(TOP_REF_PHASE + 10'(k), 32'(ref_phase[k]));
        end
      end
      queue_sets_and_phi();
    endfunction

    task automatic write_lane_settings(int lane);
      if (model.mf_len != MF_LEN_DEFAULT) begin
        lane_write(lane, LANE_MF_LEN, 32'(model.mf_len));
      end
      lane_write(lane, LANE_OFFSET, 32'(lane_offset[lane]) & 32'hfff);
    endtask

    task automatic write_all_lane_settings();
      all_lanes(JOB_WRITE_SETTINGS);
    endtask

    task automatic check_settings_readback(string what);
      logic [31:0] value;
      expect_read(0, TOP_CONTROL, control, what);
      expect_read(0, TOP_EST_WINDOW, 32'(est_window), what);
      expect_read(0, TOP_TRACK_SHIFT, 32'(track_shift), what);
      for (int k = 0; k < LANES; k++) begin
        value[4 * k +: 4] = 4'(lane_sets[k]);
        expect_read(0, TOP_REF_PHASE + 10'(k), 32'(ref_phase[k]), what);
      end
      expect_read(0, TOP_LANE_SETS, value, what);
      for (int j = 0; j < LANES / 2; j++) begin
        expect_read(0, TOP_PHI + 10'(j), {16'(lane_phi[2 * j + 1]), 16'(lane_phi[2 * j])}, what);
      end
      job_label = what;
      all_lanes(JOB_SETTINGS_READBACK);
    endtask

    // UPDATES
    task automatic wait_update_idle(string what);
      logic [31:0] status;
      for (int attempt = 0; attempt < 200; attempt++) begin
        top_read(TOP_STATUS, status);
        if (!status[1]) begin
          return;
        end
      end
      fail($sformatf("%s: update still busy", what));
    endtask

    task automatic expect_update(bit [LANES-1:0] mask);
      coef_set_t coefs [LANES];
      for (int k = 0; k < LANES; k++) begin
        if (mask[k] && !model.set_known(k, lane_sets[k])) begin
          fail($sformatf("bench: lane %0d set %0d is not loaded", k, lane_sets[k]));
        end
        coefs[k] = mask[k] ? model.update_set(k, lane_sets[k], lane_phi[k]) : model.coefs_now(k);
      end
      model.expect_swap(mask, coefs, min_src_index() - 256, 8 * model.mf_len + 2048);
    endtask

    task automatic run_update(bit [LANES-1:0] mask, string what);
      expect_update(mask);
      top_write(TOP_UPDATE, 32'(mask));
      wait_update_idle(what);
    endtask

    // RESETS
    task automatic release_ring_reset();
      @(negedge ring_clk);
      rst_ring_n = 1'b1;
      ring_reset_release = ring_cycle;
      ring_first_answer = -1;
    endtask

    task automatic assert_ring_reset();
      @(negedge ring_clk);
      rst_ring_n = 1'b0;
      ring_first_answer = -1;
      for (int i = 0; i < ring_flight.size(); i++) begin
        ring_flight[i].optional = 1;
      end
    endtask

    // Posts one read a ring cycle, alternating between two registers, and checks that each
    // node's answers run through in-reset, then busy, then ok with the value given.
    task automatic probe_ring(int cycles, int hop_a, logic [9:0] address_a, logic [31:0] value_a, int hop_b,
                              logic [9:0] address_b, logic [31:0] value_b, string what);
      int tickets [$];
      int phase [2];
      int status;
      logic [31:0] data;
      int node;
      int rank;
      for (int i = 0; i < cycles; i++) begin
        tickets.push_back(i % 2 == 0 ? ring_post(hop_a, RING_OP_READ, address_a, 32'(rand32()))
                                     : ring_post(hop_b, RING_OP_READ, address_b, 32'(rand32())));
        @(negedge ring_clk);
      end
      phase[0] = 0;
      phase[1] = 0;
      for (int i = 0; i < cycles; i++) begin
        ring_wait(tickets[i], status, data);
        node = i % 2;
        case (status)
          RING_LOST: rank = 0;
          RING_ST_IN_RESET: rank = 1;
          RING_ST_BUSY: rank = 2;
          RING_ST_OK: rank = 3;
          default: rank = -1;
        endcase
        if (rank < phase[node]) begin
          fail($sformatf("%s: request %0d to hop %0d answered %s after a later state", what, i,
                         node == 0 ? hop_a : hop_b, status_name(status)));
        end
        if (rank > phase[node]) begin
          phase[node] = rank;
        end
        if (status == RING_ST_OK && data !== (node == 0 ? value_a : value_b)) begin
          fail($sformatf("%s: hop %0d address 0x%03h read 0x%08h, expected 0x%08h", what, node == 0 ? hop_a : hop_b,
                         node == 0 ? address_a : address_b, data, node == 0 ? value_a : value_b));
        end
      end
      if (phase[0] != 3 || phase[1] != 3) begin
        fail($sformatf("%s: nodes not answering ok after %0d ring cycles", what, cycles));
      end
    endtask

    // START OF A RUN
    function automatic void choose_settings(bit offsets);
      for (int k = 0; k < LANES; k++) begin
        lane_offset[k] = offsets ? rand_range(-300, 300) : 0;
        lane_sets[k] = rand_range(1, 15);
        lane_phi[k] = rand_range(-12000, 12000);
        ref_phase[k] = 0;
      end
      if (offsets) begin
        lane_offset[rand_range(0, LANES - 1)] = rand_range(0, 1) != 0 ? 1900 : -1900;
      end
    endfunction

    function automatic void choose_lanes(int max_skew);
      for (int k = 0; k < LANES; k++) begin
        lane_phase_ps[k] = rand_range(0, 2 * core_period_ps - 1);
        lane_skew[k] = 2 * rand_range(0, max_skew / 2);
        src_index[k] = (longint'(1) << 24) - lane_skew[k];
        drift_every[k] = 1;
      end
      if (max_skew > 0) begin
        lane_skew[0] = 0;
        src_index[0] = longint'(1) << 24;
        lane_skew[LANES - 1] = max_skew;
        src_index[LANES - 1] = (longint'(1) << 24) - max_skew;
      end
    endfunction

    // Brings the engine up from reset with settings, banks and an update of every lane, and
    // returns once the first groups have been checked.
    task automatic boot(bit shared_banks);
      wait_core(20);

      // Resets are held until the checkers of both ports have seen them act.
      wait (acq_live && ring_live);
      #(ps(rand_range(0, 5000)));
      rst_acq_n = 1'b1;
      drive_lane_resets(1'b1);
      #(ps(rand_range(0, 5000)));
      rst_core_n = 1'b1;
      release_ring_reset();
      ring_retry_reset = 1;
      expect_read(0, TOP_ID, ID_VALUE, "boot");
      ring_retry_reset = 0;
      for (int k = 0; k < LANES; k++) begin
        model.set_offset(k, lane_offset[k], -(longint'(1) << 59));
      end
      fork
        write_all_lane_settings();
        begin
          queue_top_settings();
          load_banks(shared_banks);
        end
      join
      expect_update('1);
      top_write(TOP_UPDATE, 32'hff);
      wait_update_idle("boot update");
      model.commit_swap(-(longint'(1) << 59));
      control = CONTROL_RUN;
      top_write(TOP_CONTROL, control);
      clear_sticky();
      wait_groups(16, 20000, "boot");
      expect_flow();
      note($sformatf("output checked from sample index %0d, core cycle %0d, %0d stream writes sent again",
                     model.first_index, core_cycle, stream_redone));
    endtask

    // RUN: WORKLOAD
    // Throughput counts the samples of whole groups over the span of sample indexes that those
    // groups cover. One sample index is one core cycle of every lane, so that 32 samples per
    // group over 4 indexes a group give 8 per core cycle when no group is dropped, and a
    // dropped or missing group widens the span without adding samples.
    task automatic test_workload();
      longint groups_before;
      longint index_before;
      longint cycle_before;
      longint groups;
      longint span;
      longint drops;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      wait_core(1000);
      groups_before = model.groups_checked;
      index_before = model.next_index;
      cycle_before = core_cycle;
      wait_core(10000);
      groups = model.groups_checked - groups_before;
      span = model.next_index - index_before;
      if (groups == 0 || span == 0) begin
        fail("workload: no groups in the throughput window");
      end else begin
        $display("FIGURE samples_per_cycle %0.3f", 32.0 * groups / span);
        note($sformatf("%0d groups over %0d sample indexes, %0.3f samples per elapsed core cycle", groups, span,
                       32.0 * groups / (core_cycle - cycle_before)));
      end
      read_group_drops(drops);
      if (drops != 0) begin
        fail($sformatf("workload: GROUP_DROPS %0d", drops));
      end
      check_clean();
    endtask

    function automatic string delay_text(int delay [LANES]);
      string text;
      text = $sformatf("%0d", delay[0]);
      for (int k = 1; k < LANES; k++) begin
        text = $sformatf("%s %0d", text, delay[k]);
      end
      return text;
    endfunction

    // RUN: DRIFT
    // Every lane drifts by one recovered-clock cycle at its own time under the workload, some
    // ahead and some behind. A buffer that slipped would restart and take its lane out of
    // alignment, which leaves a gap in the output, so the output must run on without one.
    task automatic test_drift();
      int delay_before [LANES];
      int delay_after [LANES];
      int fails_before;
      int fails_after;
      longint drops;
      bit [LANES-1:0] ahead;
      longint groups_before;
      longint index_before;
      int resyncs_before;
      int errors_before;
      longint groups;
      longint span;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      read_deskew(delay_before);
      read_align_fails(fails_before);
      do begin
        ahead = LANES'(rand32());
      end while (ahead == '0 || ahead == '1);
      groups_before = model.groups_checked;
      index_before = model.next_index;
      resyncs_before = model.resyncs;
      errors_before = errors;
      for (int k = 0; k < LANES; k++) begin
        start_drift(k, ahead[k] ? -1 : 1, 1);
        wait_core(rand_range(0, 200));
      end
      note($sformatf("lanes %b drift one recovered-clock cycle ahead, the others one behind", ahead));
      wait_drift_done(8000);
      wait_core(1000);

      groups = model.groups_checked - groups_before;
      span = model.next_index - index_before;
      if (groups == 0 || span == 0) begin
        fail("drift: no groups while the lanes drifted");
      end else begin
        $display("FIGURE samples_per_cycle %0.3f", 32.0 * groups / span);
      end
      note($sformatf("output equal to the model, %0d errors while drifting, %0d groups over %0d sample indexes",
                     errors - errors_before, groups, span));
      note($sformatf("%0d resynchronisations of the output, so no lane left lane_ready or alignment",
                     model.resyncs - resyncs_before));
      if (model.resyncs != resyncs_before) begin
        fail("drift: the output was resynchronised");
      end
      read_deskew(delay_after);
      note($sformatf("DESKEW %s before, %s after", delay_text(delay_before), delay_text(delay_after)));
      if (delay_after != delay_before) begin
        fail($sformatf("drift: DESKEW moved from %p to %p", delay_before, delay_after));
      end
      read_align_fails(fails_after);
      note($sformatf("ALIGN_FAILS %0d before, %0d after", fails_before, fails_after));
      if (fails_after != fails_before) begin
        fail($sformatf("drift: ALIGN_FAILS moved from %0d to %0d", fails_before, fails_after));
      end
      read_group_drops(drops);
      note($sformatf("GROUP_DROPS %0d", drops));
      if (drops != 0) begin
        fail($sformatf("drift: GROUP_DROPS %0d", drops));
      end
      all_lanes(JOB_READ_STATUS);
      note($sformatf("lane STATUS %h %h %h %h %h %h %h %h, 03 is ready and aligned with no sticky bit",
                     lane_result[0][7:0], lane_result[1][7:0], lane_result[2][7:0], lane_result[3][7:0],
                     lane_result[4][7:0], lane_result[5][7:0], lane_result[6][7:0], lane_result[7][7:0]));
      check_clean();
    endtask

    // RUN: DESKEW
    // All lanes are held in reset while their phases and pin skews change. Given a lane, the
    // release waits until the word at that lane's pins is lead samples ahead of its next marker.
    task automatic restart_lanes(int skews [LANES], int phases [LANES], int lane = -1, int lead = 0);
      expect_gap(0);
      @(negedge core_clk);
      drive_lane_resets(1'b0);
      wait_core(40);
      for (int k = 0; k < LANES; k++) begin
        move_phase(k, phases[k]);
        set_skew(k, skews[k]);
      end
      wait_core(40);
      if (lane >= 0) begin
        do begin
          @(posedge lane_clk[lane]);
        end while (floor_mod(src_index[lane] - 2 + lead, model.mf_len) != 0);
      end
      drive_lane_resets(1'b1);
    endtask

    function automatic int deskew_spread(int delay [LANES]);
      int lowest;
      int highest;
      lowest = delay[0];
      highest = delay[0];
      for (int k = 1; k < LANES; k++) begin
        lowest = delay[k] < lowest ? delay[k] : lowest;
        highest = delay[k] > highest ? delay[k] : highest;
      end
      return highest - lowest;
    endfunction

    // With widest set, the lane of the largest skew is also almost a recovered-clock cycle
    // later in phase than the lane of none, which spreads them by nearly two samples more.
    task automatic deskew_aligns(int max_skew, bit widest, string what);
      int skews [LANES];
      int phases [LANES];
      int resyncs;
      int fails;
      int low_lane;
      int high_lane;
      for (int k = 0; k < LANES; k++) begin
        skews[k] = 2 * rand_range(0, max_skew / 2);
        phases[k] = rand_range(0, 2 * core_period_ps - 1);
      end
      low_lane = rand_range(0, LANES - 1);
      high_lane = (low_lane + rand_range(1, LANES - 1)) % LANES;
      skews[low_lane] = 0;
      skews[high_lane] = max_skew;
      if (widest) begin
        phases[low_lane] = rand_range(0, 50);
        phases[high_lane] = phases[low_lane] + 2 * core_period_ps - 60;
      end
      resyncs = model.resyncs;
      restart_lanes(skews, phases);
      note($sformatf("%s: skews %p, phases %p", what, lane_skew, lane_phase_ps));
      wait_resync(resyncs, 6000, what);
      expect_flow();
      wait_groups(200, 2000, what);
      check_deskew();
      read_align_fails(fails);
      note($sformatf("%s: aligned, ALIGN_FAILS %0d", what, fails));
    endtask

    // A multiframe length that the register stores but the interface rules out. The lane checks
    // its markers against the stored length as against a legal one, so after each alignment
    // lane 0 stays aligned up to the first marker or boundary that disagrees, the shorter of
    // the length and the marker spacing, and only the whole groups in that span reach the port.
    // It then sets its marker miss bit and the engine realigns. Markers start words, so they
    // fall on even samples, and an odd length puts every boundary where no marker can be.
    task automatic unsupported_frame(int length);
      string what;
      int resyncs;
      longint groups_at [2];
      longint expected;
      logic [4:0] status;
      what = $sformatf("MF_LEN %0d in lane 0", length);
      expected = (length < model.mf_len ? length : model.mf_len) / GROUP_CYCLES;
      note(what);
      resyncs = model.resyncs;
      expect_gap(0);
      lane_write(0, LANE_MF_LEN, 32'(length));
      for (int i = 0; i < 2; i++) begin
        wait_resync(resyncs + i, 4000, what);
        groups_at[i] = model.groups_checked;
        if (!model.is_marker(model.resync_index)) begin
          fail($sformatf("%s: output resumed at sample index %0d, not at a multiframe start", what,
                         model.resync_index));
        end
      end
      if (groups_at[1] - groups_at[0] != expected) begin
        fail($sformatf("%s: %0d groups after an alignment, expected %0d", what, groups_at[1] - groups_at[0],
                       expected));
      end
      note($sformatf("%s: %0d groups after an alignment", what, groups_at[1] - groups_at[0]));
      all_lanes(JOB_READ_STATUS);
      for (int k = 0; k < LANES; k++) begin
        status = lane_result[k][4:0];
        if (status[4] != (k == 0) || status[3:2] != '0) begin
          fail($sformatf("%s: lane %0d STATUS 0x%02h", what, k, status));
        end
      end

      // The length in use when the restore lands may still cost one more realignment.
      lane_write(0, LANE_MF_LEN, 32'(model.mf_len));
      wait_core(6 * model.mf_len);
      lane_write(0, LANE_STATUS, 32'h10);
      expect_flow();
      wait_groups(16, 1000, {what, " restored"});
    endtask

    task automatic test_deskew();
      int skews [LANES];
      int phases [LANES];
      int phase;
      int resyncs;
      int fails_start;
      int fails_end;
      int low_lane;
      int high_lane;
      int delay [LANES];
      longint groups;
      logic [31:0] status;
      choose_lanes(0);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      check_deskew();
      deskew_aligns(16, 1, "skew 16 and a late phase");
      deskew_aligns(16, 0, "skew 16, new phases");
      deskew_aligns(0, 0, "skew 0, new phases");
      phase = rand_range(0, 2 * core_period_ps - 1);
      for (int k = 0; k < LANES; k++) begin
        skews[k] = 0;
        phases[k] = phase;
      end
      resyncs = model.resyncs;
      restart_lanes(skews, phases);
      note("skew 0, one phase in every lane");
      wait_resync(resyncs, 6000, "one phase");
      expect_flow();
      wait_groups(100, 2000, "one phase");
      deskew_aligns(16, 1, "skew 16 and a late phase, new phases");

      // Twenty cycles at the pins and up to three more from the elastic buffers still fit the
      // window of 24. Twenty-eight never do.
      phase = rand_range(0, 2 * core_period_ps - 1);
      for (int k = 0; k < LANES; k++) begin
        skews[k] = 0;
        phases[k] = phase;
      end
      skews[rand_range(0, LANES - 1)] = 20;
      resyncs = model.resyncs;
      restart_lanes(skews, phases);
      note($sformatf("skew 20: skews %p", lane_skew));
      wait_resync(resyncs, 6000, "skew 20");
      expect_flow();
      wait_groups(200, 2000, "skew 20");

      for (int k = 0; k < LANES; k++) begin
        skews[k] = 0;
      end
      high_lane = rand_range(0, LANES - 1);
      skews[high_lane] = 28;
      clear_sticky();
      restart_lanes(skews, phases);
      note($sformatf("skew 28: skews %p", lane_skew));
      wait_core(600);
      groups = model.groups_checked;
      read_align_fails(fails_start);
      wait_core(12 * model.mf_len);
      read_align_fails(fails_end);
      top_read(TOP_STATUS, status);
      if (model.groups_checked != groups) begin
        fail("skew 28: output resumed");
      end
      if (status[0]) begin
        fail("skew 28: top STATUS shows aligned");
      end
      if (fails_end - fails_start < 3) begin
        fail($sformatf("skew 28: ALIGN_FAILS went from %0d to %0d only", fails_start, fails_end));
      end
      // The lane resets of the restart may leave elastic-buffer bits, which reset_lane judges.
      all_lanes(JOB_READ_STATUS);
      for (int k = 0; k < LANES; k++) begin
        if (lane_result[k][1] || lane_result[k][4]) begin
          fail($sformatf("skew 28: lane %0d STATUS 0x%02h, expected no alignment and no marker miss", k,
                         lane_result[k][4:0]));
        end
      end
      note($sformatf("skew 28: ALIGN_FAILS %0d to %0d", fails_start, fails_end));

      // Failed attempts re-arm before the next multiframe, so the leading lanes count from
      // every marker. Resetting the late lane just after their markers drops the attempt, and
      // while it is held no attempt may start, so no failure is counted.
      low_lane = (high_lane + rand_range(1, LANES - 1)) % LANES;
      do begin
        @(posedge lane_clk[low_lane]);
      end while (floor_mod(src_index[low_lane] - 2 - 24, model.mf_len) != 0);
      drive_lane_reset(high_lane, 1'b0);
      note($sformatf("skew 28: lane %0d reset in an attempt", high_lane));
      wait_core(60);
      read_align_fails(fails_start);
      wait_core(200);
      read_align_fails(fails_end);
      drive_lane_reset(high_lane, 1'b1);
      if (fails_end != fails_start) begin
        fail($sformatf("skew 28: ALIGN_FAILS went from %0d to %0d with lane %0d in reset", fails_start, fails_end,
                       high_lane));
      end
      deskew_aligns(16, 0, "skew 16 after the failure");

      // With one phase in every lane the spread at the line inputs equals the pin skew, so a
      // skew of 24 lands on the edge of the window and must align. The lanes leave reset when
      // the leading lane's next marker is 34 samples from its pins, which puts the first arm
      // ahead of every lane's marker with about 18 samples of margin either way, so the first
      // attempt must align without a counted failure.
      phase = rand_range(0, 2 * core_period_ps - 1);
      for (int k = 0; k < LANES; k++) begin
        skews[k] = 2 * rand_range(0, 12);
        phases[k] = phase;
      end
      low_lane = rand_range(0, LANES - 1);
      high_lane = (low_lane + rand_range(1, LANES - 1)) % LANES;
      skews[low_lane] = 0;
      skews[high_lane] = 24;
      read_align_fails(fails_start);
      resyncs = model.resyncs;
      restart_lanes(skews, phases, low_lane, 34);
      note($sformatf("skew 24, released ahead of a marker: skews %p", lane_skew));
      wait_resync(resyncs, 2000, "skew 24");
      expect_flow();
      wait_groups(100, 2000, "skew 24");
      read_align_fails(fails_end);
      if (fails_end != fails_start) begin
        fail($sformatf("skew 24: ALIGN_FAILS went from %0d to %0d on an alignment armed ahead of every marker",
                       fails_start, fails_end));
      end
      read_deskew(delay);
      if (deskew_spread(delay) != 24) begin
        fail($sformatf("skew 24: DESKEW spreads over %0d cycles (delays %p), expected 24", deskew_spread(delay),
                       delay));
      end
      clear_sticky();
      check_clean();

      unsupported_frame(129);
      unsupported_frame(63);
      check_clean();
    endtask

    // RUN: RESET_CORE
    // Holds rst_core_n for hold core cycles while writes to a lane and to the top must be
    // answered in-reset and change nothing, then probes both nodes from the first ring cycle
    // after the release.
    task automatic core_reset(int hold, string what);
      int status;
      logic [31:0] data;
      int resyncs;
      resyncs = model.resyncs;
      expect_gap(0);
      @(negedge core_clk);
      rst_core_n = 1'b0;
      acq_in_reset = 1;
      bank_data_known = 0;
      fork
        wait_core(hold);
        begin
          wait_ring(6);
          ring_access(3, RING_OP_WRITE, LANE_OFFSET, 32'(rand32()), status, data);
          if (status != RING_ST_IN_RESET) begin
            fail($sformatf("%s: lane 2 OFFSET write in core reset answered %s", what, status_name(status)));
          end
          ring_access(0, RING_OP_WRITE, TOP_PHI + 1, 32'(rand32()), status, data);
          if (status != RING_ST_IN_RESET) begin
            fail($sformatf("%s: PHI_1 write in core reset answered %s", what, status_name(status)));
          end
          ring_access(0, RING_OP_WRITE, TOP_UPDATE, 32'hff, status, data);
          if (status != RING_ST_IN_RESET) begin
            fail($sformatf("%s: UPDATE write in core reset answered %s", what, status_name(status)));
          end
        end
      join
      @(negedge ring_clk);
      rst_core_n = 1'b1;
      acq_in_reset = 0;
      acq_reframe = 1;
      probe_ring(160, 0, TOP_PHI + 1, {16'(lane_phi[3]), 16'(lane_phi[2])}, 3, LANE_OFFSET, 32'(lane_offset[2]) & 32'hfff,
                 what);
      wait_resync(resyncs, 8000, what);
      expect_flow();
    endtask

    // CORE RESET SEEN FROM THE RING
    // Each edge of a core reset takes effect at a node within RESET_REACH core cycles of the pin:
    // the synchronizer, the top's register, the lane's pin register and the node's own hold
    // handshake. A node answers in reset from 3 ring cycles after that until 2 ring cycles after
    // the end has taken effect, then busy for its replay, then ok.
    localparam int RESET_REACH = 6;
    localparam int TOP_REPLAY = 50;
    localparam int LANE_REPLAY = 7;

    // Judges a node's answer to a request that it took at a given time, against two core resets
    // at the pin from fall[r] to rise[r]. Returns the answer expected, or an empty string.
    function automatic string reset_answer_fault(int hop, realtime taken, realtime fall [2], realtime rise [2],
                                                 int status);
      realtime ring;
      realtime reach;
      int replay;
      ring = ps(ring_period_ps);
      reach = RESET_REACH * ps(core_period_ps);
      replay = hop == 0 ? TOP_REPLAY : LANE_REPLAY;
      for (int r = 0; r < 2; r++) begin
        if (taken >= fall[r] + reach + 3 * ring && taken < rise[r] + 2 * ring) begin
          return status == RING_ST_IN_RESET ? "" : "in reset";
        end
      end
      if (taken >= rise[1] + reach + (3 + replay) * ring) begin
        return status == RING_ST_OK ? "" : "ok";
      end
      if (taken >= rise[1] + (2 + replay) * ring) begin
        return status != RING_ST_IN_RESET ? "" : "busy or ok";
      end
      if (taken >= rise[1] + reach + 3 * ring) begin
        return status == RING_ST_BUSY ? "" : "busy";
      end
      if (taken >= fall[0] + reach + 3 * ring && status == RING_ST_OK) begin
        return "in reset or busy";
      end
      return "";
    endfunction

    // Two core resets with the pin high for release_cycles core cycles between them, from one
    // falling edge of core_clk to another. The second is held long enough for every node's hold
    // handshake to finish, so that it is not stretched. One read a ring cycle goes to the nodes in
    // turn, to the top in every second cycle, from the first assertion until the top's replay
    // must be over.
    task automatic core_reset_released(int release_cycles, string what);
      realtime fall [2];
      realtime rise [2];
      int tickets [$];
      int hops [$];
      bit probing;
      realtime taken;
      int status;
      logic [31:0] data;
      logic [31:0] expected;
      string fault;
      probing = 1;
      fork
        begin
          @(negedge core_clk);
          rst_core_n = 1'b0;
          fall[0] = $realtime;
          acq_in_reset = 1;
          bank_data_known = 0;
          wait_core(rand_range(40, 120));
          @(negedge core_clk);
          rst_core_n = 1'b1;
          rise[0] = $realtime;
          repeat (release_cycles) @(negedge core_clk);
          rst_core_n = 1'b0;
          fall[1] = $realtime;
          wait_core(rand_range(120, 200));
          @(negedge core_clk);
          rst_core_n = 1'b1;
          rise[1] = $realtime;
          acq_in_reset = 0;
          acq_reframe = 1;
          wait_ring(TOP_REPLAY + 10);
          probing = 0;
        end
        while (probing) begin
          hops.push_back(hops.size() % 2 == 0 ? 0 : 1 + (hops.size() / 2) % LANES);
          tickets.push_back(ring_post(hops[$], RING_OP_READ, hops[$] == 0 ? TOP_PHI + 1 : LANE_OFFSET, 32'(rand32())));
          @(negedge ring_clk);
        end
      join
      foreach (tickets[i]) begin
        while (ring_status[tickets[i]] == RING_PENDING) begin
          @(posedge ring_clk);
        end
        taken = ring_edge_time + (ring_sent[tickets[i]] + 1 + hops[i] - ring_cycle) * ps(ring_period_ps);
        ring_wait(tickets[i], status, data);
        fault = reset_answer_fault(hops[i], taken, fall, rise, status);
        if (fault != "") begin
          fail($sformatf("%s, pin high %0d core cycles between resets: hop %0d read taken %0.1f ns after the second assertion, which lasted %0.1f ns, answered %s, expected %s",
                         what, release_cycles, hops[i], taken - fall[1], rise[1] - fall[1], status_name(status), fault));
        end
        expected = hops[i] == 0 ? {16'(lane_phi[3]), 16'(lane_phi[2])} : 32'(lane_offset[hops[i] - 1]) & 32'hfff;
        if (status == RING_ST_OK && data !== expected) begin
          fail($sformatf("%s: hop %0d read 0x%08h, expected 0x%08h", what, hops[i], data, expected));
        end
      end
    endtask

    // +core_release=N runs the sweep with N alone.
    task automatic core_reset_sweep();
      int releases [$];
      int release_cycles;
      int resyncs;
      releases = '{1, 2, 3, 4, 5, 6, 7, 8, 12, 20, 40};
      if ($value$plusargs("core_release=%d", release_cycles)) begin
        releases = '{release_cycles};
      end
      resyncs = model.resyncs;
      expect_gap(0);
      foreach (releases[i]) begin
        core_reset_released(releases[i], "core reset release sweep");
      end
      wait_resync(resyncs, 8000, "core reset release sweep");
      expect_flow();
    endtask

    // COMMANDS AGAINST A CORE RESET
    // A command that the top node takes offset ring cycles before a core reset reaches it. It is
    // sent again in the fourth ring cycle, when the node already holds it as carried out unless
    // the reset came first, and after that once per answer until an answer is ok or in reset.
    // After an in-reset answer the same write is sent again once the reset is over, and the
    // first of these that the node takes after its replay must be answered in reset and do
    // nothing. The command's own sequence then starts again.
    // Each update of every lane comes with a new phi of lane 0, so that it rewrites the first
    // shadow register of lane 0 in its first cycles and moves that value into the active set
    // once it completes. A reset within 8 ring cycles of the go cuts the update before its swap.
    // The bank command writes bank 0 word 0, which no lane's set uses.
    logic [63:0] bank_zero;
    bit bank_zero_known = 0;
    logic [31:0] shadow_zero;                 // COEF_SHADOW_0 and COEF_ACTIVE_0 of lane 0
    logic [31:0] active_zero;
    int commands_in_reset;

    task automatic command_against_reset(bit update, int offset);
      string what;
      logic [9:0] address;
      logic [31:0] value;
      logic [63:0] data;
      logic [63:0] again_data;
      logic [63:0] seen;
      coef_set_t fresh;
      logic [31:0] read_value;
      logic [31:0] status_word;
      realtime taken_first;
      realtime delay;
      realtime rise;
      longint first_sent;
      int first;
      int ticket;
      int answers [$];
      int status;
      logic [31:0] answer_data;
      bit in_reset_seen;
      what = $sformatf("%s taken %0d ring cycles before a core reset", update ? "UPDATE" : "BANK_CMD go", offset);
      address = update ? TOP_UPDATE : TOP_BANK_CMD;
      value = update ? 32'hff : 32'h3;

      // The new phi changes lane 0's first shadow register. Bank 0 word 0 holds neither 0 nor the
      // data of the command, nor that of its second sequence.
      if (update) begin
        do begin
          lane_phi[0] = rand_range(-16000, 16000);
          fresh = model.update_set(0, lane_sets[0], lane_phi[0]);
        end while (fresh[31:0] == shadow_zero || fresh[31:0] == active_zero);
        top_write(TOP_PHI, {16'(lane_phi[1]), 16'(lane_phi[0])});
      end else begin
        do begin
          data = {rand32(), rand32()};
          again_data = {rand32(), rand32()};
        end while (data == '0 || again_data == '0 || data == again_data ||
                   (bank_zero_known && (data == bank_zero || again_data == bank_zero)));
        top_write(TOP_BANK_ADDR, 32'd0);
        if (!bank_zero_known || bank_zero == '0) begin
          bank_zero = ~data;
          top_write(TOP_BANK_DATA_LO, bank_zero[31:0]);
          top_write(TOP_BANK_DATA_HI, bank_zero[63:32]);
          top_write(TOP_BANK_CMD, 32'h3);
          bank_zero_known = 1;
        end
        top_write(TOP_BANK_DATA_LO, data[31:0]);
        top_write(TOP_BANK_DATA_HI, data[63:32]);
      end

      // Posted between edges, the request leaves at the next falling edge of ring_clk and the top
      // node takes it at the rising edge after that, so the reset can be timed from that edge.
      @(posedge ring_clk);
      #(ps(1000));
      first_sent = ring_cycle;
      taken_first = ring_edge_time + ps(ring_period_ps);
      first = ring_post(0, RING_OP_WRITE, address, value);
      if (offset == 0) begin
        delay = ps(rand_range(0, 2 * core_period_ps));
      end else begin
        delay = ps(rand_range(0, ring_period_ps - 2 * core_period_ps));
      end
      fork
        begin
          #(taken_first + offset * ps(ring_period_ps) + delay - $realtime);
          @(negedge core_clk);
          rst_core_n = 1'b0;
          acq_in_reset = 1;
          bank_data_known = 0;
          wait_core(rand_range(30, 80));
          @(negedge core_clk);
          rst_core_n = 1'b1;
          rise = $realtime;
          acq_in_reset = 0;
          acq_reframe = 1;
        end
        begin
          while (ring_cycle < first_sent + 4) begin
            @(negedge ring_clk);
          end
          ticket = ring_post(0, RING_OP_WRITE, address, value);
          if (ring_sent[first] != first_sent) begin
            fail($sformatf("%s: bench sent the first request in ring cycle %0d, not %0d", what, ring_sent[first],
                           first_sent));
          end
          ring_wait(first, status, answer_data);
          answers.push_back(status);
          for (int attempt = 0; attempt < 40; attempt++) begin
            ring_wait(ticket, status, answer_data);
            answers.push_back(status);
            if (status != RING_ST_BUSY) begin
              break;
            end
            ticket = ring_post(0, RING_OP_WRITE, address, value);
          end
        end
      join
      in_reset_seen = answers[$] == RING_ST_IN_RESET;
      if (answers[0] != RING_ST_BUSY) begin
        fail($sformatf("%s: first request answered %s, expected busy", what, status_name(answers[0])));
      end
      if (answers[$] != RING_ST_OK && !in_reset_seen) begin
        fail($sformatf("%s: answers %p end neither ok nor in reset", what, answers));
      end

      // An ok answer ahead of the reset means that the core did the command ahead of it, and
      // nothing may follow after the reset.
      if (!in_reset_seen) begin
        ring_retry_reset = 1;
        expect_read(0, TOP_ID, ID_VALUE, what);
        ring_retry_reset = 0;
        if (update) begin
          lane_read(0, LANE_COEF_SHADOW, read_value);
          if (read_value !== fresh[31:0] && (offset >= 2 || read_value !== shadow_zero)) begin
            fail($sformatf("%s: answered ok, but lane 0 COEF_SHADOW_0 reads 0x%08h after the reset, expected 0x%08h",
                           what, read_value, fresh[31:0]));
          end
          shadow_zero = read_value;
          expect_read(1, LANE_COEF_ACTIVE, active_zero, what);
        end else begin
          bank_read(0, 0, seen);
          if (seen !== data) begin
            fail($sformatf("%s: answered ok, but bank 0 word 0 reads 0x%016h after the reset, expected 0x%016h", what,
                           seen, data));
          end
          bank_zero = seen;
        end
        return;
      end

      // The node is out of reset 3 ring cycles after the end of the reset has taken effect, and
      // answers busy to the write until its replay is over.
      commands_in_reset++;
      if ($realtime < rise + RESET_REACH * ps(core_period_ps) + 3 * ps(ring_period_ps)) begin
        #(rise + RESET_REACH * ps(core_period_ps) + 3 * ps(ring_period_ps) - $realtime);
      end
      for (int attempt = 0; attempt < 20; attempt++) begin
        ring_access(0, RING_OP_WRITE, address, value, status, answer_data);
        if (status != RING_ST_BUSY) begin
          break;
        end
      end
      if (status != RING_ST_IN_RESET) begin
        fail($sformatf("%s: the same write after the replay answered %s, expected in reset", what, status_name(status)));
      end

      // The write answered in reset did nothing, and the sequence started again does its work once.
      if (update) begin
        lane_read(0, LANE_COEF_SHADOW, read_value);
        if (read_value !== fresh[31:0] && read_value !== shadow_zero) begin
          fail($sformatf("%s: lane 0 COEF_SHADOW_0 reads 0x%08h, expected 0x%08h or 0x%08h", what, read_value,
                         shadow_zero, fresh[31:0]));
        end
        expect_read(1, LANE_COEF_ACTIVE, active_zero, what);
        top_write(TOP_UPDATE, value);
        wait_update_idle(what);
        top_read(TOP_STATUS, status_word);
        if (status_word[4]) begin
          fail($sformatf("%s: STATUS 0x%08h shows a rejected update", what, status_word));
        end
        shadow_zero = fresh[31:0];
        active_zero = fresh[31:0];
        expect_read(1, LANE_COEF_SHADOW, shadow_zero, what);
        expect_read(1, LANE_COEF_ACTIVE, active_zero, what);
      end else begin
        bank_read(0, 0, seen);
        if (seen !== data && seen !== bank_zero) begin
          fail($sformatf("%s: bank 0 word 0 reads 0x%016h after the write answered in reset, expected 0x%016h or 0x%016h",
                         what, seen, data, bank_zero));
        end
        top_write(TOP_BANK_DATA_LO, again_data[31:0]);
        top_write(TOP_BANK_DATA_HI, again_data[63:32]);
        top_write(TOP_BANK_CMD, value);
        bank_read(0, 0, seen);
        if (seen !== again_data) begin
          fail($sformatf("%s: bank 0 word 0 reads 0x%016h after the second sequence, expected 0x%016h", what, seen,
                         again_data));
        end
        bank_zero = seen;
      end
    endtask

    // The output is stopped, so that no reload follows the resets. A last update leaves every
    // lane's shadow and active sets equal, and the output resumes with them.
    task automatic commands_against_reset();
      int resyncs;
      resyncs = model.resyncs;
      expect_gap(0);
      control = '0;
      top_write(TOP_CONTROL, control);
      shadow_zero = model.coefs_now(0)[31:0];
      active_zero = shadow_zero;
      commands_in_reset = 0;
      for (int offset = 0; offset < 8; offset++) begin
        command_against_reset(1, offset);
        command_against_reset(0, offset);
      end
      note($sformatf("commands against a core reset: %0d of 16 answered in reset and sent again", commands_in_reset));
      for (int k = 0; k < LANES; k++) begin
        model.set_coefs(k, model.update_set(k, lane_sets[k], lane_phi[k]), min_src_index());
      end
      top_write(TOP_UPDATE, 32'hff);
      wait_update_idle("commands against a core reset");
      control = CONTROL_RUN;
      top_write(TOP_CONTROL, control);
      wait_resync(resyncs, 8000, "commands against a core reset");
      expect_flow();
    endtask

    // A second core reset that starts a few core cycles after the first ends and lasts 17 core
    // cycles at the pin. Its end reaches the lane node three core cycles after the pin rises, at
    // the earliest: the synchronizer's second edge, the per-lane copy and the lane's pin register.
    // The node must then answer in reset for two more ring cycles and busy for its replay of seven,
    // so lane 0 may answer ok to no request that it takes before that.
    task automatic core_reset_twice(string what);
      int tickets [$];
      longint taken [$];
      realtime second_end;
      realtime taken_at;
      int status;
      logic [31:0] data;
      int resyncs;
      resyncs = model.resyncs;
      expect_gap(0);
      @(negedge core_clk);
      rst_core_n = 1'b0;
      acq_in_reset = 1;
      bank_data_known = 0;
      wait_core(rand_range(60, 120));
      @(negedge core_clk);
      rst_core_n = 1'b1;
      repeat (7) @(negedge core_clk);
      rst_core_n = 1'b0;
      fork
        begin
          repeat (17) @(negedge core_clk);
          rst_core_n = 1'b1;
          second_end = $realtime;
        end
        for (int i = 0; i < 24; i++) begin
          tickets.push_back(ring_post(1, RING_OP_READ, LANE_OFFSET, 32'(rand32())));
          @(negedge ring_clk);
        end
      join
      acq_in_reset = 0;
      acq_reframe = 1;
      foreach (tickets[i]) begin
        while (ring_status[tickets[i]] == RING_PENDING) begin
          @(posedge ring_clk);
        end
        taken.push_back(ring_sent[tickets[i]] + 2);
        ring_wait(tickets[i], status, data);
        taken_at = ring_edge_time + (taken[i] - ring_cycle) * ps(ring_period_ps);
        if (taken_at < second_end + 3 * ps(core_period_ps) + 9 * ps(ring_period_ps) && status == RING_ST_OK) begin
          fail($sformatf("%s: lane 0 OFFSET read taken at %0.3f ns, %0.1f ns after the second release, answered ok",
                         what, taken_at, taken_at - second_end));
        end
      end
      wait_resync(resyncs, 8000, what);
      expect_flow();
    endtask

    task automatic test_reset_core();
      longint drops;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      wait_core(rand_range(1000, 3000));
      core_reset(300, "core reset");
      wait_groups(100, 2000, "after core reset");
      core_reset_sweep();
      wait_groups(100, 2000, "after the core reset release sweep");
      core_reset_twice("second core reset in the first one's handshake");
      wait_groups(100, 2000, "after the second core reset");
      commands_against_reset();
      wait_groups(100, 2000, "after commands against a core reset");
      check_settings_readback("after core reset");
      for (int k = 0; k < LANES; k++) begin
        start_drift(k, rand_range(0, 1) != 0 ? 1 : -1, 1);
      end
      note("each lane drifts by one recovered-clock cycle after the core reset");
      wait_drift_done(8000);
      wait_core(1000);
      read_group_drops(drops);
      if (drops != 0) begin
        fail($sformatf("reset_core: GROUP_DROPS %0d", drops));
      end
      check_clean();
    endtask

    // RUN: RELOAD
    task automatic test_reload();
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      for (int k = 0; k < LANES; k++) begin
        lane_sets[k] = 15 - lane_sets[k] + (lane_sets[k] == 15 ? 1 : 0);
        lane_phi[k] = rand_range(-12000, 12000);
      end
      load_banks(1);
      write_sets_and_phi();
      wait_groups(50, 2000, "after new settings");
      note("core reset with new sets and phi written but no update");
      for (int k = 0; k < LANES; k++) begin
        model.set_coefs(k, model.update_set(k, lane_sets[k], lane_phi[k]), min_src_index());
      end
      core_reset(300, "reload");
      wait_groups(200, 2000, "after reload");
      check_all_coefs("reload");
      check_clean();
    endtask

    // RUN: RESET_RING
    task automatic ring_reset(bit full_readback, string what);
      int resyncs;
      resyncs = model.resyncs;
      expect_gap(0);
      assert_ring_reset();
      wait_ring(8);
      release_ring_reset();
      probe_ring(160, 0, TOP_LANE_SETS, 32'd0, 5, LANE_MF_LEN, 32'(MF_LEN_DEFAULT), what);
      control = '0;
      est_window = 10;
      track_shift = 8;
      for (int k = 0; k < LANES; k++) begin
        ref_phase[k] = 0;
      end
      expect_read(0, TOP_CONTROL, 32'd0, what);
      expect_read(0, TOP_PHI, 32'd0, what);
      if (full_readback) begin
        expect_read(0, TOP_EST_WINDOW, 32'd10, what);
        expect_read(0, TOP_TRACK_SHIFT, 32'd8, what);
        for (int j = 1; j < LANES / 2; j++) begin
          expect_read(0, TOP_PHI + 10'(j), 32'd0, what);
        end
        for (int k = 0; k < LANES; k++) begin
          expect_read(0, TOP_REF_PHASE + 10'(k), 32'd0, what);
        end
        expect_read(1, LANE_OFFSET, 32'd0, what);
      end
      top_transactions = 16;
      write_sets_and_phi();
      control = CONTROL_RUN;
      top_write(TOP_CONTROL, control);
      wait_resync(resyncs, 8000, what);
      expect_flow();
    endtask

    task automatic test_reset_ring();
      logic [31:0] status;
      choose_lanes(16);
      choose_settings(0);
      start_clocks(MF_LEN_DEFAULT);
      boot(1);
      wait_core(rand_range(500, 1500));
      top_write(TOP_UPDATE, 32'hff);
      wait_core(2 * MF_LEN_DEFAULT);
      note("ring reset after an update command");
      ring_reset(1, "ring reset 1");
      wait_groups(100, 2000, "after ring reset 1");
      if ((top_transactions + 1) % 2 == 0) begin
        top_write(TOP_TRACK_SHIFT, 32'(track_shift));
      end
      top_write(TOP_UPDATE, 32'hff);
      wait_core(2 * MF_LEN_DEFAULT);
      note($sformatf("ring reset after %0d channel transactions of the top node, the last an update", top_transactions));
      ring_reset(0, "ring reset 2");
      wait_groups(200, 2000, "after ring reset 2");
      top_read(TOP_STATUS, status);
      if (status[5:4] != 2'b00) begin
        fail($sformatf("reset_ring: STATUS 0x%08h shows a rejected command", status));
      end
      check_all_coefs("reset_ring");
      check_clean();
    endtask

    // RUN: RESET_ACQ
    // Stops acq_ready after words of a group, so that the reset falls inside the group.
    task automatic acq_reset(int words, int hold, string what);
      longint drops_before;
      longint drops_after;
      longint expected_index;
      longint missing;
      int resyncs;
      read_group_drops(drops_before);
      resyncs = model.resyncs;
      expect_gap(0);
      stall_after_words = words;
      while (ready_policy != READY_STALL) begin
        @(posedge acq_clk);
      end
      expected_index = model.next_index;
      @(negedge acq_clk);
      rst_acq_n = 1'b0;
      acq_in_reset = 1;
      repeat (hold) @(posedge acq_clk);
      @(negedge acq_clk);
      rst_acq_n = 1'b1;
      acq_in_reset = 0;
      acq_reframe = 1;
      ready_policy = READY_ALWAYS;
      wait_resync(resyncs, 8000, what);
      expect_flow();
      wait_groups(50, 1000, what);
      read_group_drops(drops_after);
      missing = (model.resync_index - expected_index) / GROUP_CYCLES;
      note($sformatf("%s: %0d groups missing, GROUP_DROPS up by %0d", what, missing, drops_after - drops_before));
      if (drops_after - drops_before < longint'(hold) * acq_period_ps / core_period_ps / GROUP_CYCLES - 8) begin
        fail($sformatf("%s: GROUP_DROPS up by %0d only", what, drops_after - drops_before));
      end
      if (missing < drops_after - drops_before || missing > drops_after - drops_before + 48) begin
        fail($sformatf("%s: %0d groups missing against %0d counted drops", what, missing, drops_after - drops_before));
      end
    endtask

    task automatic test_reset_acq();
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      wait_core(rand_range(1000, 3000));
      acq_reset(1, 200, "acquisition reset after word 0");
      wait_core(2000);
      acq_reset(2, 120, "acquisition reset after word 1");
      wait_core(1000);
      check_clean();
    endtask

    // RUN: RESET_LANE
    // The reset starts at a random point of the lane's read phase and ends on a lane_rclk
    // edge, with a ring access to the lane in the first ring cycle after it.
    task automatic lane_reset(int lane);
      int resyncs;
      logic [4:0] status;
      note($sformatf("lane %0d reset", lane));
      resyncs = model.resyncs;
      expect_gap(0);
      #(ps(rand_range(0, 2 * core_period_ps)));
      drive_lane_reset(lane, 1'b0);
      wait_core(200);
      read_lane_status(lane, status);
      if (status[0]) begin
        fail($sformatf("lane reset: lane %0d shows lane_ready in reset", lane));
      end
      @(posedge lane_clk[lane]);
      drive_lane_reset(lane, 1'b1);
      read_lane_status(lane, status);
      wait_resync(resyncs, 8000, "lane reset");
      expect_flow();
      wait_groups(100, 2000, "after lane reset");
      check_clean();
    endtask

    task automatic realign_after_reset(int lane, string what);
      int fails_before;
      int fails_after;
      int delay [LANES];
      read_align_fails(fails_before);
      lane_reset(lane);
      read_align_fails(fails_after);
      read_deskew(delay);
      note($sformatf("%s: ALIGN_FAILS %0d to %0d, DESKEW spread %0d", what, fails_before, fails_after,
                     deskew_spread(delay)));
      if (fails_after - fails_before > 1) begin
        fail($sformatf("%s: alignment took %0d attempts", what, fails_after - fails_before + 1));
      end
    endtask

    // ELASTIC-BUFFER FAILURE
    // A recovered clock at twice its rate for fast cycles overflows the lane's buffer, and a
    // stream that holds back pause words underflows it. The lane loses its output from the
    // entry that failed on, and with it the samples still in its delay line, which is its read
    // delay plus one sample. Output comes back with the first group of a multiframe once the
    // engine has realigned, within three multiframes of the lanes' pins, and the missing groups
    // are not dropped groups.
    int failure_fails;
    longint failure_drops;
    bit failure_counts = 0;

    task automatic buffer_failure(int lane, int fast, int pause, string what);
      logic [31:0] delay;
      int fails;
      longint drops;
      int resyncs;
      longint failed;
      logic [4:0] status;
      logic [4:0] expected;
      if (!failure_counts) begin
        read_align_fails(failure_fails);
        read_group_drops(failure_drops);
        failure_counts = 1;
      end
      lane_read(lane, LANE_DESKEW, delay);
      wait_core(rand_range(0, 200));
      resyncs = model.resyncs;
      expect_gap(0);

      // The word that a burst or pause changes first is the next one the source puts on
      // rx_data. Before a burst the newest entry written is at most three words older, and
      // the buffer holds no unread entry more than seven words older than that. A pause
      // fails the entry of the first word it holds back, since every earlier one is read.
      @(posedge lane_clk[lane]);
      if (fast > 0) begin
        failed = src_index[lane] - 6 - 2 * 7;
        fast_cycles[lane] = fast;
      end else begin
        failed = src_index[lane];
        pause_cycles[lane] = pause;
      end
      model.expect_restart(failed - longint'(delay) - 1, failed, longint'(1) << 62);
      note($sformatf("%s in lane %0d from sample index %0d, read delay %0d", what, lane, src_index[lane], delay));
      while (fast_cycles[lane] > 0 || pause_cycles[lane] > 0) begin
        @(posedge core_clk);
      end
      src_index[lane] += 2 * pause - fast;
      model.resume_by = min_src_index() + 3 * model.mf_len;
      wait_resync(resyncs, 8000, what);
      expect_flow();
      if (model.restart_expected) begin
        fail($sformatf("%s: output resumed without a gap", what));
        model.restart_expected = 0;
      end
      note($sformatf("%s: output lost from sample index %0d, resumed at %0d", what, model.restart_gap_index,
                     model.resync_index));

      read_lane_status(lane, status);
      expected = fast > 0 ? 5'b00111 : 5'b01011;
      if (status != expected) begin
        fail($sformatf("%s: lane %0d STATUS 0x%02h, expected 0x%02h", what, lane, status, expected));
      end
      lane_write(lane, LANE_STATUS, fast > 0 ? 32'h4 : 32'h8);
      all_lanes(JOB_READ_STATUS);
      for (int k = 0; k < LANES; k++) begin
        if (lane_result[k][4:0] != 5'b00011) begin
          fail($sformatf("%s: lane %0d STATUS 0x%02h, expected 0x03%s", what, k, lane_result[k][4:0],
                         k == lane ? " after the sticky bit was cleared" : ""));
        end
      end
      read_group_drops(drops);
      if (drops != failure_drops) begin
        fail($sformatf("%s: GROUP_DROPS went from %0d to %0d", what, failure_drops, drops));
      end
      read_align_fails(fails);
      if (fails - failure_fails > 1) begin
        fail($sformatf("%s: realignment took %0d attempts", what, fails - failure_fails + 1));
      end
      failure_drops = drops;
      failure_fails = fails;
    endtask

    // LAP CHECK AT A SEEN FILL OF 6
    // Straight after boot every buffer has just started at a seen fill of 4, with the
    // synchronized pointer two core cycles late, so each write lands in the second core cycle
    // after a read. Five fast cycles put the writer 2.5 words further ahead: the seen fill
    // becomes 6 and each write lands in the first cycle after a read. The write after the read
    // of word w then replaces the entry of word w - 1 before the second lap check of word w, and
    // the entry of word w only after it. No unread entry is overwritten, so every lane must keep
    // running with its output whole. Three missing words and one more fast cycle restore the
    // fill and the phase at the pins.
    task automatic lap_margin();
      bit busy;
      note("five fast cycles in every lane, to a seen fill of 6");
      for (int k = 0; k < LANES; k++) begin
        fast_cycles[k] = 5;
      end
      wait_core(64);
      all_lanes(JOB_READ_STATUS);
      for (int k = 0; k < LANES; k++) begin
        if (lane_result[k][4:0] != 5'b00011) begin
          fail($sformatf("seen fill of 6: lane %0d STATUS 0x%02h, expected 0x03", k, lane_result[k][4:0]));
        end
      end

      // back to the fill and phase of the start
      for (int k = 0; k < LANES; k++) begin
        pause_cycles[k] = 3;
      end
      do begin
        @(posedge core_clk);
        busy = 0;
        for (int k = 0; k < LANES; k++) begin
          busy |= pause_cycles[k] > 0;
        end
      end while (busy);
      for (int k = 0; k < LANES; k++) begin
        fast_cycles[k] = 1;
      end
      wait_groups(16, 2000, "after the seen fill of 6");
    endtask

    task automatic test_reset_lane();
      int lane;
      int resyncs;
      logic [4:0] status;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);
      wait_core(rand_range(1000, 2000));
      lap_margin();

      lane = rand_range(1, LANES - 2);
      lane_reset((lane + rand_range(1, LANES - 1)) % LANES);
      lane_reset(lane);

      start_drift(lane, rand_range(0, 1) != 0 ? 1 : -1, 1);
      note($sformatf("lane %0d drifts by one recovered-clock cycle after its reset", lane));
      wait_drift_done(8000);
      wait_core(500);
      check_clean();

      // The earliest and the latest lane drift one recovered-clock cycle in opposite
      // directions, which takes their skew at the pins from 16 to 20 samples. Each keeps its
      // drift in its buffer fill, so that the realignment after another lane's reset, and after
      // a reset of one of the two, sees them further apart than at the start and must still
      // align on the first or second attempt.
      start_drift(0, -1, 1);
      start_drift(LANES - 1, 1, 1);
      note($sformatf("lanes 0 and %0d drift apart by one recovered-clock cycle each", LANES - 1));
      wait_drift_done(8000);
      wait_core(500);
      check_clean();
      realign_after_reset(rand_range(1, LANES - 2), "reset of a third lane after opposite drifts");
      realign_after_reset(rand_range(0, 1) != 0 ? LANES - 1 : 0, "reset of a drifted lane");

      // Twice the rate gains one entry every second fast cycle, and the seen fill climbs one read
      // at a time. From the steady seen fill of 4 (3 or 5 in a lane that drifted), 8 fast cycles
      // end at a seen fill of 7 or 8 and 16 pass 7 on the way up, so all three bursts overflow.
      buffer_failure(rand_range(0, LANES - 1), 8, 0, "8 fast cycles");
      buffer_failure(rand_range(0, LANES - 1), 16, 0, "16 fast cycles");
      buffer_failure(rand_range(0, LANES - 1), 64, 0, "64 fast cycles");
      buffer_failure(rand_range(0, LANES - 1), 0, 10, "10 missing words");

      // A lane that skips one word while aligned brings its markers two samples early. Its
      // shifted samples reach the output until its next marker shows the miss, so that the
      // groups of the following multiframe and a half are not checked.
      lane = rand_range(0, LANES - 1);
      note($sformatf("lane %0d skips a word", lane));
      resyncs = model.resyncs;
      expect_gap(0);
      @(posedge lane_clk[lane]);
      set_skew(lane, lane_skew[lane] - 2);
      model.tolerate_until = min_src_index() + model.mf_len + model.mf_len / 2;
      wait_resync(resyncs, 8000, "marker slip");
      expect_flow();
      read_lane_status(lane, status);
      if (!status[4]) begin
        fail($sformatf("marker slip: lane %0d STATUS 0x%02h has no marker miss", lane, status));
      end
      lane_write(lane, LANE_STATUS, 32'h10);
      wait_groups(100, 2000, "after marker slip");
      check_clean();
    endtask

    // RUN: BACKPRESSURE
    task automatic check_drops(longint drops_before, string what);
      longint drops;
      read_group_drops(drops);
      if (drops - drops_before != model.drop_groups) begin
        fail($sformatf("%s: GROUP_DROPS up by %0d, %0d groups missing at the port", what, drops - drops_before,
                       model.drop_groups));
      end
      note($sformatf("%s: %0d groups dropped and counted", what, model.drop_groups));
    endtask

    task automatic test_backpressure();
      longint drops_before;
      int resyncs;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);

      // Stopping the output lets the FIFO run dry with acq_valid and acq_ready both low, the
      // state in which an output stage loaded by acq_ready alone would wait for ever.
      note("output stopped and restarted with acq_ready only after acq_valid");
      ready_policy = READY_AFTER_VALID;
      resyncs = model.resyncs;
      expect_gap(0);
      top_write(TOP_CONTROL, 32'd0);
      wait_core(400);
      if (acq_valid !== 1'b0 || acq_ready !== 1'b0) begin
        fail("backpressure: FIFO not dry with the output stopped");
      end
      top_write(TOP_CONTROL, control);
      wait_resync(resyncs, 2000, "restart with acq_ready only after acq_valid");
      wait_groups(100, 2000, "ready after valid");

      // Drops are counted from an empty FIFO, so that every drop shows as a gap later.
      ready_policy = READY_ALWAYS;
      wait_core(3000);
      read_group_drops(drops_before);
      model.drop_groups = 0;
      expect_gap(1);
      flow_expected = 1;

      note("acq_ready only after acq_valid");
      ready_policy = READY_AFTER_VALID;
      wait_groups(300, 4000, "ready after valid");

      note($sformatf("random acq_ready, %0d percent", ready_percent));
      ready_policy = READY_RANDOM;
      ready_percent = 70;
      wait_core(2000);
      ready_percent = 95;
      wait_core(2000);

      note("acq_ready low until the FIFO is full");
      flow_expected = 0;
      ready_policy = READY_STALL;
      repeat (500) @(posedge acq_clk);
      if (acq_valid !== 1'b1) begin
        fail("backpressure: acq_valid low with a full FIFO");
      end
      ready_policy = READY_ALWAYS;
      wait_core(3500);
      if (model.drop_groups == 0) begin
        fail("backpressure: a full FIFO dropped no group");
      end
      check_drops(drops_before, "backpressure");

      note("acquisition reset inside a group under random backpressure");
      model.drop_groups = 0;
      ready_policy = READY_RANDOM;
      ready_percent = 80;
      wait_core(500);
      acq_reset(1, 100, "acquisition reset under backpressure");
      ready_policy = READY_ALWAYS;
      wait_core(1000);
      check_clean();
    endtask

    // RUN: COEF
    // The bank command follows the update command by four ring cycles, about 42 core cycles,
    // when the update reads the bank of the fourth lane of its mask. The command names that
    // bank, so it must wait until the update has left it. Both writes are sent once without
    // waiting for an answer. Each is answered busy and must act exactly once, since the first
    // has closed when the second comes.
    task automatic bank_during_update(bit [LANES-1:0] mask, bit write, string what);
      int selected [$];
      int lane;
      int word;
      logic [63:0] data;
      logic [63:0] seen;
      logic [31:0] command;
      int tickets [2];
      int status [2];
      logic [31:0] answer;
      for (int k = 0; k < LANES; k++) begin
        if (mask[k]) begin
          selected.push_back(k);
          lane_phi[k] = rand_range(-16000, 16000);
        end
      end
      lane = selected[42 / (2 * COEF_WORDS)];
      do begin
        word = rand_range(0, 255);
      end while (word / 16 == lane_sets[lane]);
      data = coef_word(lane, word, 5);
      queue_sets_and_phi();
      if (!write) begin
        bank_queue(lane, word, data);
      end

      // A read must replace the data registers, so they hold the complement until then.
      top_queue(TOP_BANK_ADDR, {21'd0, 3'(lane), 8'(word)});
      top_queue(TOP_BANK_DATA_LO, write ? data[31:0] : ~data[31:0]);
      top_queue(TOP_BANK_DATA_HI, write ? data[63:32] : ~data[63:32]);
      stream_flush();
      bank_data_known = 0;
      expect_update(mask);
      tickets[0] = ring_post_paced(0, RING_OP_WRITE, TOP_UPDATE, 32'(mask), 1);
      tickets[1] = ring_post_paced(0, RING_OP_WRITE, TOP_BANK_CMD, write ? 32'h3 : 32'h1, 4);
      for (int i = 0; i < 2; i++) begin
        ring_wait(tickets[i], status[i], answer);
      end
      if (status[0] != RING_ST_BUSY || status[1] != RING_ST_BUSY) begin
        fail($sformatf("%s: UPDATE and BANK_CMD four ring cycles apart answered %s and %s, expected busy twice", what,
                       status_name(status[0]), status_name(status[1])));
      end
      for (int attempt = 0; attempt < 100; attempt++) begin
        top_read(TOP_BANK_CMD, command);
        if (!command[0]) begin
          break;
        end
      end
      if (command[0]) begin
        fail($sformatf("%s: BANK_CMD stays busy", what));
      end
      if (write) begin
        model.bank[lane][word] = data;
        model.bank_known[lane][word] = 1;
      end else begin
        top_read(TOP_BANK_DATA_LO, seen[31:0]);
        top_read(TOP_BANK_DATA_HI, seen[63:32]);
        if (seen !== data) begin
          fail($sformatf("%s: bank %0d word %0d reads 0x%016h, written 0x%016h", what, lane, word, seen, data));
        end
      end
      wait_update_idle(what);
      if (write) begin
        bank_check(lane, word);
      end
    endtask

    task automatic test_coef();
      int extra [LANES];
      logic [63:0] dense;
      logic [31:0] status;
      int tickets [$];
      int answer;
      logic [31:0] data;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(MF_LEN_DEFAULT);
      boot(0);

      note("bank window in every bank");
      for (int k = 0; k < LANES; k++) begin
        do begin
          extra[k] = rand_range(0, 255);
        end while (extra[k] / 16 == lane_sets[k]);
        dense = coef_word(k, extra[k], 2) | 64'hf0f0_ff00_0ff0_f00f;
        bank_queue(k, extra[k], dense);
        bank_queue(k, extra[k], dense & coef_word(k, extra[k], 3));
      end
      stream_flush();
      for (int k = 0; k < LANES; k++) begin
        bank_check(k, extra[k]);
      end
      bank_check(0, 16 * lane_sets[0] + COEF_WORDS - 1);
      bank_check(LANES - 1, 16 * lane_sets[LANES - 1] + 8);

      note("update of every lane with new phi");
      for (int k = 0; k < LANES; k++) begin
        lane_phi[k] = rand_range(-16000, 16000);
      end
      write_phi();
      run_update('1, "update");
      check_all_coefs("update");
      wait_groups(100, 2000, "after update");

      note("bank commands during updates");
      bank_during_update('1, 1, "bank write during an update");
      wait_groups(100, 3000, "after a bank write during an update");
      bank_during_update(8'h55, 0, "bank read during an update");
      wait_groups(100, 3000, "after a bank read during an update");

      // Only lane 0's new set is loaded. A rejected update that ran all the same would give
      // the other lanes coefficients from words never written.
      note("second update while the first is busy");
      for (int k = 0; k < LANES; k++) begin
        lane_sets[k] = (lane_sets[k] % 15) + 1;
      end
      // The first base and derivative words drive fields to both saturation limits.
      lane_phi[0] = 16000;
      for (int w = 0; w < 16; w++) begin
        if (w % 8 < COEF_WORDS) begin
          bank_queue(0, 16 * lane_sets[0] + w, coef_word(0, 16 * lane_sets[0] + w, 4));
        end
      end
      bank_queue(0, 16 * lane_sets[0], {32'(rand32()), 16'h8100, 16'h7f00});
      bank_queue(0, 16 * lane_sets[0] + 8, {32'(rand32()), 16'h8001, 16'h7fff});
      write_phi();
      write_lane_sets();
      while (!model.is_marker(model.last_index)) begin
        @(posedge acq_clk);
      end
      // The two UPDATE writes are sent once, four ring cycles apart, so that the second reaches
      // the core while the first update runs. Each is answered busy and acts once.
      expect_update(8'h01);
      tickets.push_back(ring_post_paced(0, RING_OP_WRITE, TOP_UPDATE, 32'h01, 1));
      tickets.push_back(ring_post_paced(0, RING_OP_WRITE, TOP_UPDATE, 32'hfe, 4));
      foreach (tickets[i]) begin
        ring_wait(tickets[i], answer, data);
        if (answer != RING_ST_BUSY) begin
          fail($sformatf("second update: UPDATE write %0d answered %s, expected busy", i, status_name(answer)));
        end
      end
      wait_update_idle("first update");
      top_read(TOP_STATUS, status);
      if (!status[4]) begin
        fail($sformatf("second update: STATUS 0x%08h shows no rejected update", status));
      end
      top_write(TOP_STATUS, 32'h10);
      top_read(TOP_STATUS, status);
      if (status[4]) begin
        fail("second update: rejected bit does not clear");
      end
      wait_groups(100, 3000, "after second update");
      check_all_coefs("second update");
      check_clean();
    endtask

    // RUN: RING
    function automatic bit lane_mapped(logic [9:0] address);
      return address <= LANE_DESKEW || (address >= LANE_COEF_ACTIVE && address < LANE_COEF_ACTIVE + 10'(COEFS / 2)) ||
             (address >= LANE_COEF_SHADOW && address < LANE_COEF_SHADOW + 10'(COEFS / 2));
    endfunction

    function automatic bit top_mapped(logic [9:0] address);
      return address <= TOP_LANE_SETS || (address >= TOP_PHI && address < TOP_PHI + 10'(LANES / 2)) ||
             (address >= TOP_REF_PHASE && address < TOP_REF_PHASE + 10'(LANES)) ||
             (address >= TOP_UPDATE && address <= TOP_BANK_CMD) ||
             (address >= TOP_STATUS && address <= TOP_EST_COUNT) ||
             (address >= TOP_EST_GAIN && address < TOP_PHI_TRACK + 10'(LANES / 2));
    endfunction

    function automatic logic [9:0] unmapped_address(int hop);
      logic [9:0] address;
      do begin
        address = 10'(rand32());
      end while (hop == 0 ? top_mapped(address) : lane_mapped(address));
      return address;
    endfunction

    // Three writes to one node in consecutive ring cycles. The first takes the node's channel,
    // the second needs none and is answered ok, and the third is refused as busy and changes
    // nothing, which the caller reads back.
    task automatic channel_busy(int hop, logic [9:0] taken, logic [31:0] taken_data, logic [9:0] free,
                                logic [9:0] refused, logic [31:0] refused_data);
      int tickets [3];
      int status [3];
      logic [31:0] data;
      wait_ring(4);
      tickets[0] = ring_post(hop, RING_OP_WRITE, taken, taken_data);
      tickets[1] = ring_post(hop, RING_OP_WRITE, free, 32'(rand32()));
      tickets[2] = ring_post(hop, RING_OP_WRITE, refused, refused_data);
      for (int i = 0; i < 3; i++) begin
        ring_wait(tickets[i], status[i], data);
      end
      if (status[0] != RING_ST_OK || status[1] != RING_ST_OK || status[2] != RING_ST_BUSY) begin
        fail($sformatf("channel: hop %0d writes of 0x%03h, 0x%03h and 0x%03h in consecutive cycles %s %s, %s and %s",
                       hop, taken, free, refused, "expected ok, ok and busy, answered", status_name(status[0]),
                       status_name(status[1]), status_name(status[2])));
      end
    endtask

    // Writes to the unmapped addresses that differ from a setting's address in one upper
    // address bit. Taking the nodes in turn leaves every node's channel idle at each write.
    // All are answered ok and change nothing, which the readback and the output check that
    // follow confirm.
    task automatic unmapped_writes();
      logic [9:0] address [LANES + 1][$];
      logic [31:0] data [LANES + 1][$];
      int tickets [$];
      int hops [$];
      int status;
      logic [31:0] answer;
      logic [9:0] candidate;
      int most;
      for (int b = 5; b < 10; b++) begin
        candidate = TOP_CONTROL | (10'd1 << b);
        if (!top_mapped(candidate)) begin
          address[0].push_back(candidate);
          data[0].push_back(32'd0);
        end
        for (int k = 0; k < LANES; k++) begin
          candidate = LANE_OFFSET | (10'd1 << b);
          if (!lane_mapped(candidate)) begin
            address[k + 1].push_back(candidate);
            data[k + 1].push_back(32'(lane_offset[k] + 1024) & 32'hfff);
          end
          candidate = LANE_MF_LEN | (10'd1 << b);
          if (!lane_mapped(candidate)) begin
            address[k + 1].push_back(candidate);
            data[k + 1].push_back(32'(2 * model.mf_len));
          end
        end
      end
      most = 0;
      for (int hop = 0; hop <= LANES; hop++) begin
        most = address[hop].size() > most ? address[hop].size() : most;
      end
      for (int i = 0; i < most; i++) begin
        for (int hop = 0; hop <= LANES; hop++) begin
          if (i < address[hop].size()) begin
            tickets.push_back(ring_post(hop, RING_OP_WRITE, address[hop][i], data[hop][i]));
            hops.push_back(hop);
          end
        end
      end
      foreach (tickets[i]) begin
        ring_wait(tickets[i], status, answer);
        if (status != RING_ST_OK) begin
          fail($sformatf("channel: hop %0d write of an unmapped address answered %s", hops[i], status_name(status)));
        end
      end
    endtask

    // Every node's working copy takes a write at the fifth core_clk edge after the ring_clk edge
    // that took it. A lane 0 OFFSET write and the CONTROL write that restarts the output, sent one
    // ring cycle apart, reach their nodes on one edge, so both copies change in one core cycle.
    // The first sample with the new offset has its cycle 1 there. The packer decides on a group
    // in the cycle after its fourth sample was loaded into the summed output register, cycle 9 of
    // that sample and cycle 12 of the group's first, so the first group written starts 8 to 11
    // samples ahead of the new offset. This holds the lane channel's latency into core_clk to the
    // top node's.
    task automatic offset_against_run(int trial);
      int offsets [LANES];
      int tickets [2];
      int status [2];
      logic [31:0] data;
      int resyncs;
      longint lead;
      resyncs = model.resyncs;
      expect_gap(0);
      control = '0;
      top_write(TOP_CONTROL, control);
      for (int k = 0; k < LANES; k++) begin
        offsets[k] = lane_offset[k];
      end
      do begin
        offsets[0] = rand_range(-600, 600);
      end while (offsets[0] - lane_offset[0] < 150 && lane_offset[0] - offsets[0] < 150);
      wait_core(200);
      wait_ring(trial % 4);
      model.expect_offset_step(offsets, min_src_index() - 64, 8 * model.mf_len + 2048);
      tickets[0] = ring_post(1, RING_OP_WRITE, LANE_OFFSET, 32'(offsets[0]) & 32'hfff);
      tickets[1] = ring_post(0, RING_OP_WRITE, TOP_CONTROL, CONTROL_RUN);
      for (int i = 0; i < 2; i++) begin
        ring_wait(tickets[i], status[i], data);
      end
      if (status[0] != RING_ST_OK || status[1] != RING_ST_OK) begin
        fail($sformatf("offset against run: OFFSET and CONTROL writes answered %s and %s", status_name(status[0]),
                       status_name(status[1])));
      end
      lane_offset[0] = offsets[0];
      control = CONTROL_RUN;
      wait_resync(resyncs, 4000, "offset against run");
      expect_flow();
      wait_groups(8, 1000, "offset against run");
      if (model.step_pending) begin
        fail("offset against run: lane 0 never took its new offset");
        model.step_pending = 0;
        return;
      end
      lead = model.step_index - model.resync_index;
      if (lead < 8 || lead > 11) begin
        fail($sformatf("offset against run: first group at sample index %0d, new offset from %0d, %0d samples later",
                       model.resync_index, model.step_index, lead));
      end
    endtask

    // A value fetched for a read answered busy stays held until the next request for the node, or
    // until HOLD_CYCLES ring cycles after the fetching read. The lane's shadow coefficients change
    // under a held value when an update of that lane with a new phi follows the fetch. A read
    // sent gap ring cycles after the fetch returns the value fetched while it is held, and
    // fetches again once the hold is over.
    localparam int HOLD_CYCLES = 255;

    task automatic held_read(int lane, int gap, string what);
      coef_set_t fetched;
      coef_set_t changed;
      int fetch;
      int again;
      longint fetch_sent;
      longint gap_seen;
      int status;
      logic [31:0] data;
      fetched = model.coefs_now(lane);
      do begin
        lane_phi[lane] = rand_range(-16000, 16000);
        changed = model.update_set(lane, lane_sets[lane], lane_phi[lane]);
      end while (changed[31:0] == fetched[31:0]);
      write_phi();
      expect_update(LANES'(1 << lane));

      fetch = ring_post(lane + 1, RING_OP_READ, LANE_COEF_SHADOW, 32'(rand32()));
      while (ring_status[fetch] == RING_PENDING) begin
        @(posedge ring_clk);
      end
      fetch_sent = ring_sent[fetch];
      ring_wait(fetch, status, data);
      if (status != RING_ST_BUSY) begin
        fail($sformatf("%s: lane %0d COEF_SHADOW_0 read answered %s, expected busy", what, lane, status_name(status)));
      end
      fork
        top_write(TOP_UPDATE, 32'(1 << lane));
        begin
          while (ring_cycle < fetch_sent + gap) begin
            @(negedge ring_clk);
          end
          again = ring_post(lane + 1, RING_OP_READ, LANE_COEF_SHADOW, 32'(rand32()));
        end
      join
      while (ring_status[again] == RING_PENDING) begin
        @(posedge ring_clk);
      end
      gap_seen = ring_sent[again] - fetch_sent;
      ring_wait(again, status, data);
      if (gap_seen < HOLD_CYCLES && (status != RING_ST_OK || data !== fetched[31:0])) begin
        fail($sformatf("%s: lane %0d COEF_SHADOW_0 read %0d ring cycles after the fetch answered %s 0x%08h, expected ok 0x%08h as fetched",
                       what, lane, gap_seen, status_name(status), data, fetched[31:0]));
      end
      if (gap_seen == HOLD_CYCLES) begin
        fail($sformatf("%s: bench sent the read %0d ring cycles after the fetch", what, HOLD_CYCLES));
      end
      if (gap_seen > HOLD_CYCLES && status != RING_ST_BUSY) begin
        fail($sformatf("%s: lane %0d COEF_SHADOW_0 read %0d ring cycles after the fetch answered %s 0x%08h, expected busy",
                       what, lane, gap_seen, status_name(status), data));
      end
      expect_read(lane + 1, LANE_COEF_SHADOW, changed[31:0], what);
      wait_update_idle(what);
      wait_groups(50, 3000, what);
    endtask

    task automatic held_reads();
      int lane;
      lane = rand_range(0, LANES - 1);
      held_read(lane, rand_range(16, HOLD_CYCLES - 5), "read inside the hold");
      held_read((lane + rand_range(1, LANES - 1)) % LANES, rand_range(HOLD_CYCLES + 1, HOLD_CYCLES + 12),
                "read after the hold");
    endtask

    // REPEATED CORE-SIDE WRITE
    // The same write sent again after each answer is answered busy, ok, busy and ok. The ok drops
    // the held write, so the third send starts a new transfer. STATUS written with 0 clears no
    // bit, which leaves both transfers without effect. The nine nodes run side by side.
    int repeats_done = 0;

    task automatic repeated_write(int hop);
      int expected [4];
      int status;
      logic [31:0] data;
      logic [9:0] address;
      expected = '{RING_ST_BUSY, RING_ST_OK, RING_ST_BUSY, RING_ST_OK};
      address = hop == 0 ? TOP_STATUS : LANE_STATUS;
      for (int i = 0; i < 4; i++) begin
        ring_access(hop, RING_OP_WRITE, address, 32'd0, status, data);
        if (status != expected[i]) begin
          fail($sformatf("repeated write: hop %0d STATUS write %0d of 4 answered %s, expected %s", hop, i + 1,
                         status_name(status), status_name(expected[i])));
        end
      end
    endtask

    task automatic repeated_writes();
      int target;
      target = repeats_done + LANES + 1;
      for (int hop = 0; hop <= LANES; hop++) begin
        fork
          automatic int node = hop;
          begin
            repeated_write(node);
            repeats_done++;
          end
        join_none
      end
      while (repeats_done < target) begin
        @(posedge ring_clk);
      end
    endtask

    task automatic test_ring();
      int status;
      logic [31:0] junk;
      int resyncs;
      logic [31:0] data;
      choose_lanes(16);
      choose_settings(1);
      start_clocks(64);
      boot(1);

      note("every node, hops 0 to 8");
      expect_read(0, TOP_ID, ID_VALUE, "ring");
      est_window = rand_range(0, 20);
      top_write(TOP_EST_WINDOW, 32'hffff_ffe0 | 32'(est_window));
      expect_read(0, TOP_EST_WINDOW, 32'(est_window), "ring");
      track_shift = rand_range(0, 31);
      top_write(TOP_TRACK_SHIFT, 32'(track_shift));
      for (int k = 0; k < LANES; k++) begin
        ref_phase[k] = int'(rand32());
        top_write(TOP_REF_PHASE + 10'(k), 32'(ref_phase[k]));
      end
      check_settings_readback("ring");

      note("new offsets in every lane while the output is stopped");
      resyncs = model.resyncs;
      expect_gap(0);
      control = '0;
      top_write(TOP_CONTROL, control);
      for (int k = 0; k < LANES; k++) begin
        lane_offset[k] = rand_range(-2048, 2047);
        junk = rand32() & 32'hffff_f000;
        lane_write(k, LANE_OFFSET, junk | (32'(lane_offset[k]) & 32'hfff));
        expect_read(k + 1, LANE_OFFSET, 32'(lane_offset[k]) & 32'hfff, "ring");
        model.set_offset(k, lane_offset[k], min_src_index() - 64);
      end
      all_lanes(JOB_READ_STATUS);
      all_lanes(JOB_READ_DESKEW);
      control = CONTROL_RUN;
      top_write(TOP_CONTROL, control);
      wait_resync(resyncs, 4000, "new offsets");
      expect_flow();
      wait_groups(100, 2000, "after new offsets");
      for (int trial = 0; trial < 8; trial++) begin
        offset_against_run(trial);
      end

      note("writes to a busy channel and to unmapped addresses, hops 0 to 8");
      channel_busy(0, TOP_TRACK_SHIFT, 32'(track_shift), TOP_ID, TOP_CONTROL, 32'd0);
      channel_busy(0, TOP_EST_WINDOW, 32'(est_window), unmapped_address(0), TOP_TRACK_SHIFT,
                   32'(track_shift) ^ 32'h1f);
      for (int k = 0; k < LANES; k++) begin
        channel_busy(k + 1, LANE_OFFSET, 32'(lane_offset[k]) & 32'hfff, unmapped_address(k + 1), LANE_MF_LEN,
                     32'(2 * model.mf_len));
      end
      unmapped_writes();
      check_settings_readback("channel");
      wait_groups(100, 2000, "after writes to a busy channel");

      note("hops 9 to 15");
      for (int hop = 9; hop < 16; hop++) begin
        ring_access(hop, RING_OP_READ, 10'(rand32()), 32'(rand32()), status, data);
        ring_access(hop, RING_OP_WRITE, 10'(rand32()), 32'(rand32()), status, data);
      end

      note("the same core-side write four times, hops 0 to 8");
      repeated_writes();

      note("held read values against a register that changes under them");
      held_reads();

      note("core reset: readback equals the settings in use");
      core_reset(250, "ring core reset");
      check_settings_readback("after core reset");
      wait_groups(200, 2000, "after core reset");
      check_clean();
    endtask

    // RUN: ESTIMATOR
    // Windows are frozen by holding lane 0 in reset, which drops the alignment, so that the
    // results can be read over the ring at leisure.
    task automatic freeze_estimator();
      expect_gap(0);
      drive_lane_reset(0, 1'b0);
      wait_core(300);
    endtask

    task automatic thaw_estimator(string what);
      int resyncs;
      resyncs = model.resyncs;
      est_resyncs = resyncs;
      est_restart = 1;
      drive_lane_reset(0, 1'b1);
      wait_resync(resyncs, 8000, what);
      expect_flow();
      if (!model.is_marker(est_start)) begin
        fail($sformatf("%s: first group after alignment at sample index %0d, not at a multiframe start", what,
                       est_start));
      end
    endtask

    task automatic read_est_count(output longint count);
      logic [31:0] data;
      top_read(TOP_EST_COUNT, data);
      count = longint'(data);
    endtask

    task automatic wait_est_window(longint count_before, string what);
      longint count;
      for (int attempt = 0; attempt < 200; attempt++) begin
        read_est_count(count);
        if (count > count_before) begin
          return;
        end
      end
      fail($sformatf("%s: EST_COUNT stays at %0d", what, count_before));
    endtask

    task automatic read_est(logic [9:0] base, int lane, output longint value);
      logic [31:0] low;
      logic [31:0] high;
      top_read(base + 10'(2 * lane), low);
      top_read(base + 10'(2 * lane + 1), high);
      if (high[31:8] != {24{high[7]}}) begin
        fail($sformatf("estimator: high word 0x%08h at 0x%03h is not sign-extended", high, base + 10'(2 * lane + 1)));
      end
      value = longint'(signed'({high[7:0], low}));
    endtask

    task automatic check_est_window(longint first, int windows, bit [LANES-1:0] lanes, string what);
      longint gain;
      longint phase;
      longint window_first;
      window_first = first + EST_STEP * (longint'(1) << est_window) * (windows - 1);
      model.estimate(window_first, 1 << est_window);
      for (int k = 0; k < LANES; k++) begin
        if (!lanes[k]) begin
          continue;
        end
        read_est(TOP_EST_GAIN, k, gain);
        read_est(TOP_EST_PHASE, k, phase);
        if (gain != model.est_gain[k] || phase != model.est_phase[k]) begin
          fail($sformatf("%s: lane %0d window from sample index %0d gain %0d phase %0d, expected %0d and %0d", what, k,
                         window_first, gain, phase, model.est_gain[k], model.est_phase[k]));
          for (int shift = -2; shift <= 2; shift++) begin
            model.estimate(window_first + EST_STEP * shift, 1 << est_window);
            if (gain == model.est_gain[k]) begin
              note($sformatf("lane %0d gain matches a window started %0d estimator samples later", k, shift));
            end
          end
          model.estimate(window_first, 1 << est_window);
        end
      end
    endtask

    task automatic test_estimator();
      longint count_before;
      longint count_after;
      logic [31:0] data;
      int phi_start [LANES];
      choose_lanes(16);
      choose_settings(1);
      est_window = 6;
      track_shift = 6;
      start_clocks(64);
      boot(1);

      note("estimator window against the model");
      freeze_estimator();
      read_est_count(count_before);
      thaw_estimator("estimator");
      wait_est_window(count_before, "estimator");
      freeze_estimator();
      read_est_count(count_after);
      note($sformatf("%0d windows from sample index %0d", count_after - count_before, est_start));
      check_est_window(est_start, int'(count_after - count_before), '1, "estimator");

      note("tracking mode");
      for (int k = 0; k < LANES; k++) begin
        ref_phase[k] = int'(model.est_phase[k] >>> 8) + rand_range(-20000, 20000);
        if (k < 4) begin
          ref_phase[k] = int'(model.est_phase[k] >>> 8) + (k % 2 == 0 ? 32'sh2000_0000 : -32'sh2000_0000);
        end
        top_write(TOP_REF_PHASE + 10'(k), 32'(ref_phase[k]));
        phi_track[k] = lane_phi[k];
        phi_start[k] = lane_phi[k];
      end
      control = CONTROL_RUN | CONTROL_TRACK;
      top_write(TOP_CONTROL, control);
      read_est_count(count_before);
      track_on = 1;
      thaw_estimator("tracking");
      wait_est_window(count_before + 2, "tracking");
      freeze_estimator();
      read_est_count(count_after);
      while (est_windows < count_after - count_before) begin
        track_window();
        for (int k = 0; k < LANES; k++) begin
          model.pending_coefs[k] = model.update_set(k, lane_sets[k], phi_track[k]);
        end
        model.pending_mask = '1;
        model.pending_from = model.next_index;
      end
      note($sformatf("%0d tracking windows from sample index %0d", count_after - count_before, est_start));
      for (int j = 0; j < LANES / 2; j++) begin
        top_read(TOP_PHI_TRACK + 10'(j), data);
        if (data != {16'(phi_track[2 * j + 1]), 16'(phi_track[2 * j])}) begin
          fail($sformatf("tracking: PHI_TRACK_%0d reads 0x%08h, expected 0x%04h%04h (from 0x%04h%04h)", j, data,
                         16'(phi_track[2 * j + 1]), 16'(phi_track[2 * j]), 16'(phi_start[2 * j + 1]),
                         16'(phi_start[2 * j])));
        end
      end
      check_est_window(est_start, int'(count_after - count_before), 8'b0010_0001, "tracking");
      control = CONTROL_RUN;
      top_write(TOP_CONTROL, control);
      track_on = 0;
      thaw_estimator("after tracking");
      wait_groups(100, 2000, "after tracking");
    endtask

    // RUN SELECTION
    task automatic start_clocks(int mf);
      model = new(seed, mf);
      for (int k = 0; k < LANES; k++) begin
        drift_left_ps[k] = 0;
        jump_ps[k] = 0;
        fast_cycles[k] = 0;
        pause_cycles[k] = 0;
      end
      clocks_on = 1;
    endtask

    task automatic end_run();
      if (ended) begin
        return;
      end
      ended = 1;
      $display("FIGURE cycles %0d", core_cycle);
      note($sformatf("%0d groups checked, %0d words, %0d coefficient swaps, %0d resynchronisations", model.groups_checked,
                     words_received, model.swaps, model.resyncs));
      if (errors == 0) begin
        $display("BENCH PASS");
      end else begin
        $display("BENCH FAIL: %0d errors in %s", errors, test_name);
        $error("%0d errors", errors);
      end
      $finish;
    endtask

  endclass

  tir_bench bench;

  initial begin : main
    real period_ns;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      core_period_ps = int'(period_ns * 1000.0);
    end
    rng_state = mix32(seed ^ 32'h7419_2c05);
    for (int i = 0; i < test_name.len(); i++) begin
      rng_state = mix32(rng_state ^ 32'(test_name[i]));
    end
    note($sformatf("seed %0d, core period %0d ps", seed, core_period_ps));
    bench = new();
    case (test_name)
      "workload": bench.test_workload();
      "drift": bench.test_drift();
      "deskew": bench.test_deskew();
      "reset_core": bench.test_reset_core();
      "reset_ring": bench.test_reset_ring();
      "reset_acq": bench.test_reset_acq();
      "reset_lane": bench.test_reset_lane();
      "backpressure": bench.test_backpressure();
      "coef": bench.test_coef();
      "ring": bench.test_ring();
      "estimator": bench.test_estimator();
      "reload": bench.test_reload();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    bench.end_run();
  end

  initial begin : watchdog
    wait (clocks_on);
    while (core_cycle < watchdog_cycles && errors < max_errors) begin
      repeat (100) @(posedge core_clk);
    end
    if (errors < max_errors) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
    end
    bench.end_run();
  end

endmodule
