// Polyphase filter of a lane with active and shadow coefficient sets.
module lane_fir
  import tir_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      core_rst,
  input  logic                      scan_en,
  // coefficient writes and swap, pin-registered
  input  logic                      coef_wr_en,
  input  logic [2:0]                coef_wr_index,
  input  logic [63:0]               coef_wr_data,
  input  logic                      coef_swap_arm,
  // deskewed sample flags, cycle 0
  input  logic                      swap_marker,
  input  logic                      swap_valid,
  // corrected sample, cycle 1
  input  logic [SAMPLE_W-1:0]       u,
  input  logic                      u_marker,
  input  logic                      u_valid,
  // partition outputs, cycle 5
  output logic [PHASES*PS_W-1:0]    ps_data,
  output logic                      ps_valid,
  output logic                      ps_marker,
  output logic [SAMPLE_W-1:0]       est_sample,
  // coefficient i at 16i+15:16i
  output logic [COEFS*COEF_W-1:0]   coef_active,
  output logic [COEFS*COEF_W-1:0]   coef_shadow
);

  localparam int HALF_W = SAMPLE_W + 8;        // 12 x 8 product
  localparam int PRODUCT_W = SAMPLE_W + COEF_W;
  localparam int ACC_W = PS_W + PS_SHIFT;      // holds the sum of three products
  localparam int WORD_W = 4 * COEF_W;
  localparam int LATENCY = 4;                  // cycle 1 to cycle 5

  // SHADOW SET
  for (genvar w = 0; w < COEF_WORDS; w++) begin : g_shadow
    logic              word_enable;
    logic              word_clk;
    logic [WORD_W-1:0] word;

    assign word_enable = coef_wr_en & (coef_wr_index == 3'(w));

    tir_clock_gate u_gate (
      .clk     (core_clk),
      .enable  (word_enable),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= coef_wr_data;
    end

    assign coef_shadow[WORD_W*w +: WORD_W] = word;
  end

  // SWAP
  // The active set is loaded at the end of the marker's cycle 0, so that the
  // products of the marker sample, formed in its cycle 1, use the new set.
  logic swap_armed;
  logic swap_now;
  logic active_clk;

  assign swap_now = swap_armed & (swap_marker | !swap_valid);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      swap_armed <= 1'b0;
    end else if (coef_swap_arm) begin
      swap_armed <= 1'b1;
    end else if (swap_now) begin
      swap_armed <= 1'b0;
    end
  end

  tir_clock_gate u_active_gate (
    .clk     (core_clk),
    .enable  (swap_now),
    .scan_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    coef_active <= coef_shadow;
  end

  // SAMPLE HISTORY
  logic [SAMPLE_W-1:0] history [LATENCY];      // u[n-1], u[n-2], ... in cycle 1

  always_ff @(posedge core_clk) begin
    history[0] <= u;
    for (int i = 1; i < LATENCY; i++) begin
      history[i] <= history[i-1];
    end
  end

  assign est_sample = history[LATENCY-1];

  // PHASES
  for (genvar p = 0; p < PHASES; p++) begin : g_phase
    logic signed [PRODUCT_W-1:0] products [TAPS];
    logic signed [ACC_W-1:0]     total;
    logic [PS_W-1:0]             rounded;
    logic [PS_W-1:0]             partial_sum;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      localparam int INDEX = p * TAPS + t;
      localparam logic [PRODUCT_W-1:0] ROUNDING = (t == 0) ? PRODUCT_W'(1 << (PS_SHIFT - 1)) : '0;

      logic signed [SAMPLE_W-1:0] tap_sample;
      logic [COEF_W-1:0]          coef;
      logic signed [HALF_W-1:0]   low_full;
      logic signed [HALF_W-1:0]   high_full;
      logic [HALF_W-1:0]          partial_low;
      logic [HALF_W-1:0]          partial_high;
      logic [PRODUCT_W-1:0]       product;

      if (t == 0) begin : g_now
        assign tap_sample = u;
      end else begin : g_past
        assign tap_sample = history[t-1];
      end

      assign coef = coef_active[COEF_W*INDEX +: COEF_W];

      // products, cycle 2
      assign low_full = tap_sample * $signed({1'b0, coef[7:0]});
      assign high_full = tap_sample * $signed(coef[15:8]);

      always_ff @(posedge core_clk) begin
        partial_low <= low_full;
        partial_high <= high_full;
      end

      // halves joined, cycle 3; the rounding constant rides on tap 0
      always_ff @(posedge core_clk) begin
        product <= {partial_high, 8'b0} + {{8{partial_low[HALF_W-1]}}, partial_low} + ROUNDING;
      end

      assign products[t] = product;
    end

    // tap sum and rounding, cycle 4
    always_comb begin
      total = '0;
      for (int t = 0; t < TAPS; t++) begin
        total = total + {{(ACC_W-PRODUCT_W){products[t][PRODUCT_W-1]}}, products[t]};
      end
    end

    always_ff @(posedge core_clk) begin
      rounded <= total[ACC_W-1:PS_SHIFT];
    end

    // partition output register, cycle 5
    always_ff @(posedge core_clk) begin
      partial_sum <= rounded;
    end

    assign ps_data[PS_W*p +: PS_W] = partial_sum;
  end

  // FLAGS
  logic [LATENCY-1:0] valid_pipe;
  logic [LATENCY-1:0] marker_pipe;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_pipe <= '0;
      marker_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], u_valid};
      marker_pipe <= {marker_pipe[LATENCY-2:0], u_marker};
    end
  end

  assign ps_valid = valid_pipe[LATENCY-1];
  assign ps_marker = marker_pipe[LATENCY-1];

endmodule
