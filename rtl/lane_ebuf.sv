// Elastic buffer that moves sample pairs from the recovered clock into core_clk.
module lane_ebuf
  import tir_pkg::*;
(
  // write side, lane_rclk
  input  logic        lane_rclk,
  input  logic        lane_rst,        // synchronized lane reset, active high
  input  logic [23:0] wr_data,
  input  logic        wr_valid,
  input  logic        wr_marker,
  // read side, core_clk
  input  logic        core_clk,
  input  logic        core_rst,
  output logic [24:0] rd_entry,        // marker, later sample, earlier sample
  output logic        rd_upper,        // the later sample is due this cycle
  output logic        running,         // reading at the fixed rate, rd_entry valid
  output logic        overflow,        // sticky
  output logic        underflow,       // sticky
  input  logic        overflow_clear,
  input  logic        underflow_clear
);

  localparam int ENTRIES = 8;
  localparam int PTR_W = 4;
  localparam logic [PTR_W-1:0] START_FILL = 4'd4;

  // Both limits are judged on the read side, which sees the write pointer
  // one or two writes late. A seen fill of 7 is the first that can hide an
  // overwritten entry, while drift of one recovered-clock cycle gives 6 at
  // most. Seen fills of 12 and above are negative.
  localparam logic [PTR_W-1:0] OVERFLOW_FILL = 4'd7;
  localparam logic [PTR_W-1:0] NEGATIVE_FILL = 4'd12;

  function automatic logic [PTR_W-1:0] binary_to_gray(input logic [PTR_W-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PTR_W-1:0] gray_to_binary(input logic [PTR_W-1:0] gray);
    logic [PTR_W-1:0] value;
    value[PTR_W-1] = gray[PTR_W-1];
    for (int i = PTR_W - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ gray[i];
    end
    return value;
  endfunction

  // WRITE SIDE
  logic [25:0]      entries [ENTRIES];   // lap, marker, later sample, earlier sample
  logic [PTR_W-1:0] write_pointer;
  logic [PTR_W-1:0] write_pointer_next;
  logic [PTR_W-1:0] write_gray;
  logic             lane_request;      // lane reset, held until the core side echoes it
  logic             lane_sees_core;    // core_request in lane_rclk
  logic             lane_echo;         // the core side has seen lane_request
  logic             write_hold;
  logic             write_clear;
  logic             write_now;

  // A side stops while it sees its own request, the other side's request or
  // the echo of its own. The write pointer is frozen, not cleared, until the
  // read side is known to hold: a jump to zero is not a Gray step, so the read
  // side must not be looking when it crosses. The request drops one cycle after
  // the clear, so the cleared pointer reaches the read side before its release.
  assign write_hold = lane_rst | lane_request | lane_sees_core | lane_echo;
  assign write_clear = lane_sees_core | lane_echo;
  assign write_now = wr_valid & !write_hold;
  assign write_pointer_next = write_pointer + 1'b1;

  always_ff @(posedge lane_rclk) begin
    if (write_now) begin
      entries[write_pointer[2:0]] <= {write_pointer[3], wr_marker, wr_data};
    end
  end

  always_ff @(posedge lane_rclk) begin
    if (write_clear) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_now) begin
      write_pointer <= write_pointer_next;
      write_gray <= binary_to_gray(write_pointer_next);
    end
  end

  always_ff @(posedge lane_rclk) begin
    if (lane_rst) begin
      lane_request <= 1'b1;
    end else if (lane_echo & (write_pointer == '0)) begin
      lane_request <= 1'b0;
    end
  end

  // READ SIDE
  logic [PTR_W-1:0] read_pointer;
  logic [PTR_W-1:0] write_gray_seen;
  logic [PTR_W-1:0] read_fill;
  logic             core_request;      // core reset or restart, held until the lane side echoes it
  logic             core_sees_lane;    // lane_request in core_clk
  logic             core_echo;         // the lane side has seen core_request
  logic             read_hold;
  logic             start_now;
  logic             read_now;
  logic             overflow_now;
  logic             underflow_now;
  logic             read_running;      // reading at the fixed rate
  logic             read_upper;
  logic [25:0]      read_entry;
  logic [PTR_W-1:0] read_last;         // the pointer that read read_entry
  logic             lap_again;         // the entry's lap one cycle after the read
  logic             overrun_now;
  logic             held_running;
  logic             held_upper;

  assign read_hold = core_rst | core_request | core_sees_lane | core_echo;
  assign read_fill = gray_to_binary(write_gray_seen) - read_pointer;
  assign start_now = !read_running & !read_hold & (read_fill >= START_FILL) & (read_fill < OVERFLOW_FILL);
  assign read_now = read_running ? read_upper : start_now;
  assign overflow_now = (read_running & read_upper & !read_hold & (read_fill >= OVERFLOW_FILL) & (read_fill < NEGATIVE_FILL)) | overrun_now;
  assign underflow_now = read_running & read_upper & !read_hold & ((read_fill == '0) | (read_fill >= NEGATIVE_FILL));

  always_ff @(posedge core_clk) begin
    if (read_hold | overflow_now | underflow_now) begin
      read_running <= 1'b0;
    end else if (start_now) begin
      read_running <= 1'b1;
    end
  end

  // one read every second cycle from the start, whatever the pointers say
  always_ff @(posedge core_clk) begin
    if (read_hold | overflow_now | underflow_now) begin
      read_upper <= 1'b0;
    end else if (read_running | start_now) begin
      read_upper <= !read_now;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_hold) begin
      read_pointer <= '0;
    end else if (read_now) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_now) begin
      read_entry <= entries[read_pointer[2:0]];
    end
  end

  // OVERRUN CHECK
  // The seen fill lags the writer, so a writer that runs fast can overwrite an entry before
  // the fill shows it. Every entry carries the lap of the write pointer that wrote it. The
  // lap is read with the entry and once more one cycle later, when a write that raced the
  // read has settled, and the entry is passed on only if both equal the read pointer's lap.
  // Reads come every second cycle, so the cycle after a read has read_upper low and the
  // check falls in the next, with read_upper high.
  assign read_last = read_pointer - 1'b1;

  always_ff @(posedge core_clk) begin
    if (read_running & !read_upper) begin
      lap_again <= entries[read_last[2:0]][25];
    end
  end

  assign overrun_now = read_upper & held_running & !read_hold & ((read_entry[25] != read_last[3]) | (lap_again != read_last[3]));

  // OUTPUT STAGES
  // Two cycles behind the read, so that an entry that fails the check never leaves as valid.
  // The entry is copied once, at the end of its check, and serves both of its samples.
  always_ff @(posedge core_clk) begin
    held_running <= read_running & !read_hold & !overrun_now;
    held_upper <= read_upper;
  end

  always_ff @(posedge core_clk) begin
    running <= held_running & !overrun_now;
    rd_upper <= held_upper;
  end

  always_ff @(posedge core_clk) begin
    if (read_upper) begin
      rd_entry <= read_entry[24:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst | overflow_now | underflow_now) begin
      core_request <= 1'b1;
    end else if (core_echo) begin
      core_request <= 1'b0;
    end
  end

  // STICKY STATUS
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      overflow <= 1'b0;
    end else if (overflow_now) begin
      overflow <= 1'b1;
    end else if (overflow_clear) begin
      overflow <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      underflow <= 1'b0;
    end else if (underflow_now) begin
      underflow <= 1'b1;
    end else if (underflow_clear) begin
      underflow <= 1'b0;
    end
  end

  // CROSSINGS
  tir_sync #(.WIDTH(PTR_W)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  tir_sync u_lane_request_sync (
    .clk (core_clk),
    .d   (lane_request),
    .q   (core_sees_lane)
  );

  tir_sync u_core_request_sync (
    .clk (lane_rclk),
    .d   (core_request),
    .q   (lane_sees_core)
  );

  tir_sync u_lane_echo_sync (
    .clk (lane_rclk),
    .d   (core_sees_lane),
    .q   (lane_echo)
  );

  tir_sync u_core_echo_sync (
    .clk (core_clk),
    .d   (lane_sees_core),
    .q   (core_echo)
  );

endmodule
