// 1R1W 64x64 register file with a bit write mask, both ports on one clock.
module regfile_64x64 (
  input  logic        clk,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,   // the cycle after a read
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask    // 1 = write this bit
);

  fakeregfile_64x64 u_ram (
    .rdata_out (rdata),
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .wclk      (clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
