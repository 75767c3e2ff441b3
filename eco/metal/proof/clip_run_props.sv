// Properties of the top node's clip count and STATUS.7 under the run gate, bound into top_ring.
module clip_run_props (
  input logic        core_clk,
  input logic        core_rst,
  input logic        y_clip,
  input logic        cfg_run,
  input logic        write_status,
  input logic [31:0] reg_wr_data,
  input logic [9:0]  reg_rd_addr,
  input logic [31:0] reg_rd_data,
  input logic [31:0] clip_count,
  input logic        output_clipped
);

  // A word leaves the final add with y_clip in cycle k and counts if cfg_run is set in that same
  // cycle. A write of 1 to STATUS.7 reaches the register block in cycle k with write_status.
  // Both act at the edge that ends cycle k + 1, so the count and the bit show them from k + 2.
  logic [1:0]  history = 2'd0;                // cycles seen, up to 2
  logic [1:0]  flag_past;                     // [0] the cycle before the present one, [1] the one before that
  logic [1:0]  run_past;
  logic [1:0]  clear_past;
  logic [1:0]  reset_past;
  logic [31:0] count_past;
  logic        clipped_past;
  logic        counted;                       // flagged word of two cycles ago, run set
  logic        uncounted;                     // flagged word of two cycles ago, run clear

  always @(posedge core_clk) begin
    history <= history == 2'd2 ? 2'd2 : history + 2'd1;
    flag_past <= {flag_past[0], y_clip};
    run_past <= {run_past[0], cfg_run};
    clear_past <= {clear_past[0], write_status & reg_wr_data[7]};
    reset_past <= {reset_past[0], core_rst};
    count_past <= clip_count;
    clipped_past <= output_clipped;
  end

  assign counted = !reset_past[1] & flag_past[1] & run_past[1];
  assign uncounted = !reset_past[1] & flag_past[1] & !run_past[1];

  // COUNT
  always @(posedge core_clk) begin
    if (history == 2'd2) begin
      if (reset_past[0]) begin
        count_reset: assert (clip_count == '0);
      end else if (counted && count_past != '1) begin
        count_step: assert (clip_count == count_past + 32'd1);
      end else if (counted) begin
        count_saturated: assert (clip_count == '1);
      end else if (uncounted) begin
        count_gated: assert (clip_count == count_past);
      end else begin
        count_held: assert (clip_count == count_past);
      end
    end
  end

  // STATUS.7
  // A counted word wins over a clear that acts in the same cycle. An uncounted word leaves the
  // bit to the clear.
  always @(posedge core_clk) begin
    if (history == 2'd2) begin
      if (reset_past[0]) begin
        sticky_reset: assert (!output_clipped);
      end else if (counted) begin
        sticky_set: assert (output_clipped);
      end else if (uncounted) begin
        sticky_gated: assert (output_clipped == (clipped_past & !clear_past[1]));
      end else if (!reset_past[1] && clear_past[1]) begin
        sticky_cleared: assert (!output_clipped);
      end else begin
        sticky_held: assert (output_clipped == clipped_past);
      end
    end
  end

  // READ
  // Both registers reach the node's read data in the cycle of the read, whole.
  always @(posedge core_clk) begin
    if (reg_rd_addr == 10'h034) begin
      count_read: assert (reg_rd_data == clip_count);
    end
    if (reg_rd_addr == 10'h030) begin
      sticky_read: assert (reg_rd_data[7] == output_clipped);
    end
  end

endmodule

bind top_ring clip_run_props u_clip_run_props (
  .core_clk       (core_clk),
  .core_rst       (core_rst),
  .y_clip         (y_clip),
  .cfg_run        (cfg_run),
  .write_status   (write_status),
  .reg_wr_data    (reg_wr_data),
  .reg_rd_addr    (reg_rd_addr),
  .reg_rd_data    (reg_rd_data),
  .clip_count     (clip_count),
  .output_clipped (output_clipped)
);
