// SEC-DED encoder for an 11-bit word: extended Hamming (16,11), data in [10:0].
module secded_16_11_encode (
  input  logic [10:0] data,
  output logic [15:0] code     // [10:0] data, [14:11] check, [15] overall parity
);

  function automatic int unsigned position(input int unsigned k);
    int unsigned p;
    int unsigned n;
    p = 2;
    n = 0;
    while (1) begin
      p = p + 1;
      if ((p & (p - 1)) != 0) begin
        if (n == k)
          return p;
        n = n + 1;
      end
    end
  endfunction

  logic [3:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 11; k++)
        if (((position(k) >> i) & 1) == 1)
          check[i] = check[i] ^ data[k];
  end

  assign code[10:0]  = data;
  assign code[14:11] = check;
  assign code[15]    = ^{data, check};

endmodule
