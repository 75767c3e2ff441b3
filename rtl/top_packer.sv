// Packs the summed output into 128-bit words, three words for each group of 32 samples.
module top_packer import tir_pkg::*; (
  input  logic                       core_clk,
  input  logic                       core_rst,
  input  logic [PHASES*SAMPLE_W-1:0] y,
  input  logic                       y_valid,
  input  logic                       y_marker,
  input  logic                       cfg_run,
  input  logic                       acq_in_reset,   // FIFO write side held
  input  logic [7:0]                 fifo_free,
  output logic                       fifo_wr,
  output logic [127:0]               fifo_wdata,
  output logic [31:0]                group_drops     // saturating
);

  localparam int CYCLE_W = PHASES * SAMPLE_W;     // 96 bits a cycle

  // GROUP PHASE
  // A marker starts a group, so a group cut short by an early marker never reaches its last
  // cycle and is skipped without being counted.
  logic [1:0] phase_last;
  logic [1:0] phase;

  assign phase = y_marker ? 2'd0 : phase_last + 2'd1;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      phase_last <= 2'd3;
    end else begin
      phase_last <= phase;
    end
  end

  // THREE-CYCLE DELAY
  // At the last cycle of a group the first three cycles sit in the delay, so the whole group
  // is known to be valid before its first word is written.
  logic [CYCLE_W-1:0] y_delay [3];
  logic [2:0]         valid_delay;

  always_ff @(posedge core_clk) begin
    y_delay[0] <= y;
    y_delay[1] <= y_delay[0];
    y_delay[2] <= y_delay[1];
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[1:0], y_valid};
    end
  end

  // GROUP DECISION
  logic group_end;
  logic group_ready;
  logic group_write;
  logic group_drop;

  assign group_end = (phase == 2'(GROUP_CYCLES - 1));
  assign group_ready = group_end & y_valid & (&valid_delay) & cfg_run;
  assign group_write = group_ready & ~acq_in_reset & (fifo_free >= 8'(GROUP_WORDS));
  assign group_drop = group_ready & ~group_write;

  // WORD SEQUENCE
  // A hold of the FIFO cancels the rest of a group, so no tail of a group is written after
  // a flush.
  logic second_due;
  logic third_due;
  logic second_select;
  logic third_select;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      second_due <= 1'b0;
      third_due <= 1'b0;
      fifo_wr <= 1'b0;
    end else begin
      second_due <= group_write;
      third_due <= second_due & ~acq_in_reset;
      fifo_wr <= group_write | (second_due & ~acq_in_reset) | (third_due & ~acq_in_reset);
    end
  end

  always_ff @(posedge core_clk) begin
    second_select <= group_end;
    third_select <= second_select;
  end

  // WORD DATA
  // Sample j of a group sits at bits 12j+11:12j of the group, and word w takes bits
  // 128w+127:128w. Each word spans two neighbouring cycles of the delay.
  always_ff @(posedge core_clk) begin
    if (second_select) begin
      fifo_wdata <= {y_delay[1][63:0], y_delay[2][95:32]};
    end else if (third_select) begin
      fifo_wdata <= {y_delay[1], y_delay[2][95:64]};
    end else begin
      fifo_wdata <= {y_delay[1][31:0], y_delay[2]};
    end
  end

  // DROPPED GROUPS
  logic drop_seen;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      drop_seen <= 1'b0;
    end else begin
      drop_seen <= group_drop;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      group_drops <= '0;
    end else if (drop_seen && (group_drops != '1)) begin
      group_drops <= group_drops + 32'd1;
    end
  end

endmodule
