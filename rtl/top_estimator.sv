// Residual-image estimator and the phase tracking loop.
module top_estimator import tir_pkg::*; (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic [95:0]  est_sample,
  input  logic [11:0]  y0,
  input  logic         y_valid,
  input  logic         y_marker,
  input  logic         aligned,
  input  logic         cfg_track,
  input  logic [4:0]   cfg_est_window,
  input  logic [4:0]   cfg_track_shift,
  input  logic [127:0] cfg_phi,
  input  logic [255:0] cfg_ref_phase,
  input  logic         scan_en,
  output logic [319:0] est_gain,
  output logic [319:0] est_phase,
  output logic [31:0]  est_count,
  output logic [127:0] phi_track,
  output logic         track_go
);

  localparam int WINDOW_BITS = 20;

  // SAMPLE LINE
  // y0 leaves the summing pipeline two cycles after the lanes' samples enter the top, so
  // each lane's u[n] and u[n-1] are kept until y[8n] arrives.
  logic [95:0] sample_in;
  logic [95:0] sample_ahead;
  logic [95:0] sample_now;
  logic [95:0] sample_prev;

  always_ff @(posedge core_clk) begin
    sample_in <= est_sample;
    sample_ahead <= sample_in;
    sample_now <= sample_ahead;
    sample_prev <= sample_now;
  end

  // SAMPLE SELECTION
  logic [2:0]             marker_phase;
  logic                   sequence_free;
  logic                   take;
  logic [WINDOW_BITS-1:0] window_mask;
  logic [WINDOW_BITS-1:0] window_samples;
  logic                   window_first;
  logic                   window_last;

  assign take = y_valid & aligned & (y_marker | (marker_phase == 3'd0)) & sequence_free;
  assign window_last = &(window_samples | ~window_mask);

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < WINDOW_BITS; i++) begin
      window_mask[i] <= (5'(i) < cfg_est_window);
    end
    if (core_rst) begin
      marker_phase <= 3'd0;
      window_samples <= '0;
      window_first <= 1'b1;
    end else begin
      marker_phase <= y_marker ? 3'd1 : marker_phase + 3'd1;
      if (!aligned) begin
        window_samples <= '0;
        window_first <= 1'b1;
      end else if (take) begin
        window_samples <= window_last ? '0 : window_samples + 1'b1;
        window_first <= window_last;
      end
    end
  end

  // SAMPLE HOLD
  logic        hold_clk;
  logic [11:0] hold_y;
  logic [95:0] hold_now;
  logic [95:0] hold_prev;

  tir_clock_gate u_hold_gate (
    .clk     (core_clk),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_y <= y0;
    hold_now <= sample_now;
    hold_prev <= sample_prev;
  end

  // LANE SEQUENCE
  // The two multipliers take one lane a cycle, so a sample holds them for eight cycles,
  // which is exactly the spacing of estimator samples. A sample that comes sooner, which
  // only a marker off the multiframe grid can cause, is skipped.
  logic       lane_active;
  logic [2:0] lane_count;
  logic       sample_first;
  logic       sample_last;
  logic       sample_track;

  assign sequence_free = ~lane_active | (lane_count == 3'd7);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_active <= 1'b0;
      lane_count <= 3'd0;
    end else if (take) begin
      lane_active <= 1'b1;
      lane_count <= 3'd0;
    end else if (lane_active) begin
      lane_count <= lane_count + 3'd1;
      if (lane_count == 3'd7) begin
        lane_active <= 1'b0;
      end
    end
    if (take) begin
      sample_first <= window_first;
      sample_last <= window_last;
      sample_track <= cfg_track;
    end
  end

  // STAGE TAGS
  logic       operand_valid;
  logic [2:0] operand_lane;
  logic       operand_first;
  logic       operand_last;
  logic       operand_track;
  logic       partial_valid;
  logic [2:0] partial_lane;
  logic       partial_first;
  logic       partial_last;
  logic       partial_track;
  logic       product_valid;
  logic [2:0] product_lane;
  logic       product_first;
  logic       product_last;
  logic       product_track;
  logic       low_valid;
  logic [2:0] low_lane;
  logic       low_first;
  logic       low_last;
  logic       low_track;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      operand_valid <= 1'b0;
      partial_valid <= 1'b0;
      product_valid <= 1'b0;
      low_valid <= 1'b0;
    end else begin
      operand_valid <= lane_active;
      partial_valid <= operand_valid;
      product_valid <= partial_valid;
      low_valid <= product_valid;
    end
    operand_lane <= lane_count;
    operand_first <= sample_first;
    operand_last <= sample_last;
    operand_track <= sample_track;
    partial_lane <= operand_lane;
    partial_first <= operand_first;
    partial_last <= operand_last;
    partial_track <= operand_track;
    product_lane <= partial_lane;
    product_first <= partial_first;
    product_last <= partial_last;
    product_track <= partial_track;
    low_lane <= product_lane;
    low_first <= product_first;
    low_last <= product_last;
    low_track <= product_track;
  end

  logic pipe_clk;

  tir_clock_gate u_pipe_gate (
    .clk     (core_clk),
    .enable  (lane_active | operand_valid | partial_valid | product_valid),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // OPERANDS
  logic [11:0] operand_y;
  logic [11:0] operand_u;
  logic [12:0] operand_d;

  always_ff @(posedge pipe_clk) begin
    operand_y <= hold_y;
    operand_u <= hold_now[12 * lane_count +: 12];
    operand_d <= 13'($signed(hold_now[12 * lane_count +: 12])) - 13'($signed(hold_prev[12 * lane_count +: 12]));
  end

  // PARTIAL PRODUCTS
  // y0 times the signed upper part and the unsigned lower six bits of each operand.
  logic signed [18:0] gain_low;
  logic signed [17:0] gain_high;
  logic signed [18:0] phase_low;
  logic signed [18:0] phase_high;

  always_ff @(posedge pipe_clk) begin
    gain_low <= $signed(operand_y) * $signed({1'b0, operand_u[5:0]});
    gain_high <= $signed(operand_y) * $signed(operand_u[11:6]);
    phase_low <= $signed(operand_y) * $signed({1'b0, operand_d[5:0]});
    phase_high <= $signed(operand_y) * $signed(operand_d[12:6]);
  end

  // PRODUCTS
  // |y0 * (u[n] - u[n-1])| stays below 2^23, so both products fit 24 bits.
  logic [23:0] gain_product;
  logic [23:0] phase_product;

  always_ff @(posedge pipe_clk) begin
    gain_product <= 24'((25'($signed(gain_high)) <<< 6) + 25'($signed(gain_low)));
    phase_product <= 24'((25'($signed(phase_high)) <<< 6) + 25'($signed(phase_low)));
  end

  // ACCUMULATE, LOW HALF
  logic [39:0] gain_sum [LANES];
  logic [39:0] phase_sum [LANES];
  logic [20:0] gain_low_next;
  logic [20:0] phase_low_next;
  logic [19:0] gain_low_sum;
  logic [19:0] phase_low_sum;
  logic        gain_carry;
  logic        phase_carry;
  logic [3:0]  gain_upper;
  logic [3:0]  phase_upper;

  assign gain_low_next = {1'b0, product_first ? 20'd0 : gain_sum[product_lane][19:0]} + {1'b0, gain_product[19:0]};
  assign phase_low_next = {1'b0, product_first ? 20'd0 : phase_sum[product_lane][19:0]} + {1'b0, phase_product[19:0]};

  always_ff @(posedge pipe_clk) begin
    gain_low_sum <= gain_low_next[19:0];
    gain_carry <= gain_low_next[20];
    gain_upper <= gain_product[23:20];
    phase_low_sum <= phase_low_next[19:0];
    phase_carry <= phase_low_next[20];
    phase_upper <= phase_product[23:20];
  end

  // ACCUMULATE, HIGH HALF
  logic [19:0] gain_high_sum;
  logic [19:0] phase_high_sum;
  logic [39:0] gain_total;
  logic [39:0] phase_total;

  assign gain_high_sum = (low_first ? 20'd0 : gain_sum[low_lane][39:20]) + {{16{gain_upper[3]}}, gain_upper} + 20'(gain_carry);
  assign phase_high_sum = (low_first ? 20'd0 : phase_sum[low_lane][39:20]) + {{16{phase_upper[3]}}, phase_upper} + 20'(phase_carry);
  assign gain_total = {gain_high_sum, gain_low_sum};
  assign phase_total = {phase_high_sum, phase_low_sum};

  // LANE ACCUMULATORS AND RESULTS
  // The result gates also open in core reset, so that the results read zero until the
  // first window after it.
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic        sum_clk;
    logic        result_clk;
    logic [39:0] gain_acc;
    logic [39:0] phase_acc;
    logic [39:0] gain_result;
    logic [39:0] phase_result;

    tir_clock_gate u_sum_gate (
      .clk     (core_clk),
      .enable  (low_valid & (low_lane == 3'(k))),
      .scan_en (scan_en),
      .gclk    (sum_clk)
    );

    tir_clock_gate u_result_gate (
      .clk     (core_clk),
      .enable  (core_rst | (low_valid & low_last & (low_lane == 3'(k)))),
      .scan_en (scan_en),
      .gclk    (result_clk)
    );

    always_ff @(posedge sum_clk) begin
      gain_acc <= gain_total;
      phase_acc <= phase_total;
    end

    always_ff @(posedge result_clk) begin
      if (core_rst) begin
        gain_result <= 40'd0;
        phase_result <= 40'd0;
      end else begin
        gain_result <= gain_total;
        phase_result <= phase_total;
      end
    end

    assign gain_sum[k] = gain_acc;
    assign phase_sum[k] = phase_acc;
    assign est_gain[40 * k +: 40] = gain_result;
    assign est_phase[40 * k +: 40] = phase_result;
  end

  // WINDOW COUNT
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      est_count <= 32'd0;
    end else if (low_valid && low_last && low_lane == 3'd7) begin
      est_count <= est_count + 32'd1;
    end
  end

  // TRACKING STEP
  // d = (EST_PHASE >>> 8) - REF_PHASE is formed without wrapping, and a shifted step
  // beyond 18 bits is clamped, which saturates phi exactly as the full sum would.
  logic               track_start;
  logic               track_clk;
  logic               track_valid;
  logic [2:0]         track_lane;
  logic [31:0]        track_phase;
  logic [31:0]        track_reference;
  logic               difference_valid;
  logic [2:0]         difference_lane;
  logic signed [32:0] difference;
  logic signed [32:0] difference_shifted;
  logic               step_valid;
  logic [2:0]         step_lane;
  logic signed [17:0] step;

  assign track_start = low_valid & low_last & low_track;
  assign difference_shifted = difference >>> cfg_track_shift;

  tir_clock_gate u_track_gate (
    .clk     (core_clk),
    .enable  (track_start | track_valid | difference_valid),
    .scan_en (scan_en),
    .gclk    (track_clk)
  );

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      track_valid <= 1'b0;
      difference_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      track_valid <= track_start;
      difference_valid <= track_valid;
      step_valid <= difference_valid;
    end
    track_lane <= low_lane;
    difference_lane <= track_lane;
    step_lane <= difference_lane;
  end

  always_ff @(posedge track_clk) begin
    track_phase <= phase_total[39:8];
    track_reference <= cfg_ref_phase[32 * low_lane +: 32];
    difference <= 33'($signed(track_phase)) - 33'($signed(track_reference));
    if (difference_shifted > 33'sd131071) begin
      step <= 18'sd131071;
    end else if (difference_shifted < -33'sd131072) begin
      step <= -18'sd131072;
    end else begin
      step <= difference_shifted[17:0];
    end
  end

  // TRACKED PHI
  // phi_track follows PHI until the first step after tracking is switched on or after a
  // core reset, so the loop starts from the written phase.
  logic               tracking;
  logic               phi_follow;
  logic               phi_clk;
  logic signed [18:0] phi_next;
  logic [15:0]        phi_stepped;

  assign phi_follow = ~cfg_track | ~tracking;
  assign phi_next = 19'($signed(phi_track[16 * step_lane +: 16])) + 19'(step);

  always_comb begin
    if (phi_next > 19'sd32767) begin
      phi_stepped = 16'h7fff;
    end else if (phi_next < -19'sd32768) begin
      phi_stepped = 16'h8000;
    end else begin
      phi_stepped = phi_next[15:0];
    end
  end

  tir_clock_gate u_phi_gate (
    .clk     (core_clk),
    .enable  (phi_follow | step_valid),
    .scan_en (scan_en),
    .gclk    (phi_clk)
  );

  always_ff @(posedge phi_clk) begin
    for (int k = 0; k < LANES; k++) begin
      if (cfg_track && step_valid && step_lane == 3'(k)) begin
        phi_track[16 * k +: 16] <= phi_stepped;
      end else if (phi_follow) begin
        phi_track[16 * k +: 16] <= cfg_phi[16 * k +: 16];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tracking <= 1'b0;
      track_go <= 1'b0;
    end else begin
      if (!cfg_track) begin
        tracking <= 1'b0;
      end else if (step_valid) begin
        tracking <= 1'b1;
      end
      track_go <= cfg_track & step_valid & (step_lane == 3'd7);
    end
  end

endmodule
