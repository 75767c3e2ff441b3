// Lane partition: receive, elastic buffer, deskew, offset, polyphase filter and ring node.
module tir_lane
  import tir_pkg::*;
(
  // PHY, south, lane_rclk
  input  logic                  lane_rclk,
  input  logic                  rst_lane_n,
  input  logic [23:0]           rx_data,
  input  logic                  rx_valid,
  input  logic                  rx_marker,
  // core, north, core_clk
  input  logic                  core_clk,
  input  logic                  core_rst,
  output logic [PHASES*PS_W-1:0] ps_data,
  output logic                  ps_valid,
  output logic                  ps_marker,
  output logic [SAMPLE_W-1:0]   est_sample,
  output logic                  lane_ready,
  input  logic                  dsk_arm,
  output logic                  dsk_seen,
  input  logic                  dsk_release,
  input  logic                  coef_wr_en,
  input  logic [2:0]            coef_wr_index,
  input  logic [63:0]           coef_wr_data,
  input  logic                  coef_swap_arm,
  // ring, north
  input  logic                  ring_clk,
  input  logic                  ring_rst,
  input  logic                  ring_in_valid,
  input  logic [RING_W-1:0]     ring_in_data,
  output logic                  ring_out_valid,
  output logic [RING_W-1:0]     ring_out_data,
  // scan, north
  input  logic                  scan_en,
  input  logic [LANE_CHAINS-1:0] scan_in,
  output logic [LANE_CHAINS-1:0] scan_out
);

  // LANE RESET
  logic lane_rst_n;
  logic lane_rst;

  tir_reset_sync u_lane_reset (
    .clk       (lane_rclk),
    .rst_n_in  (rst_lane_n),
    .rst_n_out (lane_rst_n)
  );

  assign lane_rst = !lane_rst_n;

  // PIN REGISTERS
  logic        core_rst_pin;
  logic        ring_rst_pin;
  logic        dsk_arm_pin;
  logic        dsk_release_pin;
  logic        coef_wr_en_pin;
  logic [2:0]  coef_wr_index_pin;
  logic [63:0] coef_wr_data_pin;
  logic        coef_swap_arm_pin;

  always_ff @(posedge core_clk) begin
    core_rst_pin <= core_rst;
    dsk_arm_pin <= dsk_arm;
    dsk_release_pin <= dsk_release;
    coef_wr_en_pin <= coef_wr_en;
    coef_wr_index_pin <= coef_wr_index;
    coef_wr_data_pin <= coef_wr_data;
    coef_swap_arm_pin <= coef_swap_arm;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_pin <= ring_rst;
  end

  // RECEIVE
  logic [23:0] rx_word;
  logic        rx_word_valid;
  logic        rx_word_marker;

  lane_rx u_rx (
    .lane_rclk   (lane_rclk),
    .rx_data     (rx_data),
    .rx_valid    (rx_valid),
    .rx_marker   (rx_marker),
    .word        (rx_word),
    .word_valid  (rx_word_valid),
    .word_marker (rx_word_marker)
  );

  // ELASTIC BUFFER
  logic [24:0] entry;
  logic        entry_upper;
  logic        ebuf_running;
  logic        overflow;
  logic        underflow;
  logic [2:0]  status_clear;

  lane_ebuf u_ebuf (
    .lane_rclk       (lane_rclk),
    .lane_rst        (lane_rst),
    .wr_data         (rx_word),
    .wr_valid        (rx_word_valid),
    .wr_marker       (rx_word_marker),
    .core_clk        (core_clk),
    .core_rst        (core_rst_pin),
    .rd_entry        (entry),
    .rd_upper        (entry_upper),
    .running         (ebuf_running),
    .overflow        (overflow),
    .underflow       (underflow),
    .overflow_clear  (status_clear[0]),
    .underflow_clear (status_clear[1])
  );

  // DESKEW
  logic [12:0]         cfg_mf_len;
  logic                aligned;
  logic                miss;
  logic [4:0]          deskew_delay;
  logic [SAMPLE_W-1:0] sample;
  logic                sample_marker;
  logic                sample_valid;

  lane_deskew u_deskew (
    .core_clk      (core_clk),
    .core_rst      (core_rst_pin),
    .entry         (entry),
    .entry_upper   (entry_upper),
    .entry_valid   (ebuf_running),
    .dsk_arm       (dsk_arm_pin),
    .dsk_release   (dsk_release_pin),
    .dsk_seen      (dsk_seen),
    .mf_len        (cfg_mf_len),
    .miss_clear    (status_clear[2]),
    .aligned       (aligned),
    .miss          (miss),
    .delay         (deskew_delay),
    .sample        (sample),
    .sample_marker (sample_marker),
    .sample_valid  (sample_valid)
  );

  // OFFSET
  logic [SAMPLE_W-1:0] cfg_offset;
  logic [SAMPLE_W-1:0] corrected;
  logic                corrected_marker;
  logic                corrected_valid;

  lane_offset u_offset (
    .core_clk         (core_clk),
    .core_rst         (core_rst_pin),
    .offset           (cfg_offset),
    .sample           (sample),
    .sample_marker    (sample_marker),
    .sample_valid     (sample_valid),
    .corrected        (corrected),
    .corrected_marker (corrected_marker),
    .corrected_valid  (corrected_valid)
  );

  // FILTER
  logic [COEFS*COEF_W-1:0] coef_active;
  logic [COEFS*COEF_W-1:0] coef_shadow;

  lane_fir u_fir (
    .core_clk      (core_clk),
    .core_rst      (core_rst_pin),
    .scan_en       (scan_en),
    .coef_wr_en    (coef_wr_en_pin),
    .coef_wr_index (coef_wr_index_pin),
    .coef_wr_data  (coef_wr_data_pin),
    .coef_swap_arm (coef_swap_arm_pin),
    .swap_marker   (sample_marker),
    .swap_valid    (sample_valid),
    .u             (corrected),
    .u_marker      (corrected_marker),
    .u_valid       (corrected_valid),
    .ps_data       (ps_data),
    .ps_valid      (ps_valid),
    .ps_marker     (ps_marker),
    .est_sample    (est_sample),
    .coef_active   (coef_active),
    .coef_shadow   (coef_shadow)
  );

  // RING NODE
  logic cfg_ready;

  lane_ring u_ring (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst_pin),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst       (core_rst_pin),
    .cfg_offset     (cfg_offset),
    .cfg_mf_len     (cfg_mf_len),
    .cfg_ready      (cfg_ready),
    .status_clear   (status_clear),
    .status         ({miss, underflow, overflow, aligned, ebuf_running}),
    .deskew_delay   (deskew_delay),
    .coef_active    (coef_active),
    .coef_shadow    (coef_shadow)
  );

  // READY
  always_ff @(posedge core_clk) begin
    if (core_rst_pin) begin
      lane_ready <= 1'b0;
    end else begin
      lane_ready <= ebuf_running & cfg_ready;
    end
  end

  // SCAN
  // Chains are stitched after placement, so the outputs are tied low here.
  assign scan_out = '0;

endmodule
