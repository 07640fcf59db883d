// 1R1W 64x64 register file with a bit write mask, both ports on one clock.
module regfile_64x64 (
  input  logic        clk,
  input  logic        scan_en,  // opens the clock gates in shift
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,   // the cycle after a read
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask    // 1 = write this bit
);

  // CLOCK GATES
  // The macro charges its clock energy on every edge, so each port's clock runs only in its access cycles.
  logic read_clk;
  logic write_clk;

  ICGx1_ASAP7_75t_R u_read_gate (
    .CLK  (clk),
    .ENA  (ren),
    .SE   (scan_en),
    .GCLK (read_clk)
  );

  ICGx1_ASAP7_75t_R u_write_gate (
    .CLK  (clk),
    .ENA  (wen),
    .SE   (scan_en),
    .GCLK (write_clk)
  );

  fakeregfile_64x64 u_ram (
    .rdata_out (rdata),
    .rclk      (read_clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .wclk      (write_clk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  (wmask)
  );

endmodule
