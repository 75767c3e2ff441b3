// Scan shift through every chain of the stitched lane or top netlist.
`timescale 1ns/1ps

// Drives a random bit stream into every chain and finds, for each, the length at which its
// output repeats the input. Every flop drives the next one's scan input from QN, so a chain of
// odd length inverts.
module scan_chains #(
  parameter int CHAINS = 6,
  parameter string LEVEL = "tir_lane"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MIN_COMPARED = 64;

  int cycles;
  int flops;
  int cycle;
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 1500;
    if (!$value$plusargs("flops=%d", flops)) flops = -1;
    sent = new[cycles];
    seen = new[cycles];
    scan_in = '0;
    cycle = 0;
  end

  // SHIFT
  // Inputs change on the falling edge, and each output is read there, after the rising edge.
  always @(negedge clk) begin
    if (cycle > 0 && cycle <= cycles) seen[cycle-1] = scan_out;
    if (cycle < cycles) begin
      for (int c = 0; c < CHAINS; c++) scan_in[c] = $urandom_range(1);
      sent[cycle] = scan_in;
    end
    cycle++;
  end

  // LENGTHS
  function automatic bit shifts_through(int chain, int length);
    for (int t = length - 1; t < cycles; t++) begin
      if (seen[t][chain] !== (sent[t-length+1][chain] ^ length[0])) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int length;
    int broken;
    int chained;
    string list;
    wait (cycle == cycles + 1);
    broken = 0;
    chained = 0;
    list = "";
    for (int c = 0; c < CHAINS; c++) begin
      length = 0;
      for (int l = 1; l <= cycles - MIN_COMPARED; l++) begin
        if (shifts_through(c, l)) begin
          length = l;
          break;
        end
      end
      if (length) begin
        $display("chain %0d: %0d flops", c, length);
        chained += length;
      end else begin
        $display("chain %0d: the output never repeats the input", c);
        if (broken < 6) list = {list, $sformatf(" %0d", c)};
        broken++;
      end
    end
    $display("FIGURE\tscan_broken_chains\t%s, chains%s\t%0d\t0\tmax\tchains", LEVEL,
             broken ? list : " all shift", broken);
    $display("FIGURE\tscan_unchained_flops\t%s, %0d of %0d scan flops in working chains\t%0d\t0\tmax\tflops",
             LEVEL, chained, flops, flops < 0 ? flops : flops - chained);
    $finish;
  end

endmodule

module scan_lane_tb;

  localparam realtime PERIOD = 10.0;

  logic        clk = 1'b0;
  logic [5:0]  scan_in;
  logic [5:0]  scan_out;
  logic [159:0] ps_data;
  logic [11:0] est_sample;
  logic [47:0] ring_out_data;
  logic        ps_valid, ps_marker, lane_ready, dsk_seen, ring_out_valid;

  always #(PERIOD / 2) clk = ~clk;

  // Every clock runs from the tester in shift mode. Resets and functional inputs rest.
  tir_lane dut (
    .lane_rclk      (clk),
    .rst_lane_n     (1'b1),
    .rx_data        (24'd0),
    .rx_valid       (1'b0),
    .rx_marker      (1'b0),
    .core_clk       (clk),
    .core_rst       (1'b0),
    .ps_data        (ps_data),
    .ps_valid       (ps_valid),
    .ps_marker      (ps_marker),
    .est_sample     (est_sample),
    .lane_ready     (lane_ready),
    .dsk_arm        (1'b0),
    .dsk_seen       (dsk_seen),
    .dsk_release    (1'b0),
    .coef_wr_en     (1'b0),
    .coef_wr_index  (3'd0),
    .coef_wr_data   (64'd0),
    .coef_swap_arm  (1'b0),
    .ring_clk       (clk),
    .ring_rst       (1'b0),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_chains #(.CHAINS(6), .LEVEL("tir_lane")) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule

module scan_top_tb;

  localparam realtime PERIOD = 10.0;

  logic         clk = 1'b0;
  logic [55:0]  scan_in;
  logic [55:0]  scan_out;
  logic [127:0] acq_data;
  logic [47:0]  ring_out_data;
  logic         acq_first, acq_valid, ring_out_valid;

  always #(PERIOD / 2) clk = ~clk;

  tir_top dut (
    .lane_rclk_0 (clk), .rst_lane_n_0 (1'b1), .rx_data_0 (24'd0), .rx_valid_0 (1'b0), .rx_marker_0 (1'b0),
    .lane_rclk_1 (clk), .rst_lane_n_1 (1'b1), .rx_data_1 (24'd0), .rx_valid_1 (1'b0), .rx_marker_1 (1'b0),
    .lane_rclk_2 (clk), .rst_lane_n_2 (1'b1), .rx_data_2 (24'd0), .rx_valid_2 (1'b0), .rx_marker_2 (1'b0),
    .lane_rclk_3 (clk), .rst_lane_n_3 (1'b1), .rx_data_3 (24'd0), .rx_valid_3 (1'b0), .rx_marker_3 (1'b0),
    .lane_rclk_4 (clk), .rst_lane_n_4 (1'b1), .rx_data_4 (24'd0), .rx_valid_4 (1'b0), .rx_marker_4 (1'b0),
    .lane_rclk_5 (clk), .rst_lane_n_5 (1'b1), .rx_data_5 (24'd0), .rx_valid_5 (1'b0), .rx_marker_5 (1'b0),
    .lane_rclk_6 (clk), .rst_lane_n_6 (1'b1), .rx_data_6 (24'd0), .rx_valid_6 (1'b0), .rx_marker_6 (1'b0),
    .lane_rclk_7 (clk), .rst_lane_n_7 (1'b1), .rx_data_7 (24'd0), .rx_valid_7 (1'b0), .rx_marker_7 (1'b0),
    .acq_clk        (clk),
    .rst_acq_n      (1'b1),
    .acq_data       (acq_data),
    .acq_first      (acq_first),
    .acq_valid      (acq_valid),
    .acq_ready      (1'b0),
    .ring_clk       (clk),
    .rst_ring_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (clk),
    .rst_core_n     (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  scan_chains #(.CHAINS(56), .LEVEL("tir_top")) u_chains (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
