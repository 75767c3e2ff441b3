// Coefficient bank of one lane on a 256 x 64 single-port RAM macro.
module tir_coef_bank (
  input  logic        clk,
  input  logic        en,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata             // valid the cycle after a read
);

  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (en),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
