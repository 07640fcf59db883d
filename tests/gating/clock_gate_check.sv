// Checks that one SRAM clock pin is clocked in exactly the cycles with an access on its port, or in every cycle with scan_en at 1.
module clock_gate_check #(
  parameter string PIN            = "u_ram.clk",  // macro clock pin, below the wrapper
  parameter int    SETTLE_CYCLES  = 4,            // rst_n high before the first judged cycle
  parameter int    PRINTED_ERRORS = 10
) (
  input logic clk,
  input logic rst_n,
  input logic enable,       // access on this port
  input logic gated_clock,
  input logic test_enable   // the gate's SE
);

  string       scope;
  string       pin_path;
  bit          scan_run;  // +gating_scan_en: scan_en held at 1 for the whole run
  int unsigned cycle = 0;
  int unsigned settled = 0;
  bit          reset_seen = 1'b0;
  bit          judging = 1'b0;
  logic        enable_at_edge;
  logic        test_enable_at_edge;
  int unsigned edges = 0;
  int unsigned judged_cycles = 0;
  int unsigned accesses = 0;
  int unsigned gated_edges = 0;
  int unsigned errors = 0;

  // PIN NAME AND RUN
  initial begin
    scan_run = $test$plusargs("gating_scan_en");
    scope    = $sformatf("%m");
    pin_path = {scope, ".", PIN};
    for (int i = scope.len() - 1; i > 0; i--)
      if (scope[i] == ".") begin
        pin_path = {scope.substr(0, i), PIN};
        break;
      end
  end

  // EDGE SAMPLES
  // The enable is taken as it was just ahead of the edge, which is the value that the gate's latch holds through the high phase.
  // Judging starts after the first reset and then goes on through later resets, since a gate must follow its enable in reset too.
  always @(posedge clk) begin
    cycle++;
    enable_at_edge      = $sampled(enable);
    test_enable_at_edge = $sampled(test_enable);
    if ($sampled(rst_n) !== 1'b1) begin
      reset_seen = 1'b1;
      settled    = 0;
    end else if (reset_seen && settled < SETTLE_CYCLES) begin
      settled++;
    end
    if (settled == SETTLE_CYCLES)
      judging = 1'b1;
  end

  always @(posedge gated_clock)
    edges++;

  // JUDGE
  // Gated edges are counted from one falling edge of clk to the next, so a count never races the rising edge that it belongs to.
  function automatic void report(string what);
    errors++;
    if (errors <= PRINTED_ERRORS)
      $error("GATING %s cycle %0d: %s", pin_path, cycle, what);
  endfunction

  always @(negedge clk) begin
    if (judging) begin
      judged_cycles++;
      gated_edges += edges;
      if (enable_at_edge === 1'b1)
        accesses++;
      if (scan_run) begin
        if (edges != 1)
          report($sformatf("gated edge count %0d with scan_en at 1", edges));
        if (test_enable_at_edge !== 1'b1)
          report($sformatf("SE at %b with scan_en at 1", test_enable_at_edge));
      end else begin
        if (enable_at_edge !== 1'b0 && enable_at_edge !== 1'b1)
          report($sformatf("enable unknown (%b), gated edge count %0d", enable_at_edge, edges));
        else if (edges != ((enable_at_edge === 1'b1) ? 1 : 0))
          report($sformatf("gated edge count %0d with the enable at %b", edges, enable_at_edge));
        if (test_enable_at_edge !== 1'b0)
          report($sformatf("SE at %b in function", test_enable_at_edge));
      end
    end
    edges = 0;
  end

  // COUNTS
  final
    $display("GATING %s accesses %0d gated_edges %0d cycles %0d errors %0d", pin_path, accesses, gated_edges,
             judged_cycles, errors);

endmodule
