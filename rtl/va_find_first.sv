// Lowest set bit of a vector as a one-hot, through a parallel prefix OR.
module va_find_first #(
  parameter int WIDTH  = 64,
  parameter int LEVELS = 6              // 2 ** LEVELS >= WIDTH
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  logic [WIDTH-1:0] prefix [LEVELS+1];  // prefix[k][i]: some request in [i - 2^k + 1, i]

  always_comb begin
    prefix[0] = request;
    for (int k = 0; k < LEVELS; k++) begin
      prefix[k+1] = prefix[k] | (prefix[k] << (1 << k));
    end
  end

  assign first = request & ~(prefix[LEVELS] << 1);

endmodule
