// Receive registers at the PHY pins of a lane.
module lane_rx
  import tir_pkg::*;
(
  input  logic        lane_rclk,
  input  logic [23:0] rx_data,
  input  logic        rx_valid,
  input  logic        rx_marker,
  output logic [23:0] word,
  output logic        word_valid,
  output logic        word_marker
);

  always_ff @(posedge lane_rclk) begin
    word <= rx_data;
    word_valid <= rx_valid;
    word_marker <= rx_marker;
  end

endmodule
