// Saturating 16-bit event counter, cleared by a register write.
module top_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [EVENTS-1:0] events,   // one-cycle pulses
  input  logic              clear,
  output logic [15:0]       count
);

  localparam int StepWidth = $clog2(EVENTS + 1);

  logic [EVENTS-1:0]    events_q;
  logic [StepWidth-1:0] step;
  logic [StepWidth-1:0] step_q;
  logic [16:0]          sum;

  // Events are registered, then added up, then counted, to keep each step short.
  always_comb begin
    step = '0;
    for (int i = 0; i < EVENTS; i++) begin
      step = step + StepWidth'(events_q[i]);
    end
  end

  assign sum = {1'b0, count} + 17'(step_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= '0;
      step_q   <= '0;
      count    <= 16'd0;
    end else begin
      events_q <= events;
      step_q   <= step;
      if (clear) begin
        count <= 16'd0;
      end else if (sum[16]) begin
        count <= 16'hffff;
      end else begin
        count <= sum[15:0];
      end
    end
  end

endmodule
