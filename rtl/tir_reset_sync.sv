// Reset synchronizer: asserts at once, releases on the second edge of clk.
module tir_reset_sync
  import tir_pkg::*;
(
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic settle;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      settle <= 1'b0;
      rst_n_out <= 1'b0;
    end else begin
      settle <= 1'b1;
      rst_n_out <= settle;
    end
  end

endmodule
