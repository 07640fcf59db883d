// Link credits, offer eligibility and engine round-robin of one data VL.
module va_vl_credit (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      offer_live,         // valid, unmasked and not returned now
  input  logic [3:0][6:0] offer_blocks,
  input  logic [3:0]      offer_awaiting,     // granted, next offer not yet registered

  input  logic            update,             // credit limit update for this VL
  input  logic [11:0]     update_limit,

  input  logic            granted_last,       // this VL was granted in the previous cycle
  input  logic [3:0]      granted_engine_last,
  input  logic [6:0]      charge,             // blocks of that grant
  input  logic            grant,              // this VL is granted in this cycle

  output logic            eligible,
  output logic            awaiting,
  output logic [3:0]      winner,             // engine served if this VL is granted
  output logic [6:0]      winner_blocks,
  output logic [3:0]      short_offer,        // offers not covered by the credits

  output logic [11:0]     limit,              // FCCL
  output logic [11:0]     sent                // FCTBS
);

  // CREDIT STATE
  logic [11:0] available;                     // FCCL - FCTBS before the previous cycle's grant

  // Both candidates for the next credit state are formed before the update
  // selects one: the new limit less FCTBS and the charge, or the old state
  // less the charge.
  logic [11:0] kept;
  logic [11:0] fresh;

  assign kept  = available - 12'(charge);
  assign fresh = update_limit - sent - 12'(charge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit     <= 12'd0;
      sent      <= 12'd0;
      available <= 12'd0;
    end else begin
      sent      <= sent + 12'(charge);
      available <= update ? fresh : kept;
      if (update) begin
        limit <= update_limit;
      end
    end
  end

  // STAGE 1
  // The link rule (FCCL - (FCTBS + B)) mod 4096 <= 2048 splits on bit 11 of
  // FCCL - FCTBS: below 2048 the blocks must not exceed it, and from 2048 on
  // they must reach it less 2048, so only its low bits meet the blocks.
  // cover_alone: credits after the previous cycle's grant.
  // cover_after: the same, less this cycle's grant on this VL should it come.
  // The margin left beside each offer is formed while the winner is still
  // being chosen, so that only a 7-bit compare follows the winner's blocks.
  logic [3:0]      cover_alone;
  logic [3:0]      cover_after;
  logic [3:0][9:0] margin;                    // FCCL - FCTBS bits [8:0] less the charge and the offer

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      margin[e] = {1'b0, available[8:0]} - 10'(charge) - 10'(offer_blocks[e]);
    end
  end

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      if (!available[11]) begin
        cover_alone[e] = (available[10:9] != 2'd0) || !margin[e][9];
        cover_after[e] = (available[10:9] != 2'd0)
                         || (!margin[e][9] && (margin[e][8:7] != 2'd0 || winner_blocks <= margin[e][6:0]));
      end else begin
        cover_alone[e] = (available[10:9] == 2'd0) && (margin[e][9] || margin[e] == 10'd0);
        cover_after[e] = (available[10:9] == 2'd0)
                         && (margin[e][9] || (margin[e][8:7] == 2'd0 && winner_blocks >= margin[e][6:0]));
      end
    end
  end

  logic [3:0] live_q;
  logic [3:0] cover_alone_q;
  logic [3:0] cover_after_q;
  logic       any_alone_q;
  logic       any_after_q;
  logic       awaiting_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live_q        <= 4'd0;
      cover_alone_q <= 4'd0;
      cover_after_q <= 4'd0;
      any_alone_q   <= 1'b0;
      any_after_q   <= 1'b0;
      awaiting_q    <= 1'b0;
    end else begin
      live_q        <= offer_live;
      cover_alone_q <= cover_alone;
      cover_after_q <= cover_after;
      any_alone_q   <= |(offer_live & cover_alone);
      any_after_q   <= |(offer_live & cover_after & ~winner);
      awaiting_q    <= |offer_awaiting;
    end
  end

  // STAGE 2
  // After a grant on this VL the granted engine-lane is masked and the others
  // are judged on the credits less that grant.
  logic [3:0] candidate;

  assign candidate   = granted_last ? (live_q & cover_after_q & ~granted_engine_last) : (live_q & cover_alone_q);
  assign short_offer = granted_last ? (live_q & ~cover_after_q & ~granted_engine_last) : (live_q & ~cover_alone_q);
  assign eligible    = granted_last ? any_after_q : any_alone_q;
  assign awaiting    = awaiting_q || granted_last;

  // ENGINE ROUND-ROBIN
  // The engine after the last winner goes first.
  logic [3:0] last_winner;                    // one-hot

  always_comb begin
    winner = 4'd0;
    for (int last = 0; last < 4; last++) begin
      for (int e = 0; e < 4; e++) begin
        int   distance;                       // steps from the last winner to e, 1 to 4
        logic passed;
        distance = (e - last + 3) % 4 + 1;
        passed   = 1'b0;
        for (int step = 1; step < 4; step++) begin
          if (step < distance) begin
            passed = passed | candidate[(last + step) % 4];
          end
        end
        winner[e] = winner[e] | (last_winner[last] && candidate[e] && !passed);
      end
    end
  end

  always_comb begin
    winner_blocks = 7'd0;
    for (int e = 0; e < 4; e++) begin
      winner_blocks = winner_blocks | (winner[e] ? offer_blocks[e] : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_winner <= 4'b1000;
    end else if (grant) begin
      last_winner <= winner;
    end
  end

  // ASSERTIONS
  // A grant must fit the limit that its first stage saw, two cycles earlier.
  assert property (@(posedge clk) disable iff (!rst_n)
    granted_last |-> 12'($past(limit, 2) - sent - 12'(charge)) <= 12'd2048);
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(winner));

endmodule
