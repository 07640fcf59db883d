// SEC-DED encoder for an 11-bit word: extended Hamming (16,11), data in [10:0].
module secded_16_11_encode (
  input  logic [10:0] data,
  output logic [15:0] code     // [10:0] data, [14:11] check, [15] overall parity
);

  // Hamming position of data bit k, skipping the check positions
  function automatic int unsigned position(input int unsigned k);
    int unsigned p;
    p = k + 1;
    for (int j = 0; j < 4; j++)
      if (p >= (1 << j))
        p = p + 1;
    return p;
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
