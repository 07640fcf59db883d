// VL arbiter: chooses one packet a cycle among the lane engines' candidates.
module vl_arbiter (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [255:0] le0_cand,
  input  logic [255:0] le1_cand,
  input  logic [255:0] le2_cand,
  input  logic [255:0] le3_cand,

  output logic         le0_grant_valid,
  output logic [2:0]   le0_grant_lane,
  output logic         le0_ret_valid,
  output logic [2:0]   le0_ret_lane,
  output logic         le1_grant_valid,
  output logic [2:0]   le1_grant_lane,
  output logic         le1_ret_valid,
  output logic [2:0]   le1_ret_lane,
  output logic         le2_grant_valid,
  output logic [2:0]   le2_grant_lane,
  output logic         le2_ret_valid,
  output logic [2:0]   le2_ret_lane,
  output logic         le3_grant_valid,
  output logic [2:0]   le3_grant_lane,
  output logic         le3_ret_valid,
  output logic [2:0]   le3_ret_lane,

  input  logic         vl15_valid,
  output logic         vl15_ready,
  input  logic [19:0]  vl15_data,

  input  logic         cr_valid,
  input  logic [3:0]   cr_vl,
  input  logic [11:0]  cr_fccl,

  input  logic         sched_en,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [63:0]  desc_data,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Scan chains are stitched after placement.
  assign scan_out = 2'b00;

  logic unused_scan;
  assign unused_scan = ^scan_in;

  // INPUT REGISTERS
  // Updates for VL 8 to 15 are dropped here.
  logic [7:0]  cr_update_q;
  logic [11:0] cr_fccl_q;
  logic        sched_en_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cr_update_q <= 8'd0;
      sched_en_q  <= 1'b0;
    end else begin
      for (int v = 0; v < 8; v++) begin
        cr_update_q[v] <= cr_valid && cr_vl == 4'(v);
      end
      sched_en_q <= sched_en;
    end
  end

  always_ff @(posedge clk) begin
    cr_fccl_q <= cr_fccl;
  end

  // VL15 BUFFER
  logic        vl15_full;
  logic [19:0] vl15_hold;
  logic        take_vl15;
  logic        vl15_accept;
  logic        vl15_full_next;

  assign vl15_accept    = vl15_valid && vl15_ready;
  assign vl15_full_next = (vl15_full && !take_vl15) || vl15_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vl15_full  <= 1'b0;
      vl15_ready <= 1'b0;
    end else begin
      vl15_full  <= vl15_full_next;
      vl15_ready <= !vl15_full_next;
    end
  end

  always_ff @(posedge clk) begin
    if (vl15_accept) begin
      vl15_hold <= vl15_data;
    end
  end

  // ENGINE PORTS
  logic [3:0][255:0]    cand;
  logic [3:0][7:0]      live;
  logic [3:0][7:0][6:0] blocks;
  logic [3:0][7:0]      awaiting;
  logic [3:0][7:0]      short_by_engine;
  logic [3:0][7:0]      grant_lane;
  logic [3:0]           grant_valid;
  logic [3:0][2:0]      grant_lane_q;
  logic [3:0]           ret_valid;
  logic [3:0][2:0]      ret_lane_q;
  logic [3:0][29:0]     granted_slot;

  assign cand[0] = le0_cand;
  assign cand[1] = le1_cand;
  assign cand[2] = le2_cand;
  assign cand[3] = le3_cand;

  for (genvar e = 0; e < 4; e++) begin : g_offer
    va_offer_port u_offer (
      .clk           (clk),
      .rst_n         (rst_n),
      .cand          (cand[e]),
      .live          (live[e]),
      .blocks        (blocks[e]),
      .awaiting      (awaiting[e]),
      .return_enable (sched_en_q),
      .short_offer   (short_by_engine[e]),
      .grant_now     (grant_lane[e]),
      .grant_valid   (grant_valid[e]),
      .grant_lane    (grant_lane_q[e]),
      .ret_valid     (ret_valid[e]),
      .ret_lane      (ret_lane_q[e]),
      .granted_slot  (granted_slot[e])
    );
  end

  assign le0_grant_valid = grant_valid[0];
  assign le0_grant_lane  = grant_lane_q[0];
  assign le0_ret_valid   = ret_valid[0];
  assign le0_ret_lane    = ret_lane_q[0];
  assign le1_grant_valid = grant_valid[1];
  assign le1_grant_lane  = grant_lane_q[1];
  assign le1_ret_valid   = ret_valid[1];
  assign le1_ret_lane    = ret_lane_q[1];
  assign le2_grant_valid = grant_valid[2];
  assign le2_grant_lane  = grant_lane_q[2];
  assign le2_ret_valid   = ret_valid[2];
  assign le2_ret_lane    = ret_lane_q[2];
  assign le3_grant_valid = grant_valid[3];
  assign le3_grant_lane  = grant_lane_q[3];
  assign le3_ret_valid   = ret_valid[3];
  assign le3_ret_lane    = ret_lane_q[3];

  // DATA VLS
  logic [7:0]            vl_eligible;
  logic [7:0]            vl_awaiting;
  logic [7:0][3:0]       vl_winner;
  logic [7:0][6:0]       vl_winner_blocks;
  logic [7:0]            grant_vl;
  logic [7:0]            granted_vl_q;
  logic [3:0]            granted_engine_q;
  logic [6:0]            granted_blocks_q;
  logic [7:0][6:0]       vl_charge_q;
  logic [7:0][11:0]      credit_limit;
  logic [7:0][11:0]      credit_sent;

  for (genvar v = 0; v < 8; v++) begin : g_vl
    logic [3:0]      offer_live;
    logic [3:0][6:0] offer_blocks;
    logic [3:0]      offer_awaiting;
    logic [3:0]      short_offer;

    for (genvar e = 0; e < 4; e++) begin : g_engine
      assign offer_live[e]        = live[e][v];
      assign offer_blocks[e]      = blocks[e][v];
      assign offer_awaiting[e]    = awaiting[e][v];
      assign short_by_engine[e][v] = short_offer[e];
    end

    va_vl_credit u_credit (
      .clk                 (clk),
      .rst_n               (rst_n),
      .offer_live          (offer_live),
      .offer_blocks        (offer_blocks),
      .offer_awaiting      (offer_awaiting),
      .update              (cr_update_q[v]),
      .update_limit        (cr_fccl_q),
      .granted_last        (granted_vl_q[v]),
      .granted_engine_last (granted_engine_q),
      .charge              (vl_charge_q[v]),
      .grant               (grant_vl[v]),
      .eligible            (vl_eligible[v]),
      .awaiting            (vl_awaiting[v]),
      .winner              (vl_winner[v]),
      .winner_blocks       (vl_winner_blocks[v]),
      .short_offer         (short_offer),
      .limit               (credit_limit[v]),
      .sent                (credit_sent[v])
    );
  end

  // ARBITRATION TABLES
  logic        high_write;
  logic        low_write;
  logic [5:0]  entry_index;
  logic [11:0] entry_data;
  logic [15:0] high_read;
  logic [15:0] low_read;
  logic [7:0]  high_limit;
  logic        high_any;
  logic        low_any;
  logic [7:0]  high_vl;
  logic [7:0]  low_vl;
  logic        serve_high;
  logic        serve_low;

  va_table #(.LOW(1'b0)) u_high (
    .clk          (clk),
    .rst_n        (rst_n),
    .vl_eligible  (vl_eligible),
    .vl_awaiting  (vl_awaiting),
    .any_eligible (high_any),
    .pick_vl      (high_vl),
    .serve        (serve_high),
    .last_blocks  (granted_blocks_q),
    .cfg_write    (high_write),
    .cfg_index    (entry_index),
    .cfg_entry    (entry_data),
    .cfg_read     (high_read)
  );

  va_table #(.LOW(1'b1)) u_low (
    .clk          (clk),
    .rst_n        (rst_n),
    .vl_eligible  (vl_eligible),
    .vl_awaiting  (vl_awaiting),
    .any_eligible (low_any),
    .pick_vl      (low_vl),
    .serve        (serve_low),
    .last_blocks  (granted_blocks_q),
    .cfg_write    (low_write),
    .cfg_index    (entry_index),
    .cfg_entry    (entry_data),
    .cfg_read     (low_read)
  );

  // DECISION
  logic room;
  logic decide;
  logic vl15_q;

  va_select u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .sched_en         (sched_en_q),
    .room             (room),
    .vl15_pending     (vl15_full),
    .high_limit       (high_limit),
    .high_any         (high_any),
    .high_vl          (high_vl),
    .low_any          (low_any),
    .low_vl           (low_vl),
    .vl_winner        (vl_winner),
    .vl_winner_blocks (vl_winner_blocks),
    .serve_high       (serve_high),
    .serve_low        (serve_low),
    .grant_vl         (grant_vl),
    .grant_lane       (grant_lane),
    .take_vl15        (take_vl15),
    .decide           (decide),
    .granted_vl_q     (granted_vl_q),
    .granted_engine_q (granted_engine_q),
    .granted_blocks_q (granted_blocks_q),
    .vl_charge_q      (vl_charge_q),
    .vl15_q           (vl15_q)
  );

  // DESCRIPTOR
  logic [29:0] slot;
  logic [1:0]  engine_index;
  logic [2:0]  vl_index;
  logic [26:0] sequence_count;
  logic        push;
  logic [63:0] push_data;

  always_comb begin
    slot         = 30'd0;
    engine_index = 2'd0;
    vl_index     = 3'd0;
    for (int e = 0; e < 4; e++) begin
      slot         = slot | granted_slot[e];
      engine_index = engine_index | (granted_engine_q[e] ? 2'(e) : 2'd0);
    end
    for (int v = 0; v < 8; v++) begin
      vl_index = vl_index | (granted_vl_q[v] ? 3'(v) : 3'd0);
    end
  end

  assign push = vl15_q || (granted_vl_q != 8'd0);

  always_comb begin
    if (vl15_q) begin
      push_data = {sequence_count, 1'b1, 4'd15, vl15_hold[19:13], vl15_hold[12:0], 12'd0};
    end else begin
      push_data = {sequence_count, slot[0], 1'b0, vl_index, slot[29:23], 13'(slot[22:11]) + 13'd1, engine_index, slot[10:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sequence_count <= 27'd0;
    end else begin
      sequence_count <= sequence_count + 27'(push);
    end
  end

  va_desc_fifo u_fifo (
    .clk        (clk),
    .scan_en     (scan_en),
    .rst_n      (rst_n),
    .decide     (decide),
    .room       (room),
    .push       (push),
    .push_data  (push_data),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data)
  );

  // CONFIGURATION
  va_config u_config (
    .clk          (clk),
    .rst_n        (rst_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .high_write   (high_write),
    .low_write    (low_write),
    .entry_index  (entry_index),
    .entry_data   (entry_data),
    .high_read    (high_read),
    .low_read     (low_read),
    .credit_limit (credit_limit),
    .credit_sent  (credit_sent),
    .high_limit   (high_limit)
  );

endmodule
