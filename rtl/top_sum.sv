// Eight-lane sum of the partial sums for each output phase, rounded and saturated to 12 bits.
module top_sum import tir_pkg::*; (
  input  logic                          core_clk,
  input  logic                          core_rst,
  input  logic [LANES*PHASES*PS_W-1:0]  ps_data,      // lane k at 160k+159:160k
  input  logic [LANES-1:0]              ps_valid,
  input  logic [LANES-1:0]              ps_marker,
  output logic [PHASES*SAMPLE_W-1:0]    y,            // phase p at 12p+11:12p
  output logic                          y_valid,
  output logic                          y_marker,
  output logic [LANES-1:0]              lane_valid,   // input registers, cycle 6
  output logic [LANES-1:0]              lane_marker
);

  // The sums carry one bit over SUM_W so that the rounding constant can never wrap.
  localparam int ACC_W = SUM_W + 1;
  localparam logic [ACC_W-1:0] ROUND_HALF = ACC_W'(1) << (SUM_SHIFT - 1);
  localparam logic [SAMPLE_W-1:0] SAMPLE_MAX = {1'b0, {(SAMPLE_W - 1){1'b1}}};
  localparam logic [SAMPLE_W-1:0] SAMPLE_MIN = {1'b1, {(SAMPLE_W - 1){1'b0}}};

  typedef logic [ACC_W-1:0] acc_t;

  function automatic acc_t csa_sum(acc_t a, acc_t b, acc_t c);
    return a ^ b ^ c;
  endfunction

  function automatic acc_t csa_carry(acc_t a, acc_t b, acc_t c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // INPUT REGISTERS (CYCLE 6)
  logic [PS_W-1:0] ps_in [LANES][PHASES];

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int p = 0; p < PHASES; p++) begin
        ps_in[k][p] <= ps_data[(k * PHASES + p) * PS_W +: PS_W];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lane_valid <= '0;
      lane_marker <= '0;
    end else begin
      lane_valid <= ps_valid;
      lane_marker <= ps_marker;
    end
  end

  // CARRY-SAVE COMPRESSION (CYCLE 7)
  // Four carry-save levels take the eight lanes and the rounding constant down to two rows.
  // The first level takes neighbouring lanes together. The bits below SUM_SHIFT are added here
  // and only their carry is kept, so cycle 8 holds just the upper add and the saturation.
  localparam int KEEP_W = ACC_W - SUM_SHIFT;

  logic [KEEP_W-1:0] compressed_a [PHASES];
  logic [KEEP_W-1:0] compressed_b [PHASES];
  logic              compressed_carry [PHASES];

  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      acc_t operand [LANES];
      acc_t level1 [6];
      acc_t level2 [4];
      acc_t level3 [2];
      acc_t level4 [2];
      logic [SUM_SHIFT:0] low_sum;

      for (int k = 0; k < LANES; k++) begin
        operand[k] = ACC_W'(signed'(ps_in[k][p]));
      end

      level1[0] = csa_sum(operand[0], operand[1], operand[2]);
      level1[1] = csa_carry(operand[0], operand[1], operand[2]);
      level1[2] = csa_sum(operand[3], operand[4], ROUND_HALF);
      level1[3] = csa_carry(operand[3], operand[4], ROUND_HALF);
      level1[4] = csa_sum(operand[5], operand[6], operand[7]);
      level1[5] = csa_carry(operand[5], operand[6], operand[7]);

      level2[0] = csa_sum(level1[0], level1[1], level1[2]);
      level2[1] = csa_carry(level1[0], level1[1], level1[2]);
      level2[2] = csa_sum(level1[3], level1[4], level1[5]);
      level2[3] = csa_carry(level1[3], level1[4], level1[5]);

      level3[0] = csa_sum(level2[0], level2[1], level2[2]);
      level3[1] = csa_carry(level2[0], level2[1], level2[2]);

      level4[0] = csa_sum(level3[0], level3[1], level2[3]);
      level4[1] = csa_carry(level3[0], level3[1], level2[3]);

      low_sum = {1'b0, level4[0][SUM_SHIFT-1:0]} + {1'b0, level4[1][SUM_SHIFT-1:0]};
      compressed_a[p] = level4[0][ACC_W-1:SUM_SHIFT];
      compressed_b[p] = level4[1][ACC_W-1:SUM_SHIFT];
      compressed_carry[p] = low_sum[SUM_SHIFT];
    end
  end

  logic [KEEP_W-1:0] partial_a [PHASES];
  logic [KEEP_W-1:0] partial_b [PHASES];
  logic              partial_carry [PHASES];
  logic all_valid;
  logic all_marker;

  always_ff @(posedge core_clk) begin
    partial_a <= compressed_a;
    partial_b <= compressed_b;
    partial_carry <= compressed_carry;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      all_valid <= 1'b0;
      all_marker <= 1'b0;
    end else begin
      all_valid <= &lane_valid;
      all_marker <= &lane_marker;
    end
  end

  // FINAL ADD, ROUND AND SATURATE (CYCLE 8)
  logic [SAMPLE_W-1:0] rounded [PHASES];

  // The result fits 12 bits when the bits above its sign all equal the sign.
  always_comb begin
    for (int p = 0; p < PHASES; p++) begin
      logic [KEEP_W-1:0] total;
      logic fits;

      total = partial_a[p] + partial_b[p] + KEEP_W'(partial_carry[p]);
      fits = (total[KEEP_W-1:SAMPLE_W-1] == '0) | (total[KEEP_W-1:SAMPLE_W-1] == '1);
      if (fits) begin
        rounded[p] = total[SAMPLE_W-1:0];
      end else if (total[KEEP_W-1]) begin
        rounded[p] = SAMPLE_MIN;
      end else begin
        rounded[p] = SAMPLE_MAX;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int p = 0; p < PHASES; p++) begin
      y[p * SAMPLE_W +: SAMPLE_W] <= rounded[p];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      y_valid <= 1'b0;
      y_marker <= 1'b0;
    end else begin
      y_valid <= all_valid;
      y_marker <= all_valid & all_marker;
    end
  end

endmodule
