// Two-entry enqueue input buffer whose ready and entries come straight from flops.
module le_intake (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        open,        // the engine takes enqueues
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [71:0] in_data,
  output logic        out_valid,
  output logic [71:0] out_data,
  input  logic        out_pop
);

  logic [1:0]  count;
  logic [71:0] second;
  logic        push;
  logic [1:0]  count_next;

  assign push       = in_valid && in_ready;
  assign count_next = count + (push ? 2'd1 : 2'd0) - (out_pop ? 2'd1 : 2'd0);
  assign out_valid  = (count != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count    <= '0;
      in_ready <= 1'b0;
      out_data <= '0;
      second   <= '0;
    end else begin
      count    <= count_next;
      in_ready <= open && (count_next != 2'd2);
      if (out_pop) begin
        if (count == 2'd2)
          out_data <= second;
        else if (push)
          out_data <= in_data;
      end else if (push && count == 2'd0) begin
        out_data <= in_data;
      end
      if (push && (count_next == 2'd2))
        second <= in_data;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(out_pop && !out_valid));

endmodule
