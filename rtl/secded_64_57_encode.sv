// SEC-DED encoder for a 57-bit word: extended Hamming (64,57), data in [56:0].
module secded_64_57_encode (
  input  logic [56:0] data,
  output logic [63:0] code     // [56:0] data, [62:57] check, [63] overall parity
);

  // Hamming position of data bit k: the k-th integer from 3 up that is not a power of two
  function automatic int unsigned position(input int unsigned k);
    int unsigned p;
    p = k + 1;
    for (int j = 0; j < 6; j++)
      if (p >= (1 << j))
        p = p + 1;
    return p;
  endfunction

  logic [5:0] check;

  always_comb begin
    check = '0;
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 57; k++)
        if (((position(k) >> i) & 1) == 1)
          check[i] = check[i] ^ data[k];
  end

  assign code[56:0]  = data;
  assign code[62:57] = check;
  assign code[63]    = ^{data, check};

endmodule
