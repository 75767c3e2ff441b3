// Ring return register that answers requests no node has taken.
module top_ring_return
  import tir_pkg::*;
(
  input  logic               ring_clk,
  input  logic               ring_rst,
  input  logic               in_valid,
  input  logic [RING_W-1:0]  in_data,
  output logic               out_valid,
  output logic [RING_W-1:0]  out_data
);

  logic [1:0] op;
  logic       request;

  assign op = in_data[47:46];
  assign request = (op == RING_OP_READ) | (op == RING_OP_WRITE);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request) begin
      out_data <= {op | 2'b10, RING_ST_NO_TARGET, in_data[41:0]};
    end else begin
      out_data <= in_data;
    end
  end

endmodule
