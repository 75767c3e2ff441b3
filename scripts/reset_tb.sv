// Four-state reset check of tir_top: no control output of the top or of a lane is unknown.
`timescale 1ns/1ps

module reset_tb;

  localparam realtime CORE_PERIOD = 0.941176;
  localparam realtime LANE_PERIOD = 1.882353;
  localparam realtime ACQ_PERIOD = 1.176471;
  localparam realtime RING_PERIOD = 10.0;
  localparam realtime RESET_END = 400.0;
  localparam realtime IN_RESET_FROM = 300.0;   // the ring reset has crossed into every lane by then
  localparam realtime RUN_END = 3000.0;
  localparam int MARKER_WORDS = 128;           // a multiframe of 256 samples

  // PORTS
  logic         lane_rclk_0, lane_rclk_1, lane_rclk_2, lane_rclk_3;
  logic         lane_rclk_4, lane_rclk_5, lane_rclk_6, lane_rclk_7;
  logic         rst_lane_n_0, rst_lane_n_1, rst_lane_n_2, rst_lane_n_3;
  logic         rst_lane_n_4, rst_lane_n_5, rst_lane_n_6, rst_lane_n_7;
  logic [23:0]  rx_data_0, rx_data_1, rx_data_2, rx_data_3;
  logic [23:0]  rx_data_4, rx_data_5, rx_data_6, rx_data_7;
  logic         rx_valid_0, rx_valid_1, rx_valid_2, rx_valid_3;
  logic         rx_valid_4, rx_valid_5, rx_valid_6, rx_valid_7;
  logic         rx_marker_0, rx_marker_1, rx_marker_2, rx_marker_3;
  logic         rx_marker_4, rx_marker_5, rx_marker_6, rx_marker_7;
  logic         acq_clk = 1'b0;
  logic         rst_acq_n = 1'b0;
  logic [127:0] acq_data;
  logic         acq_first;
  logic         acq_valid;
  logic         acq_ready = 1'b1;
  logic         ring_clk = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic         core_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [55:0]  scan_in = '0;
  logic [55:0]  scan_out;

  tir_top dut (.*);

  // CLOCKS AND RESETS
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(ACQ_PERIOD / 2) acq_clk = ~acq_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  initial begin
    #RESET_END;
    rst_core_n = 1'b1;
    rst_ring_n = 1'b1;
    rst_acq_n = 1'b1;
  end

  // LANES
  // Each lane has its own recovered-clock phase and sends a word on every cycle, with a marker
  // at every multiframe start. Inputs change on the falling edge, away from the sampling edge.
  `define LANE(k) \
    initial begin \
      lane_rclk_``k = 1'b0; \
      rst_lane_n_``k = 1'b0; \
      rx_valid_``k = 1'b0; \
      rx_marker_``k = 1'b0; \
      rx_data_``k = '0; \
      #(0.17 * k); \
      forever #(LANE_PERIOD / 2) lane_rclk_``k = ~lane_rclk_``k; \
    end \
    initial begin \
      #RESET_END; \
      rst_lane_n_``k = 1'b1; \
    end \
    initial begin : feed_``k \
      int word; \
      word = 0; \
      forever begin \
        @(negedge lane_rclk_``k); \
        rx_valid_``k = 1'b1; \
        rx_data_``k = $urandom; \
        rx_marker_``k = (word % MARKER_WORDS) == 0; \
        word++; \
      end \
    end

  `LANE(0)
  `LANE(1)
  `LANE(2)
  `LANE(3)
  `LANE(4)
  `LANE(5)
  `LANE(6)
  `LANE(7)

  // CONTROL OUTPUTS
  `define LANE_CONTROLS(k) \
    dut.u_lane_``k.lane_ready, dut.u_lane_``k.ps_valid, dut.u_lane_``k.ps_marker, \
    dut.u_lane_``k.dsk_seen, dut.u_lane_``k.ring_out_valid

  localparam int LANE_CONTROLS = 5;
  localparam int CONTROLS = 3 + 8 * LANE_CONTROLS;

  wire [CONTROLS-1:0] controls = {
    acq_valid, acq_first, ring_out_valid,
    `LANE_CONTROLS(0), `LANE_CONTROLS(1), `LANE_CONTROLS(2), `LANE_CONTROLS(3),
    `LANE_CONTROLS(4), `LANE_CONTROLS(5), `LANE_CONTROLS(6), `LANE_CONTROLS(7)
  };

  string names [CONTROLS];

  initial begin
    string lane_names [LANE_CONTROLS] = '{"lane_ready", "ps_valid", "ps_marker", "dsk_seen", "ring_out_valid"};
    names[CONTROLS-1] = "acq_valid";
    names[CONTROLS-2] = "acq_first";
    names[CONTROLS-3] = "ring_out_valid";
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < LANE_CONTROLS; i++) begin
        names[CONTROLS - 4 - k * LANE_CONTROLS - i] = $sformatf("u_lane_%0d.%s", k, lane_names[i]);
      end
    end
  end

  // MONITOR
  // Outputs are sampled in the middle of every core cycle, in the last part of the reset and
  // after it.
  bit  unknown_in_reset [CONTROLS];
  bit  unknown_after [CONTROLS];
  bit  toggled [CONTROLS];
  logic [CONTROLS-1:0] first_value;
  bit  first_seen;

  always @(negedge core_clk) begin
    if ($realtime >= IN_RESET_FROM) begin
      for (int i = 0; i < CONTROLS; i++) begin
        if ($isunknown(controls[i])) begin
          if ($realtime < RESET_END) begin
            unknown_in_reset[i] = 1'b1;
          end else begin
            unknown_after[i] = 1'b1;
          end
        end
      end
      if ($realtime >= RESET_END) begin
        if (!first_seen) begin
          first_value = controls;
          first_seen = 1'b1;
        end
        for (int i = 0; i < CONTROLS; i++) begin
          if (controls[i] !== first_value[i]) toggled[i] = 1'b1;
        end
      end
    end
  end

  // FIGURES
  function automatic string listed(bit flags [CONTROLS]);
    string text;
    int count;
    text = "";
    count = 0;
    for (int i = CONTROLS - 1; i >= 0; i--) begin
      if (flags[i]) begin
        if (count < 4) text = {text, (count ? ", " : ": "), names[i]};
        count++;
      end
    end
    return count > 4 ? {text, " and more"} : text;
  endfunction

  function automatic int counted(bit flags [CONTROLS]);
    int count;
    count = 0;
    foreach (flags[i]) count += flags[i];
    return count;
  endfunction

  initial begin
    #RUN_END;
    $display("FIGURE\treset_unknown_outputs\tin reset%s\t%0d\t0\tmax\toutputs", listed(unknown_in_reset),
             counted(unknown_in_reset));
    $display("FIGURE\treset_unknown_outputs\tafter reset%s\t%0d\t0\tmax\toutputs", listed(unknown_after),
             counted(unknown_after));
    $display("%0d of %0d control outputs changed after reset%s", counted(toggled), CONTROLS, listed(toggled));
    $finish;
  end

endmodule
