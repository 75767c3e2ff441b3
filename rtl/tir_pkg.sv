// Shared sizes, formats and ring codes of Caspian-TIR.
package tir_pkg;

  // DATAPATH SIZES
  localparam int LANES = 8;
  localparam int PHASES = 8;
  localparam int TAPS = 3;                      // taps per polyphase branch; 3 brings the lane nearest its planned size
  localparam int COEFS = PHASES * TAPS;         // coefficients per lane
  localparam int COEF_WORDS = COEFS / 4;        // 64-bit coefficient words per lane
  localparam int SAMPLE_W = 12;
  localparam int COEF_W = 16;
  localparam int PS_W = 20;                     // lane partial sum
  localparam int SUM_W = 23;                    // eight-lane sum
  localparam int PS_SHIFT = 9;                  // lane rounding, P / 2^9
  localparam int SUM_SHIFT = 6;                 // top rounding, S / 2^6

  // ALIGNMENT
  localparam int DESKEW_DEPTH = 32;             // delay-line samples
  localparam int ALIGN_WINDOW = 24;             // largest marker spread accepted, core cycles
  localparam int MF_LEN_DEFAULT = 256;          // multiframe length, samples

  // PACKING
  localparam int GROUP_CYCLES = 4;              // 32 samples
  localparam int GROUP_WORDS = 3;               // 128-bit words a group

  // RING WORD
  localparam int RING_W = 48;
  localparam logic [1:0] RING_OP_READ = 2'd0;
  localparam logic [1:0] RING_OP_WRITE = 2'd1;
  localparam logic [1:0] RING_OP_READ_RSP = 2'd2;
  localparam logic [1:0] RING_OP_WRITE_ACK = 2'd3;
  localparam logic [3:0] RING_ST_OK = 4'd0;
  localparam logic [3:0] RING_ST_BUSY = 4'd1;
  localparam logic [3:0] RING_ST_IN_RESET = 4'd2;
  localparam logic [3:0] RING_ST_NO_TARGET = 4'd3;

  // SCAN CHAINS
  localparam int LANE_CHAINS = 6;               // 0 to 3 core_clk, 4 lane_rclk, 5 ring_clk
  localparam int TOP_CHAINS = LANES * LANE_CHAINS + 8;   // lane chains, then 6 core_clk, 1 acq_clk, 1 ring_clk

endpackage
