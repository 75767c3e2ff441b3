// Output FIFO store of 128 words of 128 bits on two register file macros.
module tir_fifo_ram (
  input  logic         wclk,
  input  logic         wen,
  input  logic [6:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         rclk,
  input  logic         ren,
  input  logic [6:0]   raddr,
  output logic [127:0] rdata            // valid the cycle after ren
);

  // LOW HALF
  fakeregfile_128x64 u_ram_lo (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[63:0])
  );

  // HIGH HALF
  fakeregfile_128x64 u_ram_hi (
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata[127:64])
  );

endmodule
