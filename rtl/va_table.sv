// One 64-entry VL arbitration table with its pointer and remaining weights.
module va_table #(
  parameter bit LOW = 1'b0              // reset contents of the low table
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [7:0]  vl_eligible,      // one bit per data VL
  input  logic [7:0]  vl_awaiting,
  output logic        any_eligible,
  output logic [7:0]  pick_vl,          // one-hot VL this table serves if chosen
  input  logic        serve,            // this table is served in this cycle
  input  logic [6:0]  last_blocks,      // blocks of the previous cycle's grant

  input  logic        cfg_write,
  input  logic [5:0]  cfg_index,
  input  logic [11:0] cfg_entry,        // {weight, vl}
  output logic [15:0] cfg_read          // entry at cfg_index
);

  // Debts stop at 1,920 blocks, so that an arrival's weight less its debt
  // and one packet stays within 12 bits without a clamp.
  localparam logic signed [12:0] FLOOR = -13'sd1920;

  // TABLE
  logic [3:0]  entry_vl     [64];
  logic [7:0]  entry_weight [64];
  logic [63:0] entry_usable;                 // weight above 0 and a data VL, kept off the walk's path

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n) begin
        entry_vl[i]     <= (LOW && i < 8) ? 4'(i) : 4'd0;
        entry_weight[i] <= (LOW && i < 8) ? 8'd64 : 8'd0;
        entry_usable[i] <= LOW && i < 8;
      end else if (cfg_write && cfg_index == 6'(i)) begin
        entry_vl[i]     <= cfg_entry[3:0];
        entry_weight[i] <= cfg_entry[11:4];
        entry_usable[i] <= (cfg_entry[11:4] != 8'd0) && !cfg_entry[3];
      end
    end
  end

  logic [7:0]  entry_vl_onehot [64];
  logic [63:0] request;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      for (int v = 0; v < 8; v++) begin
        entry_vl_onehot[i][v] = entry_usable[i] && (entry_vl[i][2:0] == 3'(v));
      end
      request[i] = |(entry_vl_onehot[i] & vl_eligible);
    end
  end

  // POINTER AND REMAINING WEIGHT
  logic [63:0]        pointer;               // current entry, one-hot
  logic signed [11:0] remaining;             // of the current entry, before the last grant
  logic signed [11:0] vl_debt [8];           // side grants and overdrafts not yet repaid, never above 0

  // last decision, applied one cycle later
  logic               last_stay;
  logic               last_arrive;
  logic               last_side;
  logic [7:0]         last_vl;               // VL served
  logic [7:0]         last_left_vl;          // VL of the entry left on an arrival
  logic               last_same_vl;          // the arrival kept the VL of the entry left
  logic [7:0]         arrival_weight;

  logic [7:0] pointer_vl;

  always_comb begin
    pointer_vl = 8'd0;
    for (int i = 0; i < 64; i++) begin
      pointer_vl = pointer_vl | (pointer[i] ? entry_vl_onehot[i] : 8'd0);
    end
  end

  // An arriving entry starts from its weight less the debt of its VL. When
  // the entry left has the same VL, its own remainder is that debt.
  logic signed [11:0] left_debt;
  logic signed [11:0] arrival_debt;
  logic [11:0]        operand_base;
  logic [11:0]        operand_debt;
  logic [11:0]        operand_charge;
  logic signed [11:0] remaining_now;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        remaining_less_one;     // its sign alone tells a remaining weight above 0
  /* verilator lint_on UNUSEDSIGNAL */

  assign left_debt = (remaining >= 12'sd0) ? 12'sd0 : ((13'(remaining) < FLOOR) ? 12'(FLOOR) : remaining);

  always_comb begin
    arrival_debt = 12'sd0;
    for (int v = 0; v < 8; v++) begin
      arrival_debt = arrival_debt | (last_vl[v] ? vl_debt[v] : 12'sd0);
    end
    if (last_same_vl) begin
      arrival_debt = left_debt;
    end
  end

  // The sum stays within -2,047 and 255, so 12 bits hold it and its value less one.
  assign operand_base       = last_arrive ? {4'd0, arrival_weight} : remaining;
  assign operand_debt       = last_arrive ? arrival_debt : 12'd0;
  assign operand_charge     = (last_stay || last_arrive) ? {5'd0, last_blocks} : 12'd0;
  assign remaining_now      = operand_base + operand_debt - operand_charge;
  assign remaining_less_one = operand_base + operand_debt + ~operand_charge;

  logic pointer_eligible;
  logic pointer_awaiting;
  logic pointer_positive;

  assign pointer_eligible = |(pointer_vl & vl_eligible);
  assign pointer_awaiting = |(pointer_vl & vl_awaiting);
  assign pointer_positive = !remaining_less_one[11];

  // ROTATING FIND-FIRST
  logic [63:0] pointer_prefix [7];

  always_comb begin
    pointer_prefix[0] = pointer;
    for (int k = 0; k < 6; k++) begin
      pointer_prefix[k+1] = pointer_prefix[k] | (pointer_prefix[k] << (1 << k));
    end
  end

  logic [63:0] after_pointer;
  logic [63:0] request_after;
  logic [63:0] first_after;
  logic [63:0] first_any;
  logic        any_after;

  assign after_pointer = pointer_prefix[6] << 1;
  assign request_after = request & after_pointer;

  va_find_first u_first_after (
    .request (request_after),
    .first   (first_after)
  );

  va_find_first u_first_any (
    .request (request),
    .first   (first_any)
  );

  logic [63:0] next_entry;
  logic [7:0]  next_weight;

  assign next_entry = any_after ? first_after : first_any;

  always_comb begin
    next_weight = 8'd0;
    for (int i = 0; i < 64; i++) begin
      next_weight = next_weight | (next_entry[i] ? entry_weight[i] : 8'd0);
    end
  end

  // The chosen VL comes from trees of priority selects beside the find-first,
  // a few gates sooner than a select by its one-hot result.
  logic [63:0][2:0] entry_vl_index;
  logic [2:0]       next_vl_after;
  logic [2:0]       next_vl_any;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      entry_vl_index[i] = entry_vl[i][2:0];
    end
  end

  // level k holds 64 >> k nodes, each the lower requesting half of its pair
  function automatic logic [3:0] first_vl(input logic [63:0] requests, input logic [63:0][2:0] vls);
    logic [63:0]      node_any;
    logic [63:0][2:0] node_vl;
    node_any = requests;
    node_vl  = vls;
    for (int k = 1; k < 7; k++) begin
      for (int n = 0; n < (64 >> k); n++) begin
        node_vl[n]  = node_any[2*n] ? node_vl[2*n] : node_vl[2*n+1];
        node_any[n] = node_any[2*n] | node_any[2*n+1];
      end
    end
    first_vl = {node_any[0], node_vl[0]};
  endfunction

  assign {any_after, next_vl_after} = first_vl(request_after, entry_vl_index);
  assign {any_eligible, next_vl_any} = first_vl(request, entry_vl_index);

  // DECISION
  // The current entry keeps the pointer while its VL only waits for the next
  // offers after a grant, and a later entry is served on its own weight.
  // Otherwise the pointer moves to the next entry with an eligible packet,
  // which may be the current entry itself, and serves it.
  logic stay;
  logic hold;

  assign stay = pointer_eligible && pointer_positive;
  assign hold = !pointer_eligible && pointer_awaiting && pointer_positive;

  always_comb begin
    if (stay) begin
      pick_vl = pointer_vl;
    end else begin
      pick_vl = 8'd1 << (any_after ? next_vl_after : next_vl_any);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer        <= 64'd1 << 63;
      remaining      <= 12'sd0;
      last_stay      <= 1'b0;
      last_arrive    <= 1'b0;
      last_side      <= 1'b0;
      last_vl        <= 8'd0;
      last_left_vl   <= 8'd0;
      last_same_vl   <= 1'b0;
      arrival_weight <= 8'd0;
    end else begin
      remaining      <= remaining_now;
      last_stay      <= serve && stay;
      last_side      <= serve && hold;
      last_arrive    <= serve && !stay && !hold;
      last_vl        <= pick_vl;
      last_left_vl   <= pointer_vl;
      last_same_vl   <= pick_vl == pointer_vl;
      arrival_weight <= next_weight;
      if (serve && !stay && !hold) begin
        pointer <= next_entry;
      end
    end
  end

  // VL DEBT
  // A side grant is charged to its VL. The entry left by the pointer keeps an
  // overdraft as the debt of its VL, and the next arrival on that VL repays it.
  logic signed [12:0] side_sum [8];

  always_comb begin
    for (int v = 0; v < 8; v++) begin
      side_sum[v] = 13'(vl_debt[v]) - 13'(last_blocks);
    end
  end

  always_ff @(posedge clk) begin
    for (int v = 0; v < 8; v++) begin
      if (!rst_n) begin
        vl_debt[v] <= 12'sd0;
      end else if (last_arrive && last_vl[v]) begin
        vl_debt[v] <= 12'sd0;
      end else if (last_arrive && last_left_vl[v]) begin
        vl_debt[v] <= left_debt;
      end else if (last_side && last_vl[v]) begin
        vl_debt[v] <= (side_sum[v] < FLOOR) ? 12'(FLOOR) : 12'(side_sum[v]);
      end
    end
  end

  // CONFIGURATION READ
  always_comb begin
    cfg_read = 16'd0;
    for (int i = 0; i < 64; i++) begin
      cfg_read = cfg_read | ((cfg_index == 6'(i)) ? {entry_weight[i], 4'd0, entry_vl[i]} : 16'd0);
    end
  end

endmodule
