// Candidate register, offer masks, grant and return lines of one lane engine.
module va_offer_port (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [255:0]    cand,

  output logic [7:0]      live,             // valid, unmasked and not returned now
  output logic [7:0][6:0] blocks,
  output logic [7:0]      awaiting,         // granted, next offer not yet registered

  input  logic            return_enable,
  input  logic [7:0]      short_offer,
  input  logic [7:0]      grant_now,        // one-hot lane, late in the cycle

  output logic            grant_valid,
  output logic [2:0]      grant_lane,
  output logic            ret_valid,
  output logic [2:0]      ret_lane,

  output logic [29:0]     granted_slot      // slot bits [31:2] of the last grant, 0 if none
);

  // CANDIDATE REGISTER
  logic [31:0] slot [8];

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      slot[l] <= cand[32*l +: 32];
    end
  end

  logic [7:0] slot_valid;
  logic [7:0] slot_tag;

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      slot_valid[l] = slot[l][0];
      slot_tag[l]   = slot[l][1];
      blocks[l]     = slot[l][31:25];
    end
  end

  // OFFER MASKS
  // An engine-lane is masked from its grant or return until the offer tag flips.
  logic [7:0] grant_q;                      // grant of the previous cycle, one-hot
  logic [7:0] return_q;
  logic [7:0] pending;
  logic [7:0] pending_tag;
  logic [7:0] pending_grant;
  logic [7:0] same_tag;
  logic [7:0] outcome_q;
  logic [7:0] return_now;

  assign same_tag  = ~(slot_tag ^ pending_tag);
  assign outcome_q = grant_q | return_q;
  assign live      = slot_valid & ~(pending & same_tag) & ~outcome_q & ~return_now;
  assign awaiting  = (pending & pending_grant & same_tag) | grant_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 8'd0;
      pending_tag   <= 8'd0;
      pending_grant <= 8'd0;
    end else begin
      for (int l = 0; l < 8; l++) begin
        if (outcome_q[l]) begin
          pending[l]       <= 1'b1;
          pending_tag[l]   <= slot_tag[l];
          pending_grant[l] <= grant_q[l];
        end else if (!same_tag[l]) begin
          pending[l]       <= 1'b0;
        end
      end
    end
  end

  // RETURN ROUND-ROBIN
  logic [7:0]  last_return;                 // one-hot
  logic [7:0]  return_request;
  logic [15:0] request_twice;
  logic [15:0] masked_twice;
  logic [15:0] first_twice;

  logic [7:0]  after_last;

  // lanes above the last returned one, then all lanes again
  always_comb begin
    after_last = 8'd0;
    for (int l = 1; l < 8; l++) begin
      after_last[l] = after_last[l-1] | last_return[l-1];
    end
  end

  assign return_request = return_enable ? short_offer : 8'd0;
  assign request_twice  = {return_request, return_request};
  assign masked_twice   = request_twice & {8'hFF, after_last};
  assign return_now     = first_twice[7:0] | first_twice[15:8];

  va_find_first #(.WIDTH(16), .LEVELS(4)) u_return_first (
    .request (masked_twice),
    .first   (first_twice)
  );

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = 3'd0;
    for (int l = 0; l < 8; l++) begin
      encode = encode | (onehot[l] ? 3'(l) : 3'd0);
    end
  endfunction

  // OUTCOME REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q     <= 8'd0;
      return_q    <= 8'd0;
      last_return <= 8'b1000_0000;
      grant_valid <= 1'b0;
      grant_lane  <= 3'd0;
      ret_valid   <= 1'b0;
      ret_lane    <= 3'd0;
    end else begin
      grant_q     <= grant_now;
      return_q    <= return_now;
      grant_valid <= |grant_now;
      grant_lane  <= encode(grant_now);
      ret_valid   <= |return_now;
      ret_lane    <= encode(return_now);
      if (|return_now) begin
        last_return <= return_now;
      end
    end
  end

  // ASSERTIONS
  logic [7:0] offer_waiting;

  assign offer_waiting = pending & same_tag;

  for (genvar l = 0; l < 8; l++) begin : g_check
    // The next offer must be in the candidate register five cycles after the
    // decision, so that the loop back to the next decision is at most 6 cycles.
    assert property (@(posedge clk) disable iff (!rst_n)
      !(offer_waiting[l] && $past(offer_waiting[l], 1) && $past(offer_waiting[l], 2) && $past(offer_waiting[l], 3)));

    // one outcome per offer
    assert property (@(posedge clk) disable iff (!rst_n)
      (grant_now[l] || return_now[l]) |-> (slot_valid[l] && !offer_waiting[l] && !outcome_q[l]));
  end

  assert property (@(posedge clk) disable iff (!rst_n) (grant_now & return_now) == 8'd0);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(grant_now));

  // GRANTED SLOT
  // The offer stays in the candidate register for three cycles after its grant.
  always_comb begin
    granted_slot = 30'd0;
    for (int l = 0; l < 8; l++) begin
      granted_slot = granted_slot | (grant_q[l] ? slot[l][31:2] : 30'd0);
    end
  end

endmodule
