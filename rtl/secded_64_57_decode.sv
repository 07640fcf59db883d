// SEC-DED decoder for the (64,57) code of secded_64_57_encode.
module secded_64_57_decode (
  input  logic [63:0] code,
  output logic [56:0] data,      // corrected
  output logic        corrected, // one bit was wrong and is corrected
  output logic        fatal      // two bits are wrong
);

  // Hamming position of data bit k, skipping the check positions
  function automatic int unsigned position(input int unsigned k);
    int unsigned p;
    p = k + 1;
    for (int j = 0; j < 6; j++)
      if (p >= (1 << j))
        p = p + 1;
    return p;
  endfunction

  logic [5:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = code[62:57];
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 57; k++)
        if (((position(k) >> i) & 1) == 1)
          syndrome[i] = syndrome[i] ^ code[k];
  end

  assign parity = ^code;

  // Correction
  always_comb begin
    for (int k = 0; k < 57; k++)
      data[k] = code[k] ^ (parity && (syndrome == 6'(position(k))));
  end

  assign corrected = parity;
  assign fatal     = !parity && (syndrome != '0);

endmodule
