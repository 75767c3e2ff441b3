// Sample split and marker deskew delay line of a lane.
module lane_deskew
  import tir_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  // elastic buffer output
  input  logic [24:0]         entry,           // marker, later sample, earlier sample
  input  logic                entry_upper,
  input  logic                entry_valid,
  // alignment, pin-registered
  input  logic                dsk_arm,
  input  logic                dsk_release,
  output logic                dsk_seen,
  // settings and status
  input  logic [12:0]         mf_len,
  input  logic                miss_clear,
  output logic                aligned,
  output logic                miss,            // sticky
  output logic [4:0]          delay,
  // deskewed sample, cycle 0
  output logic [SAMPLE_W-1:0] sample,
  output logic                sample_marker,
  output logic                sample_valid
);

  localparam int DEPTH_W = $clog2(DESKEW_DEPTH);
  localparam logic [DEPTH_W-1:0] COUNT_START = DEPTH_W'(TAPS - 1);
  localparam logic [DEPTH_W-1:0] COUNT_LAST = DEPTH_W'(DESKEW_DEPTH - 1);

  typedef enum logic [2:0] {
    IDLE,
    ARMED,                                     // waiting for a marker at the line input
    COUNTING,                                  // marker in the line, waiting for release
    WAITING,                                   // read point set, marker not yet out
    ALIGNED
  } state_t;

  state_t state;

  // SPLIT
  logic [SAMPLE_W-1:0] in_sample;
  logic                in_marker;

  assign in_sample = entry_upper ? entry[23:12] : entry[11:0];
  assign in_marker = entry_valid & !entry_upper & entry[24];

  // DELAY LINE
  logic [SAMPLE_W:0] line [DESKEW_DEPTH];

  always_ff @(posedge core_clk) begin
    line[0] <= {in_marker, in_sample};
    for (int i = 1; i < DESKEW_DEPTH; i++) begin
      line[i] <= line[i-1];
    end
  end

  // ARM AND COUNT
  logic [DEPTH_W-1:0] count;
  logic               count_late;              // the marker has passed the last tap
  logic               seen_now;
  logic               release_now;
  logic               hold;

  assign hold = core_rst | !entry_valid | dsk_arm;
  assign seen_now = !hold & (state == ARMED) & in_marker;
  assign release_now = !hold & (state == COUNTING) & dsk_release & !count_late;

  always_ff @(posedge core_clk) begin
    if (seen_now) begin
      count <= COUNT_START;
    end else if ((state == COUNTING) & (count != COUNT_LAST)) begin
      count <= count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (seen_now) begin
      count_late <= 1'b0;
    end else if ((state == COUNTING) & (count == COUNT_LAST)) begin
      count_late <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dsk_seen <= 1'b0;
    end else begin
      dsk_seen <= seen_now;
    end
  end

  // READ POINT
  // The count already includes TAPS - 1, so the line is read at its new point
  // from the cycle of the release on and the samples ahead of the marker that
  // the filter taps need leave the line in order.
  logic [DEPTH_W-1:0] read_point;
  logic [SAMPLE_W:0]  out_word;
  logic               out_marker;

  assign read_point = release_now ? count : delay;
  assign out_word = line[read_point];
  assign out_marker = out_word[SAMPLE_W];

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      delay <= '0;
    end else if (release_now) begin
      delay <= count;
    end
  end

  // MULTIFRAME CHECK
  logic [12:0] frame_left;                     // samples to the next expected marker
  logic        boundary;
  logic        frame_start;
  logic        miss_now;

  assign boundary = (frame_left == '0);
  assign frame_start = !hold & out_marker & ((state == WAITING) | ((state == ALIGNED) & boundary));
  assign miss_now = !hold & (state == ALIGNED) & (out_marker != boundary);

  always_ff @(posedge core_clk) begin
    if (frame_start) begin
      frame_left <= mf_len - 1'b1;
    end else if (state == ALIGNED) begin
      frame_left <= frame_left - 1'b1;
    end
  end

  // STATE
  always_ff @(posedge core_clk) begin
    if (core_rst | !entry_valid) begin
      state <= IDLE;
    end else if (dsk_arm) begin
      state <= ARMED;
    end else begin
      case (state)
        ARMED: begin
          if (in_marker) begin
            state <= COUNTING;
          end
        end
        COUNTING: begin
          if (dsk_release) begin
            state <= count_late ? IDLE : WAITING;
          end
        end
        WAITING: begin
          if (out_marker) begin
            state <= ALIGNED;
          end
        end
        ALIGNED: begin
          if (miss_now) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign aligned = (state == ALIGNED);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      miss <= 1'b0;
    end else if (miss_now) begin
      miss <= 1'b1;
    end else if (miss_clear) begin
      miss <= 1'b0;
    end
  end

  // OUTPUT REGISTER
  logic valid_now;

  assign valid_now = frame_start | ((state == ALIGNED) & !hold & !miss_now);

  always_ff @(posedge core_clk) begin
    sample <= out_word[SAMPLE_W-1:0];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      sample_valid <= 1'b0;
      sample_marker <= 1'b0;
    end else begin
      sample_valid <= valid_now;
      sample_marker <= valid_now & out_marker;
    end
  end

endmodule
