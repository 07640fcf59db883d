// Next packet of a QP and its DRR deficit, from the QP's cached context.
module le_offer (
  input  logic [22:0] rem,            // bytes left
  input  logic [14:0] deficit,        // 64-byte blocks
  input  logic [7:0]  weight,
  input  logic [2:0]  mtu,
  input  logic [6:0]  header,
  output logic [11:0] length_m1,      // packet length - 1
  output logic [6:0]  blocks,         // packet blocks on the wire
  output logic        last,
  output logic [22:0] rem_next,       // bytes left after the packet
  output logic        covered,        // deficit already covers the packet
  output logic [14:0] visit_deficit,  // deficit for this visit, after any quantum
  output logic [14:0] deficit_next    // visit_deficit less the packet
);

  // MTU code 1 = 256 .. 5 = 4096 bytes, out-of-range codes clamp
  logic [3:0]  mtu_shift;
  logic [12:0] mtu_bytes;

  always_comb begin
    case (mtu)
      3'd2:    mtu_shift = 4'd9;
      3'd3:    mtu_shift = 4'd10;
      3'd4:    mtu_shift = 4'd11;
      3'd5:    mtu_shift = 4'd12;
      3'd6:    mtu_shift = 4'd12;
      3'd7:    mtu_shift = 4'd12;
      default: mtu_shift = 4'd8;
    endcase
  end

  assign mtu_bytes = 13'd1 << mtu_shift;

  // PACKET LENGTH
  logic at_least_mtu;
  logic above_mtu;

  always_comb begin
    at_least_mtu = 1'b0;
    above_mtu    = 1'b0;
    for (int s = 8; s <= 12; s++) begin
      if (mtu_shift == 4'(s)) begin
        at_least_mtu = |(rem >> s);
        above_mtu    = |(rem >> (s + 1)) || (rem[s] && |(rem & ((23'd1 << s) - 23'd1)));
      end
    end
  end

  assign length_m1 = at_least_mtu ? 12'(mtu_bytes - 13'd1) : 12'(rem[11:0] - 12'd1);
  assign last      = !above_mtu;
  assign rem_next  = at_least_mtu ? rem - 23'(mtu_bytes) : '0;

  // BLOCKS ON THE WIRE
  logic [1:0]  header_blocks;
  logic [6:0]  full_blocks;
  logic [6:0]  short_blocks;

  assign header_blocks = (header == '0) ? 2'd0 : (header > 7'd64) ? 2'd2 : 2'd1;
  assign full_blocks   = 7'(mtu_bytes >> 6) + 7'(header_blocks);
  assign short_blocks  = 7'((13'(rem[11:0]) + 13'(header) + 13'd63) >> 6);
  assign blocks        = at_least_mtu ? full_blocks : short_blocks;

  // DEFICIT
  // The quantum is added only when the deficit does not cover the packet, and
  // never less than the packet is granted, so every visit sends one packet.
  // For a short packet, d - ceil(x / 64) is taken as floor((64 d - x) / 64),
  // one subtraction in bytes instead of the block adder and a subtraction.
  logic [15:0] keep_full;
  logic [15:0] gain_full;
  logic [21:0] keep_short;
  logic [21:0] gain_short;
  logic        unused_fraction;
  logic [15:0] keep_after;
  logic [15:0] gain_after;
  logic [15:0] gain;

  assign keep_full  = {1'b0, deficit} - 16'(full_blocks);
  assign gain       = {1'b0, deficit} + {2'b00, weight, 6'b0};
  assign gain_full  = gain - 16'(full_blocks);
  assign keep_short = {1'b0, deficit, 6'b0} - 22'(rem[11:0]) - 22'(header);
  assign gain_short = {1'b0, deficit, 6'b0} + {2'b00, weight, 12'b0} - 22'(rem[11:0]) - 22'(header);
  assign unused_fraction = ^{keep_short[5:0], gain_short[5:0]};
  assign keep_after = at_least_mtu ? keep_full : keep_short[21:6];
  assign gain_after = at_least_mtu ? gain_full : gain_short[21:6];
  assign covered    = !keep_after[15];

  always_comb begin
    assert (keep_after == {1'b0, deficit} - 16'(blocks));
    if (covered) begin
      visit_deficit = deficit;
      deficit_next  = keep_after[14:0];
    end else if (!gain_after[15]) begin
      visit_deficit = gain[14:0];
      deficit_next  = gain_after[14:0];
    end else begin
      visit_deficit = 15'(blocks);
      deficit_next  = '0;
    end
  end

endmodule
