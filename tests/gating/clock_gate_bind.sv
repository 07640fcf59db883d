// Binds a clock gate check to every clock pin of the SRAM macros.

// The reset is taken from the top by an upward reference, since the wrappers have none.
bind sram_sp_256x64 clock_gate_check #(.PIN("u_ram.clk")) u_clock_check (
  .clk         (clk),
  .rst_n       (wateree.rst_n),
  .enable      (ce),
  .gated_clock (u_ram.clk),
  .test_enable (u_clock_gate.SE)
);

bind sram_sp_256x128 clock_gate_check #(.PIN("u_ram.clk")) u_clock_check (
  .clk         (clk),
  .rst_n       (wateree.rst_n),
  .enable      (ce),
  .gated_clock (u_ram.clk),
  .test_enable (u_clock_gate.SE)
);

bind regfile_128x64 clock_gate_check #(.PIN("u_ram.rclk")) u_read_check (
  .clk         (clk),
  .rst_n       (wateree.rst_n),
  .enable      (ren),
  .gated_clock (u_ram.rclk),
  .test_enable (u_read_gate.SE)
);

bind regfile_128x64 clock_gate_check #(.PIN("u_ram.wclk")) u_write_check (
  .clk         (clk),
  .rst_n       (wateree.rst_n),
  .enable      (wen),
  .gated_clock (u_ram.wclk),
  .test_enable (u_write_gate.SE)
);

bind regfile_64x64 clock_gate_check #(.PIN("u_ram.rclk")) u_read_check (
  .clk         (clk),
  .rst_n       (wateree.rst_n),
  .enable      (ren),
  .gated_clock (u_ram.rclk),
  .test_enable (u_read_gate.SE)
);

bind regfile_64x64 clock_gate_check #(.PIN("u_ram.wclk")) u_write_check (
  .clk         (clk),
  .rst_n       (wateree.rst_n),
  .enable      (wen),
  .gated_clock (u_ram.wclk),
  .test_enable (u_write_gate.SE)
);
