// SEC-DED decoder for the (16,11) code of secded_16_11_encode.
module secded_16_11_decode (
  input  logic [15:0] code,
  output logic [10:0] data,      // corrected
  output logic        corrected, // one bit was wrong and is corrected
  output logic        fatal      // two bits are wrong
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

  logic [3:0] syndrome;
  logic       parity;

  always_comb begin
    syndrome = code[14:11];
    for (int i = 0; i < 4; i++)
      for (int k = 0; k < 11; k++)
        if (((position(k) >> i) & 1) == 1)
          syndrome[i] = syndrome[i] ^ code[k];
  end

  assign parity = ^code;

  // Correction
  always_comb begin
    for (int k = 0; k < 11; k++)
      data[k] = code[k] ^ (parity && (syndrome == 4'(position(k))));
  end

  assign corrected = parity;
  assign fatal     = !parity && (syndrome != '0);

endmodule
