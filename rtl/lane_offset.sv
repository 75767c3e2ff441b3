// Offset subtraction with saturation to the sample width.
module lane_offset
  import tir_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,
  input  logic [SAMPLE_W-1:0] offset,
  // cycle 0
  input  logic [SAMPLE_W-1:0] sample,
  input  logic                sample_marker,
  input  logic                sample_valid,
  // cycle 1
  output logic [SAMPLE_W-1:0] corrected,
  output logic                corrected_marker,
  output logic                corrected_valid
);

  localparam logic [SAMPLE_W-1:0] SAT_HIGH = {1'b0, {(SAMPLE_W-1){1'b1}}};
  localparam logic [SAMPLE_W-1:0] SAT_LOW = {1'b1, {(SAMPLE_W-1){1'b0}}};

  logic [SAMPLE_W:0] difference;
  logic              out_of_range;

  assign difference = {sample[SAMPLE_W-1], sample} - {offset[SAMPLE_W-1], offset};
  assign out_of_range = difference[SAMPLE_W] != difference[SAMPLE_W-1];

  always_ff @(posedge core_clk) begin
    if (!out_of_range) begin
      corrected <= difference[SAMPLE_W-1:0];
    end else if (difference[SAMPLE_W]) begin
      corrected <= SAT_LOW;
    end else begin
      corrected <= SAT_HIGH;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      corrected_marker <= 1'b0;
      corrected_valid <= 1'b0;
    end else begin
      corrected_marker <= sample_marker;
      corrected_valid <= sample_valid;
    end
  end

endmodule
