// Checks that every read of a lane engine's context store returns the last context written for its QP, unless it is reported fatal.
module ctx_store_check (
  input logic        clk,
  input logic        rst_n,
  input logic        sweep_active,
  input logic [7:0]  sweep_word,
  input logic        read,
  input logic [9:0]  read_qp,
  input logic [56:0] read_context,
  input logic        read_fatal,
  input logic        write,
  input logic [9:0]  write_qp,
  input logic [56:0] write_context
);

  logic [56:0] written [1024];
  bit          known [1024];
  bit          pending = 1'b0;
  logic [9:0]  pending_qp;
  logic [56:0] expected;
  int          compared = 0;
  int          errors = 0;

  // Sampled at the falling edge: the operations of the cycle, and the read data of the read before it
  always @(negedge clk) begin
    if (!rst_n) begin
      pending = 1'b0;
    end else begin
      if (pending && !read_fatal) begin
        compared++;
        if (read_context !== expected) begin
          errors++;
          if (errors <= 8)
            $error("context store %m: QP %0d read %h, last written %h", pending_qp, read_context, expected);
        end
      end
      pending = 1'b0;
      if (sweep_active) begin
        for (int bank = 0; bank < 4; bank++) begin
          written[{sweep_word, 2'(bank)}] = '0;
          known[{sweep_word, 2'(bank)}]   = 1'b1;
        end
      end else begin
        if (read && known[read_qp]) begin
          pending    = 1'b1;
          pending_qp = read_qp;
          expected   = written[read_qp];
        end
        if (write) begin
          written[write_qp] = write_context;
          known[write_qp]   = 1'b1;
        end
      end
    end
  end

  final
    $display("NOTE context store check %m: %0d reads compared, %0d wrong", compared, errors);

endmodule

bind le_ctx_store ctx_store_check u_ctx_store_check (.*);
