// One-cycle event pulse from a flop, with a backlog for events that meet in one cycle.
module le_event_pulse #(
  parameter int SOURCES = 2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [SOURCES-1:0] event_in,
  output logic               pulse
);

  logic [2:0] backlog;
  logic [3:0] total;

  always_comb begin
    total = 4'(backlog);
    for (int i = 0; i < SOURCES; i++)
      total = total + 4'(event_in[i]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      backlog <= '0;
      pulse   <= 1'b0;
    end else begin
      pulse <= (total != '0);
      if (total == '0)
        backlog <= '0;
      else if (total > 4'd8)
        backlog <= 3'd7;
      else
        backlog <= 3'(total - 4'd1);
    end
  end

endmodule
