// Reset synchronizers of both domains and the registered core reset tree.
module top_reset (
  input  logic clk,
  input  logic apb_pclk,
  input  logic rst_n,
  input  logic apb_presetn,
  output logic core_rst_sync_n,   // asserts with the pin, gates the core port handshakes
  output logic apb_rst_sync_n,    // asserts with the pin, resets the APB slave
  output logic rst_top_n,         // one stage, the top's own flops
  output logic rst_west_n,        // two stages, u_le0, u_le1 and u_va
  output logic rst_east_n         // three stages, u_le2 and u_le3
);

  logic rst_east_mid_n;

  // SYNCHRONIZERS
  reset_sync u_core_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .rst_sync_n (core_rst_sync_n)
  );

  reset_sync u_apb_sync (
    .clk        (apb_pclk),
    .rst_pin_n  (apb_presetn),
    .rst_sync_n (apb_rst_sync_n)
  );

  // DISTRIBUTION
  // These stages are the reset itself, so they take no reset term.
  always_ff @(posedge clk) begin
    rst_top_n      <= core_rst_sync_n;
    rst_west_n     <= rst_top_n;
    rst_east_mid_n <= rst_top_n;
    rst_east_n     <= rst_east_mid_n;
  end

endmodule
