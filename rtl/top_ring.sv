// Ring entry node of the top with its settings, bank window, status and counters.
module top_ring
  import tir_pkg::*;
(
  // ring, ring_clk
  input  logic          ring_clk,
  input  logic          ring_rst,
  input  logic          ring_in_valid,
  input  logic [47:0]   ring_in_data,
  output logic          ring_out_valid,   // to lane 0
  output logic [47:0]   ring_out_data,
  // core, core_clk
  input  logic          core_clk,
  input  logic          core_rst,
  output logic          cfg_ready,
  output logic          cfg_run,
  output logic          cfg_track,
  output logic [4:0]    cfg_est_window,
  output logic [4:0]    cfg_track_shift,
  output logic [31:0]   cfg_lane_sets,
  output logic [127:0]  cfg_phi,          // lane k at 16k+15:16k
  output logic [255:0]  cfg_ref_phase,    // lane k at 32k+31:32k
  output logic          upd_go,
  output logic [7:0]    upd_mask,
  output logic          bank_go,
  output logic          bank_write,
  output logic [2:0]    bank_sel,
  output logic [7:0]    bank_word,
  output logic [63:0]   bank_wdata,       // BANK_DATA_HI, BANK_DATA_LO
  output logic [1:0]    status_clear,     // 0 update rejected, 1 bank rejected
  input  logic          upd_busy,
  input  logic          bank_busy,
  input  logic          reload_pending,
  input  logic          upd_rejected,
  input  logic          bank_rejected,
  input  logic          aligned,
  input  logic          bank_rdata_valid,
  input  logic [63:0]   bank_rdata,
  input  logic [15:0]   align_fails,
  input  logic [31:0]   group_drops,
  input  logic [31:0]   est_count,
  input  logic [319:0]  est_gain,         // lane k at 40k+39:40k
  input  logic [319:0]  est_phase,
  input  logic [127:0]  phi_track
);

  // REGISTER MAP
  localparam int UPDATE_ADDR = 'h020;
  localparam int BANK_ADDR_ADDR = 'h021;
  localparam int BANK_DATA_LO_ADDR = 'h022;
  localparam int BANK_DATA_HI_ADDR = 'h023;
  localparam int BANK_CMD_ADDR = 'h024;
  localparam int STATUS_ADDR = 'h030;
  localparam int EST_COUNT_ADDR = 'h033;
  localparam int EST_GAIN_ADDR = 'h040;
  localparam int EST_PHASE_ADDR = 'h050;
  localparam int PHI_TRACK_ADDR = 'h060;

  // SETTINGS
  localparam int SETTINGS = 17;
  localparam int CONTROL = 1;               // rows of SETTING_TABLE
  localparam int EST_WINDOW = 2;
  localparam int TRACK_SHIFT = 3;
  localparam int LANE_SETS = 4;
  localparam int PHI = 5;                   // PHI_0 to PHI_3
  localparam int REF_PHASE = 9;             // REF_PHASE_0 to REF_PHASE_7
  localparam logic [0:SETTINGS-1][0:3][31:0] SETTING_TABLE = '{
    //  address  width  default      writable
    '{  'h000,   32,    'h54495231,  0        },   // ID
    '{  'h001,   2,     0,           1        },   // CONTROL
    '{  'h002,   5,     10,          1        },   // EST_WINDOW
    '{  'h003,   5,     8,           1        },   // TRACK_SHIFT
    '{  'h004,   32,    0,           1        },   // LANE_SETS
    '{  'h008,   32,    0,           1        },   // PHI_0
    '{  'h009,   32,    0,           1        },   // PHI_1
    '{  'h00a,   32,    0,           1        },   // PHI_2
    '{  'h00b,   32,    0,           1        },   // PHI_3
    '{  'h010,   32,    0,           1        },   // REF_PHASE_0
    '{  'h011,   32,    0,           1        },   // REF_PHASE_1
    '{  'h012,   32,    0,           1        },   // REF_PHASE_2
    '{  'h013,   32,    0,           1        },   // REF_PHASE_3
    '{  'h014,   32,    0,           1        },   // REF_PHASE_4
    '{  'h015,   32,    0,           1        },   // REF_PHASE_5
    '{  'h016,   32,    0,           1        },   // REF_PHASE_6
    '{  'h017,   32,    0,           1        }    // REF_PHASE_7
  };

  localparam int CORE_RANGES = 4;
  localparam logic [0:CORE_RANGES-1][0:1][31:0] CORE_TABLE = '{
    //  first            last
    '{  UPDATE_ADDR,     BANK_CMD_ADDR        },
    '{  STATUS_ADDR,     EST_COUNT_ADDR       },
    '{  EST_GAIN_ADDR,   EST_PHASE_ADDR + 15  },
    '{  PHI_TRACK_ADDR,  PHI_TRACK_ADDR + 3   }
  };

  // NODE
  logic                       reg_wr;
  logic [9:0]                 reg_wr_addr;
  logic [31:0]                reg_wr_data;
  logic [9:0]                 reg_rd_addr;
  logic [31:0]                reg_rd_data;
  logic [SETTINGS-1:0][31:0]  working;

  tir_ring_node #(
    .SETTINGS      (SETTINGS),
    .SETTING_TABLE (SETTING_TABLE),
    .CORE_RANGES   (CORE_RANGES),
    .CORE_TABLE    (CORE_TABLE)
  ) u_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_clk       (core_clk),
    .core_rst       (core_rst),
    .reg_wr         (reg_wr),
    .reg_wr_addr    (reg_wr_addr),
    .reg_wr_data    (reg_wr_data),
    .reg_rd_addr    (reg_rd_addr),
    .reg_rd_data    (reg_rd_data),
    .cfg_ready      (cfg_ready),
    .working        (working)
  );

  // WORKING COPIES
  assign cfg_run = working[CONTROL][0];
  assign cfg_track = working[CONTROL][1];
  assign cfg_est_window = working[EST_WINDOW][4:0];
  assign cfg_track_shift = working[TRACK_SHIFT][4:0];
  assign cfg_lane_sets = working[LANE_SETS];

  for (genvar j = 0; j < 4; j++) begin : g_phi
    assign cfg_phi[32*j +: 32] = working[PHI + j];
  end

  for (genvar k = 0; k < LANES; k++) begin : g_ref_phase
    assign cfg_ref_phase[32*k +: 32] = working[REF_PHASE + k];
  end

  // COMMANDS
  logic write_update;
  logic write_bank_cmd;
  logic write_status;

  assign write_update = reg_wr & (reg_wr_addr == 10'(UPDATE_ADDR));
  assign write_bank_cmd = reg_wr & (reg_wr_addr == 10'(BANK_CMD_ADDR));
  assign write_status = reg_wr & (reg_wr_addr == 10'(STATUS_ADDR));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      upd_go <= 1'b0;
      bank_go <= 1'b0;
      status_clear <= 2'b00;
    end else begin
      upd_go <= write_update;
      bank_go <= write_bank_cmd & reg_wr_data[0];
      status_clear <= write_status ? reg_wr_data[5:4] : 2'b00;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      upd_mask <= '0;
    end else if (write_update) begin
      upd_mask <= reg_wr_data[7:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_write <= 1'b0;
    end else if (write_bank_cmd) begin
      bank_write <= reg_wr_data[1];
    end
  end

  // BANK WINDOW
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_sel <= '0;
      bank_word <= '0;
    end else if (reg_wr & (reg_wr_addr == 10'(BANK_ADDR_ADDR))) begin
      bank_sel <= reg_wr_data[10:8];
      bank_word <= reg_wr_data[7:0];
    end
  end

  // A bank read result takes the data registers even if a ring write arrives in the same cycle.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      bank_wdata <= '0;
    end else if (bank_rdata_valid) begin
      bank_wdata <= bank_rdata;
    end else if (reg_wr & (reg_wr_addr == 10'(BANK_DATA_LO_ADDR))) begin
      bank_wdata[31:0] <= reg_wr_data;
    end else if (reg_wr & (reg_wr_addr == 10'(BANK_DATA_HI_ADDR))) begin
      bank_wdata[63:32] <= reg_wr_data;
    end
  end

  // READ-BACK
  logic [39:0] gain_word;
  logic [39:0] phase_word;
  logic [39:0] estimate;
  logic [31:0] phi_word;

  always_comb begin
    gain_word = '0;
    phase_word = '0;
    for (int k = 0; k < LANES; k++) begin
      if (reg_rd_addr[3:1] == 3'(k)) begin
        gain_word = est_gain[40*k +: 40];
        phase_word = est_phase[40*k +: 40];
      end
    end
  end

  always_comb begin
    phi_word = '0;
    for (int j = 0; j < 4; j++) begin
      if (reg_rd_addr[1:0] == 2'(j)) begin
        phi_word = phi_track[32*j +: 32];
      end
    end
  end

  assign estimate = reg_rd_addr[4] ? phase_word : gain_word;

  // Only mapped addresses reach the core side, so bits 6:4 pick the block.
  always_comb begin
    reg_rd_data = '0;
    case (reg_rd_addr[6:4])
      3'd2: begin
        case (reg_rd_addr[2:0])
          3'd0: reg_rd_data = {31'b0, upd_busy};
          3'd1: reg_rd_data = {21'b0, bank_sel, bank_word};
          3'd2: reg_rd_data = bank_wdata[31:0];
          3'd3: reg_rd_data = bank_wdata[63:32];
          default: reg_rd_data = {31'b0, bank_busy};
        endcase
      end
      3'd3: begin
        case (reg_rd_addr[1:0])
          2'd0: reg_rd_data = {25'b0, cfg_ready, bank_rejected, upd_rejected, reload_pending, bank_busy, upd_busy, aligned};
          2'd1: reg_rd_data = {16'b0, align_fails};
          2'd2: reg_rd_data = group_drops;
          default: reg_rd_data = est_count;
        endcase
      end
      3'd4, 3'd5: begin
        reg_rd_data = reg_rd_addr[0] ? {{24{estimate[39]}}, estimate[39:32]} : estimate[31:0];
      end
      default: reg_rd_data = phi_word;
    endcase
  end

endmodule
