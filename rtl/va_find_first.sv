// Lowest set bit of a 64-bit vector as a one-hot, through a parallel prefix OR.
module va_find_first (
  input  logic [63:0] request,
  output logic [63:0] first
);

  logic [63:0] prefix [7];  // prefix[k][i]: some request in [i - 2^k + 1, i]

  always_comb begin
    prefix[0] = request;
    for (int k = 0; k < 6; k++) begin
      prefix[k+1] = prefix[k] | (prefix[k] << (1 << k));
    end
  end

  assign first = request & ~(prefix[6] << 1);

endmodule
