// Moves the store backdoor's flips to other bits, so that runs with shifts 0 to 3 reach every bit in every engine.
module store_flip_shift;

  int shift = 0;

  initial begin
    if (!$value$plusargs("store_flip_shift=%d", shift))
      shift = 0;
  end

  // A flip request is complete once its sequence number moves, and the macros take it at the next falling edge.
  // A context mask turns by two bits a step, a pointer entry's mask by one bit inside its own 16 bits.
  always @(wateree_tb.bd_seq) begin
    if (!wateree_tb.bd_dump && shift != 0) begin
      logic [63:0] mask;
      mask = wateree_tb.bd_mask;
      if (wateree_tb.bd_store == 0) begin
        mask = (mask << (2 * shift)) | (mask >> (64 - 2 * shift));
      end else begin
        for (int field = 0; field < 4; field++) begin
          logic [15:0] entry;
          entry = mask[16 * field +: 16];
          mask[16 * field +: 16] = (entry << shift) | (entry >> (16 - shift));
        end
      end
      wateree_tb.bd_mask = mask;
    end
  end

endmodule

bind wateree_tb store_flip_shift u_store_flip_shift ();
