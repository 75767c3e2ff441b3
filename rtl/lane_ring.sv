// Ring node of a lane with its settings and read-back registers.
module lane_ring
  import tir_pkg::*;
(
  // ring, ring_clk
  input  logic                 ring_clk,
  input  logic                 ring_rst,
  input  logic                 ring_in_valid,
  input  logic [47:0]          ring_in_data,
  output logic                 ring_out_valid,
  output logic [47:0]          ring_out_data,
  // core, core_clk
  input  logic                 core_clk,
  input  logic                 core_rst,
  output logic [11:0]          cfg_offset,
  output logic [12:0]          cfg_mf_len,
  output logic                 cfg_ready,
  output logic [2:0]           status_clear,   // 0 overflow, 1 underflow, 2 marker miss
  input  logic [4:0]           status,         // 0 ebuf running, 1 aligned, 2 overflow, 3 underflow, 4 miss
  input  logic [4:0]           deskew_delay,
  input  logic [COEFS*16-1:0]  coef_active,
  input  logic [COEFS*16-1:0]  coef_shadow
);

  // REGISTER MAP
  localparam int COEF_REGISTERS = COEFS / 2;   // two coefficients a register
  localparam int STATUS_ADDR = 'h002;
  localparam int DESKEW_ADDR = 'h003;
  localparam int COEF_ACTIVE_ADDR = 'h010;
  localparam int COEF_SHADOW_ADDR = 'h020;

  // SETTINGS
  localparam int SETTINGS = 2;
  localparam int OFFSET = 0;                   // rows of SETTING_TABLE
  localparam int MF_LEN = 1;
  localparam logic [0:SETTINGS-1][0:3][31:0] SETTING_TABLE = '{
    //  address  width  default          writable
    '{  'h000,   12,    0,               1        },   // OFFSET
    '{  'h001,   13,    MF_LEN_DEFAULT,  1        }    // MF_LEN
  };

  localparam int CORE_RANGES = 3;
  localparam logic [0:CORE_RANGES-1][0:1][31:0] CORE_TABLE = '{
    //  first               last
    '{  STATUS_ADDR,        DESKEW_ADDR                      },
    '{  COEF_ACTIVE_ADDR,   COEF_ACTIVE_ADDR + COEF_REGISTERS - 1 },
    '{  COEF_SHADOW_ADDR,   COEF_SHADOW_ADDR + COEF_REGISTERS - 1 }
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

  assign cfg_offset = working[OFFSET][11:0];
  assign cfg_mf_len = working[MF_LEN][12:0];

  // STATUS CLEAR
  assign status_clear = (reg_wr & (reg_wr_addr == 10'(STATUS_ADDR))) ? reg_wr_data[4:2] : 3'b000;

  // READ-BACK
  logic [31:0] active_word;
  logic [31:0] shadow_word;

  always_comb begin
    active_word = '0;
    shadow_word = '0;
    for (int r = 0; r < COEF_REGISTERS; r++) begin
      if (reg_rd_addr[3:0] == 4'(r)) begin
        active_word = coef_active[32*r +: 32];
        shadow_word = coef_shadow[32*r +: 32];
      end
    end
  end

  // Only mapped addresses reach the core side, so bits 5:4 pick the block.
  always_comb begin
    case (reg_rd_addr[5:4])
      2'd0: reg_rd_data = reg_rd_addr[0] ? {27'b0, deskew_delay} : {27'b0, status[4:1], status[0] & cfg_ready};
      2'd1: reg_rd_data = active_word;
      default: reg_rd_data = shadow_word;
    endcase
  end

endmodule
