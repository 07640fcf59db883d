// Single-port 256x64 SRAM with one read or one write a cycle.
module sram_sp_256x64 (
  input  logic        clk,
  input  logic        ce,      // access this cycle
  input  logic        we,      // write, else read
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata    // the cycle after a read
);

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
