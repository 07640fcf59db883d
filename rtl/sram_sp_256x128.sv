// Single-port 256x128 SRAM with one read or one write a cycle.
module sram_sp_256x128 (
  input  logic        clk,
  input  logic        scan_en,  // opens the clock gates in shift
  input  logic        ce,      // access this cycle
  input  logic        we,      // write, else read
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata    // the cycle after a read
);

  // CLOCK GATE
  // The macro charges its clock energy on every edge, so its clock runs only in access cycles.
  logic ram_clk;

  ICGx1_ASAP7_75t_R u_clock_gate (
    .CLK  (clk),
    .ENA  (ce),
    .SE   (scan_en),
    .GCLK (ram_clk)
  );

  fakeram_256x128 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (ce)
  );

endmodule
