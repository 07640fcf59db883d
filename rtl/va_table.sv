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

  localparam logic signed [12:0] FLOOR = -13'sd2048;

  // TABLE AND REMAINING WEIGHTS
  logic [3:0]         entry_vl     [64];
  logic [7:0]         entry_weight [64];
  logic signed [11:0] entry_start  [64];  // remaining weight the entry starts with on arrival

  logic [63:0]        pointer;             // current entry, one-hot
  logic [5:0]         pointer_index;
  logic signed [11:0] remaining;           // of the current entry, before the last grant
  logic [7:0]         pointer_weight;      // weight of the entry current in the previous cycle

  // last decision, applied one cycle later
  logic               last_stay;
  logic               last_arrive;
  logic               last_rearrive;
  logic               last_side;
  logic [5:0]         last_side_index;
  logic [5:0]         last_left_index;

  // ENTRY DECODE
  logic [7:0]  entry_vl_onehot [64];
  logic [63:0] request;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      for (int v = 0; v < 8; v++) begin
        entry_vl_onehot[i][v] = (entry_weight[i] != 8'd0) && (entry_vl[i] == 4'(v));
      end
      request[i] = |(entry_vl_onehot[i] & vl_eligible);
    end
  end

  // CURRENT ENTRY
  logic [7:0]         pointer_vl;
  logic signed [11:0] pointer_start;
  logic [7:0]         pointer_weight_now;

  always_comb begin
    pointer_vl         = 8'd0;
    pointer_start      = 12'sd0;
    pointer_weight_now = 8'd0;
    for (int i = 0; i < 64; i++) begin
      pointer_vl         = pointer_vl | (pointer[i] ? entry_vl_onehot[i] : 8'd0);
      pointer_start      = pointer_start | (pointer[i] ? entry_start[i] : 12'sd0);
      pointer_weight_now = pointer_weight_now | (pointer[i] ? entry_weight[i] : 8'd0);
    end
  end

  // remaining weight after the previous cycle's grant
  logic signed [12:0] remaining_base;
  logic signed [12:0] remaining_add;
  logic signed [12:0] remaining_sub;
  logic signed [12:0] remaining_sum;
  logic signed [11:0] remaining_now;

  assign remaining_base = last_arrive ? 13'(pointer_start) : 13'(remaining);
  assign remaining_add  = last_rearrive ? $signed({5'd0, pointer_weight}) : 13'sd0;
  assign remaining_sub  = (last_stay || last_arrive || last_rearrive) ? $signed({6'd0, last_blocks}) : 13'sd0;
  assign remaining_sum  = remaining_base + remaining_add - remaining_sub;
  assign remaining_now  = (remaining_sum < FLOOR) ? 12'(FLOOR) : 12'(remaining_sum);

  logic pointer_eligible;
  logic pointer_awaiting;
  logic pointer_positive;

  assign pointer_eligible = |(pointer_vl & vl_eligible);
  assign pointer_awaiting = |(pointer_vl & vl_awaiting);
  assign pointer_positive = remaining_now > 12'sd0;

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
    .first   (first_after),
    .any     (any_after)
  );

  va_find_first u_first_any (
    .request (request),
    .first   (first_any),
    .any     (any_eligible)
  );

  logic [63:0] next_entry;
  logic [7:0]  next_vl_after;
  logic [7:0]  next_vl_any;
  logic [5:0]  next_index;

  assign next_entry = any_after ? first_after : first_any;

  always_comb begin
    next_vl_after = 8'd0;
    next_vl_any   = 8'd0;
    next_index    = 6'd0;
    for (int i = 0; i < 64; i++) begin
      next_vl_after = next_vl_after | (first_after[i] ? entry_vl_onehot[i] : 8'd0);
      next_vl_any   = next_vl_any | (first_any[i] ? entry_vl_onehot[i] : 8'd0);
      next_index    = next_index | (next_entry[i] ? 6'(i) : 6'd0);
    end
  end

  // DECISION
  // The current entry keeps the pointer while its VL only waits for the next
  // offers after a grant, and a later entry is served on its own weight.
  logic stay;
  logic hold;
  logic wrap;

  assign stay = pointer_eligible && pointer_positive;
  assign hold = !pointer_eligible && pointer_awaiting && pointer_positive;
  assign wrap = |(next_entry & pointer);

  always_comb begin
    if (stay) begin
      pick_vl = pointer_vl;
    end else if (any_after) begin
      pick_vl = next_vl_after;
    end else begin
      pick_vl = next_vl_any;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer         <= 64'd1 << 63;
      pointer_index   <= 6'd63;
      last_stay       <= 1'b0;
      last_arrive     <= 1'b0;
      last_rearrive   <= 1'b0;
      last_side       <= 1'b0;
      last_side_index <= 6'd0;
      last_left_index <= 6'd0;
    end else begin
      last_stay       <= serve && stay;
      last_side       <= serve && hold;
      last_rearrive   <= serve && !stay && !hold && wrap;
      last_arrive     <= serve && !stay && !hold && !wrap;
      last_side_index <= next_index;
      last_left_index <= pointer_index;
      if (serve && !stay && !hold && !wrap) begin
        pointer       <= next_entry;
        pointer_index <= next_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining      <= 12'sd0;
      pointer_weight <= 8'd0;
    end else begin
      remaining      <= remaining_now;
      pointer_weight <= pointer_weight_now;
    end
  end

  // ENTRY UPDATE
  // A side grant charges the served entry. An entry left by the pointer keeps
  // an overdraft and gains its weight, so the next visit repays it.
  logic signed [11:0] side_start;
  logic signed [12:0] side_sum;
  logic signed [11:0] left_start;

  always_comb begin
    side_start = 12'sd0;
    for (int i = 0; i < 64; i++) begin
      side_start = side_start | ((last_side_index == 6'(i)) ? entry_start[i] : 12'sd0);
    end
  end

  assign side_sum   = 13'(side_start) - $signed({6'd0, last_blocks});
  assign left_start = ((remaining < 12'sd0) ? remaining : 12'sd0) + $signed({4'd0, pointer_weight});

  logic               start_write;
  logic [5:0]         start_index;
  logic signed [11:0] start_value;

  assign start_write = last_side || last_arrive;
  assign start_index = last_side ? last_side_index : last_left_index;
  assign start_value = last_side ? ((side_sum < FLOOR) ? 12'(FLOOR) : 12'(side_sum)) : left_start;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (!rst_n) begin
        entry_vl[i]     <= (LOW && i < 8) ? 4'(i) : 4'd0;
        entry_weight[i] <= (LOW && i < 8) ? 8'd64 : 8'd0;
        entry_start[i]  <= (LOW && i < 8) ? 12'sd64 : 12'sd0;
      end else if (cfg_write && cfg_index == 6'(i)) begin
        entry_vl[i]     <= cfg_entry[3:0];
        entry_weight[i] <= cfg_entry[11:4];
        entry_start[i]  <= $signed({4'd0, cfg_entry[11:4]});
      end else if (start_write && start_index == 6'(i)) begin
        entry_start[i]  <= start_value;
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
