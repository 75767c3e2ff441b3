// Lane alignment control: arms the lanes, releases them together and tracks the aligned state.
module top_align import tir_pkg::*; (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [LANES-1:0] lane_ready,     // raw lane outputs
  input  logic [LANES-1:0] dsk_seen,       // raw lane outputs
  input  logic [LANES-1:0] lane_valid,     // cycle 6 input registers
  input  logic             cfg_ready,
  input  logic             reload_pending,
  output logic [LANES-1:0] dsk_arm,        // one copy a lane
  output logic [LANES-1:0] dsk_release,    // one copy a lane
  output logic             aligned,
  output logic [15:0]      align_fails     // saturating
);

  // seen_in is ignored in the first ARM_GUARD cycles of an attempt (dsk_arm high in the first).
  // A pulse there comes from a lane that had not yet registered the new arm, so it belongs to
  // an earlier attempt. A lane can answer the new arm at the earliest in the fourth cycle.
  localparam int ARM_GUARD = 3;
  localparam int VALID_TIMEOUT = 63;       // release to all lanes valid, core cycles

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    WINDOW,
    RELEASED,
    LOCKED
  } state_t;

  // LANE INPUT REGISTERS
  logic [LANES-1:0] ready_in;
  logic [LANES-1:0] seen_in;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      ready_in <= '0;
      seen_in <= '0;
    end else begin
      ready_in <= lane_ready;
      seen_in <= dsk_seen;
    end
  end

  // ALIGNMENT STATE MACHINE
  state_t state;
  logic [5:0] count;                       // guard, window or valid wait
  logic [LANES-1:0] seen_mask;
  logic all_ready;
  logic can_arm;
  logic [LANES-1:0] seen_next;
  logic window_done;
  logic window_over;
  logic valid_done;
  logic valid_over;
  logic fail;

  assign all_ready = &ready_in;
  assign can_arm = all_ready & cfg_ready & ~reload_pending;
  assign seen_next = seen_mask | seen_in;
  assign window_done = &seen_next;
  assign window_over = (count == 6'(ALIGN_WINDOW));
  assign valid_done = &lane_valid;
  assign valid_over = (count == 6'(VALID_TIMEOUT));
  assign fail = ((state == WINDOW) & ~window_done & window_over) | ((state == RELEASED) & ~valid_done & valid_over);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state <= IDLE;
      count <= '0;
      seen_mask <= '0;
    end else if ((state != IDLE) && (!all_ready || !cfg_ready)) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (can_arm) begin
            state <= ARMED;
            count <= '0;
            seen_mask <= '0;
          end
        end
        ARMED: begin
          if (count < 6'(ARM_GUARD)) begin
            count <= count + 6'd1;
          end else if (window_done) begin
            state <= RELEASED;
            count <= '0;
          end else if (|seen_in) begin
            state <= WINDOW;
            count <= 6'd1;
            seen_mask <= seen_in;
          end
        end
        WINDOW: begin
          seen_mask <= seen_next;
          count <= count + 6'd1;
          if (window_done) begin
            state <= RELEASED;
            count <= '0;
          end else if (window_over) begin
            state <= IDLE;
          end
        end
        RELEASED: begin
          count <= count + 6'd1;
          if (valid_done) begin
            state <= LOCKED;
          end else if (valid_over) begin
            state <= IDLE;
          end
        end
        LOCKED: begin
          if (!valid_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LANE PULSES
  // Every lane gets its own register so that the copies can be placed near their lanes.
  logic arm_pulse;
  logic release_pulse;

  assign arm_pulse = (state == IDLE) & can_arm;
  assign release_pulse = (((state == ARMED) & (count >= 6'(ARM_GUARD))) | (state == WINDOW)) & window_done & all_ready & cfg_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      dsk_arm <= '0;
      dsk_release <= '0;
    end else begin
      dsk_arm <= {LANES{arm_pulse}};
      dsk_release <= {LANES{release_pulse}};
    end
  end

  // ALIGNED STATE AND FAILURES
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      aligned <= 1'b0;
    end else begin
      aligned <= (state == LOCKED) & valid_done & all_ready & cfg_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      align_fails <= '0;
    end else if (fail && all_ready && cfg_ready && (align_fails != '1)) begin
      align_fails <= align_fails + 16'd1;
    end
  end

endmodule
