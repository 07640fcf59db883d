// Choice between VL15, the high table and the low table, and the grant it makes.
module va_select (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            sched_en,
  input  logic            room,               // the descriptor FIFO can take a decision
  input  logic            vl15_pending,
  input  logic [7:0]      high_limit,

  input  logic            high_any,
  input  logic [7:0]      high_vl,
  input  logic            low_any,
  input  logic [7:0]      low_vl,
  input  logic [7:0][3:0] vl_winner,
  input  logic [7:0][6:0] vl_winner_blocks,

  output logic            serve_high,
  output logic            serve_low,
  output logic [7:0]      grant_vl,           // one-hot, this cycle
  output logic [3:0][7:0] grant_lane,         // one-hot lane for each engine, this cycle
  output logic            take_vl15,
  output logic            decide,             // a descriptor is decided in this cycle

  output logic [7:0]      granted_vl_q,       // the previous cycle's data grant
  output logic [3:0]      granted_engine_q,
  output logic [6:0]      granted_blocks_q,
  output logic [7:0][6:0] vl_charge_q,        // the same blocks for each VL, 0 on the others
  output logic            vl15_q              // VL15 taken in the previous cycle
);

  // LIMIT OF HIGH PRIORITY
  // High-table blocks sent while the low table had an eligible packet, the
  // previous cycle's grant added one cycle late.
  logic [13:0] high_count;
  logic        high_count_last;
  logic [14:0] high_sum;
  logic [13:0] high_total;
  logic        limit_reached;

  assign high_sum      = 15'(high_count) + 15'(high_count_last ? granted_blocks_q : 7'd0);
  assign high_total    = high_sum[14] ? 14'h3FFF : high_sum[13:0];
  assign limit_reached = (high_limit != 8'hFF) && (high_total != 14'd0) && (high_total[13:6] >= high_limit);

  // CHOICE
  logic data_allowed;
  logic pick_low;
  logic pick_high;

  assign take_vl15    = vl15_pending && room;
  assign data_allowed = sched_en && room && !vl15_pending;
  assign pick_low     = low_any && (!high_any || limit_reached);
  assign pick_high    = high_any && !pick_low;
  assign serve_high   = data_allowed && pick_high;
  assign serve_low    = data_allowed && pick_low;
  assign grant_vl     = serve_high ? high_vl : (serve_low ? low_vl : 8'd0);
  assign decide       = take_vl15 || serve_high || serve_low;

  logic [3:0] grant_engine;
  logic [6:0] grant_blocks;

  always_comb begin
    grant_engine = 4'd0;
    grant_blocks = 7'd0;
    for (int v = 0; v < 8; v++) begin
      grant_engine = grant_engine | (grant_vl[v] ? vl_winner[v] : 4'd0);
      grant_blocks = grant_blocks | (grant_vl[v] ? vl_winner_blocks[v] : 7'd0);
    end
    for (int e = 0; e < 4; e++) begin
      for (int v = 0; v < 8; v++) begin
        grant_lane[e][v] = grant_vl[v] && vl_winner[v][e];
      end
    end
  end

  // REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_vl_q     <= 8'd0;
      granted_engine_q <= 4'd0;
      granted_blocks_q <= 7'd0;
      vl_charge_q      <= '0;
      vl15_q           <= 1'b0;
      high_count       <= 14'd0;
      high_count_last  <= 1'b0;
    end else begin
      granted_vl_q     <= grant_vl;
      granted_engine_q <= grant_engine;
      granted_blocks_q <= grant_blocks;
      vl15_q           <= take_vl15;
      for (int v = 0; v < 8; v++) begin
        vl_charge_q[v] <= grant_vl[v] ? vl_winner_blocks[v] : 7'd0;
      end
      if (!low_any || serve_low) begin
        high_count      <= 14'd0;
        high_count_last <= 1'b0;
      end else begin
        high_count      <= high_total;
        high_count_last <= serve_high;
      end
    end
  end

endmodule
