// Register ring node with master copies of its settings and a channel into core_clk.
module tir_ring_node
  import tir_pkg::*;
#(
  // one row per ring-side register (address, width, default, writable), writable 0 for a constant
  parameter int SETTINGS = 1,
  parameter logic [0:SETTINGS-1][0:3][31:0] SETTING_TABLE = '{'{0, 32, 0, 1}},
  // one row per block of core-side registers (first address, last address)
  parameter int CORE_RANGES = 1,
  parameter logic [0:CORE_RANGES-1][0:1][31:0] CORE_TABLE = '{'{1, 1}}
) (
  // ring, ring_clk
  input  logic                     ring_clk,
  input  logic                     ring_rst,
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,
  // core, core_clk
  input  logic                     core_clk,
  input  logic                     core_rst,
  output logic                     reg_wr,
  output logic [9:0]               reg_wr_addr,
  output logic [31:0]              reg_wr_data,
  output logic [9:0]               reg_rd_addr,
  input  logic [31:0]              reg_rd_data,
  output logic                     cfg_ready,
  output logic [SETTINGS-1:0][31:0] working   // working copies, row order of SETTING_TABLE
);

  function automatic int bits_for(input int value);
    int bits;
    bits = 1;
    while ((value >> bits) != 0) begin
      bits++;
    end
    return bits;
  endfunction

  // Only the address bits that tell the mapped registers apart cross into core_clk.
  function automatic int highest_address();
    int highest;
    highest = 0;
    for (int s = 0; s < SETTINGS; s++) begin
      if (SETTING_TABLE[s][0] > highest) begin
        highest = SETTING_TABLE[s][0];
      end
    end
    for (int r = 0; r < CORE_RANGES; r++) begin
      if (CORE_TABLE[r][1] > highest) begin
        highest = CORE_TABLE[r][1];
      end
    end
    return highest;
  endfunction

  localparam int ADDRESS_BITS = bits_for(highest_address());
  localparam int INDEX_BITS = bits_for(SETTINGS);

  // Replay ends with the last writable row, which carries the end flag.
  function automatic int last_replayed();
    int last;
    last = 0;
    for (int s = 0; s < SETTINGS; s++) begin
      if (SETTING_TABLE[s][3] != 0) begin
        last = s;
      end
    end
    return last;
  endfunction

  localparam int LAST_REPLAYED = last_replayed();

  // SIGNALS
  logic [1:0]              in_op;
  logic [3:0]              in_hop;
  logic [9:0]              in_address;
  logic [31:0]             in_data;
  logic                    in_request;
  logic                    in_target;        // a request for this node
  logic                    in_write;

  logic [SETTINGS-1:0]     setting_hit;
  logic [SETTINGS-1:0]     writable;
  logic [9:0]              setting_address [SETTINGS];
  logic [31:0]             setting_value [SETTINGS];
  logic [31:0]             setting_read;
  logic                    core_hit;

  logic [3:0]              status;
  logic [31:0]             read_data;
  logic                    write_accept;     // a setting write, answered ok and carried to the core
  logic                    write_issue;      // a core-side write, answered busy and carried to the core
  logic                    write_repeat;     // the same write again, once the core has carried it out
  logic                    fetch_issue;
  logic [RING_W-1:0]       response;
  logic [RING_W-1:0]       forward;

  logic                    request_toggle;
  logic                    ack_seen;         // ack_toggle in ring_clk
  logic                    hold_seen;        // hold_request in ring_clk
  logic                    pending_seen;     // hold_pending in ring_clk
  logic                    hold_echo;
  logic                    core_held;
  logic                    channel_idle;
  logic                    fetching;
  logic                    fetch_done;
  logic                    held_valid;
  logic                    drop_held;
  logic                    writing;
  logic                    write_done;
  logic                    done_valid;       // the core carried out the write in the channel
  logic [7:0]              result_age;       // ring cycles since the transfer was sent
  logic                    result_live;
  logic                    write_lost;       // a core reset met a core-side write not yet answered ok
  logic                    replay_pending;
  logic [INDEX_BITS-1:0]   replay_index;
  logic                    replay_step;
  logic                    replay_issue;
  logic                    replay_writable;
  logic [ADDRESS_BITS-1:0] replay_address;
  logic [31:0]             replay_value;
  logic                    send;
  logic                    channel_write;
  logic                    channel_last;
  logic [ADDRESS_BITS-1:0] channel_address;
  logic [31:0]             channel_data;     // write data out, fetched data back

  logic                    request_seen;     // request_toggle in core_clk
  logic                    echo_seen;        // hold_echo in core_clk
  logic                    echo_seen_last;
  logic                    hold_pending;     // core reset not yet announced
  logic                    hold_request;
  logic                    core_hold;
  logic                    ack_toggle;
  logic                    capture;
  logic                    action;           // the captured transfer is carried out
  logic                    core_done;        // the last transfer was carried out, not dropped by a hold
  logic                    core_write;
  logic                    core_last;
  logic [ADDRESS_BITS-1:0] core_address;
  logic [31:0]             core_data;
  logic                    replay_done;

  // INCOMING WORD
  assign {in_op, in_hop, in_address, in_data} = ring_in_data;
  assign in_request = (in_op == RING_OP_READ) | (in_op == RING_OP_WRITE);
  assign in_target = ring_in_valid & in_request & (in_hop == 4'd0) & !ring_rst;
  assign in_write = (in_op == RING_OP_WRITE);

  // ADDRESS DECODE
  always_comb begin
    core_hit = 1'b0;
    for (int r = 0; r < CORE_RANGES; r++) begin
      if ((in_address >= 10'(CORE_TABLE[r][0])) && (in_address <= 10'(CORE_TABLE[r][1]))) begin
        core_hit = 1'b1;
      end
    end
  end

  always_comb begin
    setting_read = '0;
    for (int s = 0; s < SETTINGS; s++) begin
      if (setting_hit[s]) begin
        setting_read = setting_read | setting_value[s];
      end
    end
  end

  // MASTER COPIES
  for (genvar s = 0; s < SETTINGS; s++) begin : g_master
    localparam int WIDTH = SETTING_TABLE[s][1];
    localparam logic [WIDTH-1:0] DEFAULT = WIDTH'(SETTING_TABLE[s][2]);

    assign setting_address[s] = 10'(SETTING_TABLE[s][0]);
    assign setting_hit[s] = (in_address == setting_address[s]);
    assign writable[s] = (SETTING_TABLE[s][3] != 0);

    if (SETTING_TABLE[s][3] != 0) begin : g_setting
      logic [WIDTH-1:0] value;

      always_ff @(posedge ring_clk) begin
        if (ring_rst) begin
          value <= DEFAULT;
        end else if (write_accept & setting_hit[s]) begin
          value <= in_data[WIDTH-1:0];
        end
      end

      assign setting_value[s] = 32'(value);
    end else begin : g_constant
      assign setting_value[s] = 32'(DEFAULT);
    end
  end

  // REQUEST DECISION
  // The node also answers in reset while the core side is in a reset that it has not yet
  // announced, which covers a core reset that comes back before the last hold has ended.
  assign core_held = hold_seen | hold_echo | pending_seen;
  assign channel_idle = (request_toggle == ack_seen);
  assign result_live = (result_age != '1);
  assign write_repeat = done_valid & result_live & channel_write & (in_address == 10'(channel_address)) & (in_data == channel_data);

  // A core-side write is answered ok only when it is sent again after the core has carried
  // it out. While the write that started it is still closing, a repeat is answered busy and
  // not sent, so a command never runs twice for one ok.
  always_comb begin
    status = RING_ST_OK;
    read_data = '0;
    write_accept = 1'b0;
    write_issue = 1'b0;
    fetch_issue = 1'b0;
    if (core_held) begin
      status = RING_ST_IN_RESET;
    end else if (replay_pending) begin
      status = RING_ST_BUSY;
    end else if (write_lost & in_write & core_hit & !(|setting_hit)) begin
      status = RING_ST_IN_RESET;
    end else if (in_write) begin
      if (|(setting_hit & writable)) begin
        if (channel_idle) begin
          write_accept = in_target;
        end else begin
          status = RING_ST_BUSY;
        end
      end else if (core_hit & !write_repeat) begin
        status = RING_ST_BUSY;
        write_issue = in_target & channel_idle & !writing;
      end
    end else if (|setting_hit) begin
      read_data = setting_read;
    end else if (core_hit) begin
      if (held_valid & result_live & (in_address == 10'(channel_address))) begin
        read_data = channel_data;
      end else begin
        status = RING_ST_BUSY;
        fetch_issue = in_target & channel_idle;
      end
    end
  end

  // RING OUTPUT REGISTER
  assign response = {in_op | 2'b10, status, in_address, (!in_write && status == RING_ST_OK) ? read_data : in_data};
  assign forward = in_request ? {in_op, in_hop - 4'd1, in_address, in_data} : ring_in_data;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_out_data <= in_target ? response : forward;
  end

  // REPLAY
  assign replay_step = replay_pending & !core_held & !ring_rst & channel_idle & (replay_index != INDEX_BITS'(SETTINGS));
  assign replay_issue = replay_step & replay_writable;

  always_comb begin
    replay_writable = 1'b0;
    replay_address = '0;
    replay_value = '0;
    for (int s = 0; s < SETTINGS; s++) begin
      if (replay_index == INDEX_BITS'(s)) begin
        replay_writable = writable[s];
        replay_address = setting_address[s][ADDRESS_BITS-1:0];
        replay_value = setting_value[s];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_held) begin
      replay_pending <= 1'b1;
    end else if (channel_idle & (replay_index == INDEX_BITS'(SETTINGS))) begin
      replay_pending <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_held) begin
      replay_index <= '0;
    end else if (replay_step) begin
      replay_index <= replay_index + 1'b1;
    end
  end

  // CHANNEL, RING SIDE
  assign send = write_accept | write_issue | fetch_issue | replay_issue;
  assign fetch_done = fetching & channel_idle & !core_held;
  assign write_done = writing & channel_idle & !core_held;

  always_ff @(posedge ring_clk) begin
    if (send) begin
      channel_write <= !fetch_issue;
      channel_last <= replay_issue & (replay_index == INDEX_BITS'(LAST_REPLAYED));
      channel_address <= replay_issue ? replay_address : in_address[ADDRESS_BITS-1:0];
    end
  end

  // Fetched data comes back into the write data register, so it is held
  // only until the next request for this node.
  always_ff @(posedge ring_clk) begin
    if (replay_issue) begin
      channel_data <= replay_value;
    end else if (write_accept | write_issue) begin
      channel_data <= in_data;
    end else if (fetch_done) begin
      channel_data <= core_data;
    end
  end

  // The toggle moves only with a transfer, so a ring reset alone leaves both
  // ends matched. It is cleared while the core end copies it, which also gives
  // it a value after power-up.
  always_ff @(posedge ring_clk) begin
    if (hold_seen) begin
      request_toggle <= 1'b0;
    end else if (send) begin
      request_toggle <= !request_toggle;
    end
  end

  // The echo rises only once the cleared toggle is in its register, and the
  // ring side stays held until hold_seen has been low for two samples.
  always_ff @(posedge ring_clk) begin
    if (ring_rst | !hold_seen) begin
      hold_echo <= 1'b0;
    end else if (!request_toggle) begin
      hold_echo <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_held) begin
      fetching <= 1'b0;
    end else if (fetch_issue) begin
      fetching <= 1'b1;
    end else if (channel_idle) begin
      fetching <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_held) begin
      writing <= 1'b0;
    end else if (write_issue) begin
      writing <= 1'b1;
    end else if (channel_idle) begin
      writing <= 1'b0;
    end
  end

  // A result is kept for 255 ring cycles after its transfer was sent, so that a host that
  // comes back much later gets a new fetch or a new write.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      result_age <= '1;
    end else if (send) begin
      result_age <= '0;
    end else if (result_live) begin
      result_age <= result_age + 1'b1;
    end
  end

  // core_done is taken only once the acknowledge has returned, and it changes only with the
  // acknowledge or while the channel is busy.
  assign drop_held = in_target & (in_write | (in_address != 10'(channel_address)));

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_held) begin
      held_valid <= 1'b0;
    end else if (fetch_done) begin
      held_valid <= core_done & !drop_held;
    end else if (in_target) begin
      held_valid <= 1'b0;
    end
  end

  // The repeat of a core-side write that a core reset met is answered in reset once, after the
  // replay, and not carried out: the reset cleared what the write relied on, so the host must
  // start its sequence again. The first request for the node after the replay clears the
  // flag, whatever it is.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      write_lost <= 1'b0;
    end else if (core_held & (writing | done_valid)) begin
      write_lost <= 1'b1;
    end else if (in_target & !replay_pending) begin
      write_lost <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_held) begin
      done_valid <= 1'b0;
    end else if (write_done) begin
      done_valid <= core_done & !in_target;
    end else if (in_target) begin
      done_valid <= 1'b0;
    end
  end

  // CHANNEL, CORE SIDE
  assign core_hold = core_rst | hold_pending | hold_request;
  assign capture = !core_hold & !action & (request_seen != ack_toggle);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      hold_pending <= 1'b1;
    end else if (hold_request) begin
      hold_pending <= 1'b0;
    end
  end

  // Four-phase request: raised only after the echo of the last one has gone,
  // dropped only after the echo has been seen twice.
  always_ff @(posedge core_clk) begin
    if ((core_rst | hold_pending) & !echo_seen) begin
      hold_request <= 1'b1;
    end else if (hold_request & !hold_pending & !core_rst & echo_seen & echo_seen_last) begin
      hold_request <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    echo_seen_last <= echo_seen;
  end

  // While held, the acknowledge copies the request, so nothing in flight is carried out.
  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      ack_toggle <= request_seen;
    end else if (action) begin
      ack_toggle <= !ack_toggle;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      action <= 1'b0;
    end else begin
      action <= capture;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_hold) begin
      if (request_seen != ack_toggle) begin
        core_done <= 1'b0;
      end
    end else if (capture) begin
      core_done <= 1'b0;
    end else if (action) begin
      core_done <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      core_write <= channel_write;
      core_last <= channel_last;
      core_address <= channel_address;
    end
  end

  always_ff @(posedge core_clk) begin
    if (capture) begin
      core_data <= channel_data;
    end else if (action & !core_write) begin
      core_data <= reg_rd_data;
    end
  end

  // cfg_ready rises in the cycle the last replayed working copy is written.
  always_ff @(posedge core_clk) begin
    replay_done <= reg_wr & core_last;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_ready <= 1'b0;
    end else if (replay_done) begin
      cfg_ready <= 1'b1;
    end
  end

  assign reg_wr = action & core_write & !core_rst;
  assign reg_wr_addr = 10'(core_address);
  assign reg_wr_data = core_data;
  assign reg_rd_addr = 10'(core_address);

  // WORKING COPIES
  // Each copy is written one cycle after the transfer from a registered decode,
  // which keeps the address compare off its wide enable. core_data holds until
  // the next capture, several cycles later.
  for (genvar s = 0; s < SETTINGS; s++) begin : g_working
    localparam int WIDTH = SETTING_TABLE[s][1];
    localparam logic [WIDTH-1:0] DEFAULT = WIDTH'(SETTING_TABLE[s][2]);

    if (SETTING_TABLE[s][3] != 0) begin : g_setting
      logic [WIDTH-1:0] value;
      logic             write;

      always_ff @(posedge core_clk) begin
        write <= reg_wr & (core_address == setting_address[s][ADDRESS_BITS-1:0]);
      end

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          value <= DEFAULT;
        end else if (write) begin
          value <= core_data[WIDTH-1:0];
        end
      end

      assign working[s] = 32'(value);
    end else begin : g_constant
      assign working[s] = 32'(DEFAULT);
    end
  end

  // CROSSINGS
  tir_sync u_request_sync (
    .clk (core_clk),
    .d   (request_toggle),
    .q   (request_seen)
  );

  tir_sync u_echo_sync (
    .clk (core_clk),
    .d   (hold_echo),
    .q   (echo_seen)
  );

  tir_sync u_ack_sync (
    .clk (ring_clk),
    .d   (ack_toggle),
    .q   (ack_seen)
  );

  tir_sync u_hold_sync (
    .clk (ring_clk),
    .d   (hold_request),
    .q   (hold_seen)
  );

  tir_sync u_pending_sync (
    .clk (ring_clk),
    .d   (hold_pending),
    .q   (pending_seen)
  );

endmodule
