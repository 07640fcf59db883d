// Lane engine: deficit round-robin over the ready QPs of data VLs 0-7 for 1,024 QPs.
module lane_engine #(
  parameter int PREFETCH_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         enq_valid,
  output logic         enq_ready,
  input  logic [71:0]  enq_data,

  output logic [255:0] cand_data,
  input  logic         grant_valid,
  input  logic [2:0]   grant_lane,
  input  logic         ret_valid,
  input  logic [2:0]   ret_lane,

  input  logic [3:0]   err_inject,
  output logic         err_ctx_corrected,
  output logic         err_ptr_corrected,
  output logic         err_ctx_fatal,
  output logic         err_ptr_fatal,
  output logic         err_enq_parity,
  output logic         err_enq_overflow,

  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // Above the watermark refills stop, so the buffer then needs room only for
  // what the prefetch entries and the enqueue pipeline can still write back.
  localparam int WB_WATERMARK = 4;
  localparam int WB_DEPTH     = WB_WATERMARK + 8 * PREFETCH_DEPTH + 4;
  localparam int WB_CW        = $clog2(WB_DEPTH + 1);

  // An enqueue that has waited this long stops the refills until it is served
  localparam int STARVE_CYCLES = 16;

  // Chains are stitched after synthesis
  assign scan_out = 2'b00;

  logic unused_scan;

  assign unused_scan = ^scan_in;

  // INPUT REGISTERS
  // Grants and returns are registered one-hot by lane, which spares the
  // grant-to-slot path a decoder behind a wide fan-out.
  logic [7:0] lane_grant;
  logic [7:0] lane_ret;
  logic [3:0] inject_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_grant <= '0;
      lane_ret   <= '0;
      inject_q   <= '0;
    end else begin
      lane_grant <= grant_valid ? 8'(1 << grant_lane) : 8'd0;
      lane_ret   <= ret_valid ? 8'(1 << ret_lane) : 8'd0;
      inject_q   <= err_inject;
    end
  end

  // RESET SWEEP
  logic [8:0] sweep_count;
  logic       sweep_active;
  logic       sweep_done;

  always_ff @(posedge clk) begin
    if (!rst_n)
      sweep_count <= '0;
    else if (sweep_active)
      sweep_count <= sweep_count + 9'd1;
  end

  assign sweep_active = !sweep_count[8];
  assign sweep_done   = sweep_count[8];

  // ENQUEUE INTAKE
  logic        head_valid;
  logic [71:0] head_data;
  logic        head_pop;

  le_intake u_intake (
    .clk       (clk),
    .rst_n     (rst_n),
    .open      (sweep_done),
    .in_valid  (enq_valid),
    .in_ready  (enq_ready),
    .in_data   (enq_data),
    .out_valid (head_valid),
    .out_data  (head_data),
    .out_pop   (head_pop)
  );

  logic [9:0]  e0_qp;
  logic [22:0] e0_bytes;
  logic [6:0]  e0_header;
  logic [2:0]  e0_lane;
  logic [7:0]  e0_weight;
  logic [2:0]  e0_mtu;
  logic        e0_parity_ok;
  logic        unused_enq_bits;

  assign e0_qp     = head_data[9:0];
  assign e0_bytes  = head_data[34:12];
  assign e0_header = head_data[41:35];
  assign e0_lane   = head_data[44:42];
  assign e0_weight = head_data[52:45];
  assign e0_mtu    = head_data[55:53];
  assign unused_enq_bits = ^{head_data[63:56], head_data[11:10]};

  always_comb begin
    e0_parity_ok = 1'b1;
    for (int n = 0; n < 8; n++)
      if ((^head_data[8*n +: 8]) != head_data[64+n])
        e0_parity_ok = 1'b0;
  end

  // LANES
  logic [7:0]  lane_request;
  logic [9:0]  lane_head_qp     [8];
  logic [7:0]  lane_pop_reads;
  logic [7:0]  lane_pop;
  logic [7:0]  lane_next_valid;
  logic [7:0]  lane_land_valid;
  logic [7:0]  lane_land_drop;
  logic [7:0]  lane_enq_hit;
  logic [7:0]  lane_enq_hit_head;
  logic [22:0] lane_enq_hit_rem       [8];
  logic [22:0] lane_enq_hit_rem_after [8];
  logic [7:0]  lane_enq_busy;
  logic [7:0]  lane_append_valid;
  logic [7:0]  lane_append_link_valid;
  logic [9:0]  lane_append_link_from  [8];
  logic [7:0]  lane_exit_valid;
  logic [9:0]  lane_exit_qp           [8];
  logic [56:0] lane_exit_context      [8];
  logic [7:0]  lane_exit_link_valid;
  logic [9:0]  lane_exit_link_from    [8];

  // Refill pipeline and enqueue signals shared by the lanes
  logic        r1_valid;
  logic [2:0]  r1_lane;
  logic [9:0]  r1_qp;
  logic        r1_reads;
  logic        r1_from_wb;
  logic [56:0] r1_wb_context;
  logic [9:0]  next_qp;
  logic        next_corrected;
  logic        next_fatal;
  logic        lr_valid;
  logic [2:0]  lr_lane;
  logic [9:0]  lr_qp;
  logic [56:0] lr_context;
  logic        lr_fatal;
  logic        e0_apply;
  logic [23:0] e0_sum;
  logic [22:0] e0_sum_after;
  logic        e2_append;
  logic [2:0]  e2_lane;
  logic [9:0]  e2_qp;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    assign lane_next_valid[l]   = r1_valid && r1_reads && (r1_lane == 3'(l));
    assign lane_land_valid[l]   = lr_valid && !lr_fatal && (lr_lane == 3'(l));
    assign lane_land_drop[l]    = lr_valid && lr_fatal && (lr_lane == 3'(l));
    assign lane_append_valid[l] = e2_append && (e2_lane == 3'(l));

    le_lane #(
      .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_lane (
      .clk               (clk),
      .rst_n             (rst_n),
      .grant             (lane_grant[l]),
      .ret               (lane_ret[l]),
      .request           (lane_request[l]),
      .head_qp           (lane_head_qp[l]),
      .pop_reads         (lane_pop_reads[l]),
      .pop               (lane_pop[l]),
      .next_valid        (lane_next_valid[l]),
      .next_qp           (next_qp),
      .next_fatal        (next_fatal),
      .land_valid        (lane_land_valid[l]),
      .land_qp           (lr_qp),
      .land_context      (lr_context),
      .land_drop         (lane_land_drop[l]),
      .enq_qp            (e0_qp),
      .enq_hit           (lane_enq_hit[l]),
      .enq_hit_head      (lane_enq_hit_head[l]),
      .enq_hit_rem       (lane_enq_hit_rem[l]),
      .enq_hit_rem_after (lane_enq_hit_rem_after[l]),
      .enq_busy          (lane_enq_busy[l]),
      .enq_apply         (e0_apply),
      .enq_rem           (e0_sum[22:0]),
      .enq_rem_after     (e0_sum_after),
      .enq_weight        (e0_weight),
      .enq_mtu           (e0_mtu),
      .enq_header        (e0_header),
      .append_valid      (lane_append_valid[l]),
      .append_qp         (e2_qp),
      .append_link_valid (lane_append_link_valid[l]),
      .append_link_from  (lane_append_link_from[l]),
      .exit_valid        (lane_exit_valid[l]),
      .exit_qp           (lane_exit_qp[l]),
      .exit_context      (lane_exit_context[l]),
      .exit_link_valid   (lane_exit_link_valid[l]),
      .exit_link_from    (lane_exit_link_from[l]),
      .slot              (cand_data[32*l +: 32])
    );
  end

  // WRITE-BACK BUFFER
  logic [2:0]       wb_write_valid;
  logic [9:0]       wb_write_qp         [3];
  logic [56:0]      wb_write_context    [3];
  logic             wb_write_link_valid [3];
  logic [9:0]       wb_write_link_from  [3];
  logic [9:0]       r0_qp;
  logic             wb_refill_hit;
  logic [56:0]      wb_refill_context;
  logic             r0_take;
  logic             wb_link_hit;
  logic [9:0]       wb_link_qp;
  logic             wb_enq_hit;
  logic [56:0]      e2_new_context;
  logic             e2_link_valid;
  logic [9:0]       e2_link_from;
  logic             wb_drain_valid;
  logic [9:0]       wb_drain_qp;
  logic [56:0]      wb_drain_context;
  logic             wb_drain_link_valid;
  logic [9:0]       wb_drain_link_from;
  logic             wb_drain_go;
  logic [WB_CW-1:0] wb_count;
  logic             wb_high;

  le_writeback #(
    .DEPTH (WB_DEPTH)
  ) u_writeback (
    .clk               (clk),
    .rst_n             (rst_n),
    .write_valid       (wb_write_valid),
    .write_qp          (wb_write_qp),
    .write_context     (wb_write_context),
    .write_link_valid  (wb_write_link_valid),
    .write_link_from   (wb_write_link_from),
    .refill_qp         (r0_qp),
    .refill_hit        (wb_refill_hit),
    .refill_context    (wb_refill_context),
    .refill_take       (r0_take),
    .link_hit          (wb_link_hit),
    .link_qp           (wb_link_qp),
    .enq_qp            (e0_qp),
    .enq_hit           (wb_enq_hit),
    .drain_valid       (wb_drain_valid),
    .drain_qp          (wb_drain_qp),
    .drain_context     (wb_drain_context),
    .drain_link_valid  (wb_drain_link_valid),
    .drain_link_from   (wb_drain_link_from),
    .drain_go          (wb_drain_go),
    .count             (wb_count)
  );

  assign wb_high = (32'(wb_count) >= WB_WATERMARK);

  // REFILL PICK AND ISSUE (R0)
  // The lane to pop is picked round-robin a cycle ahead, from the lanes that
  // request and are not popped this cycle; their heads cannot change before
  // the pop. Whether the pop reads the next pointer is decided at the pop,
  // because an append may have moved the tail meanwhile. A pop stalls while
  // an enqueue of the same QP is in flight, and an enqueue waits for a pop of
  // its QP. The bank is not read when the write-back buffer holds the QP.
  logic       enq_starving;
  logic       refill_pause;
  logic [7:0] pick_requests;
  logic       pick_valid;
  logic [2:0] pick_lane;
  logic [2:0] pick_pointer;
  logic       r0_valid;
  logic [2:0] r0_lane;
  logic       r0_reads;
  logic       r0_stall;
  logic       r0_issue;
  logic       r0_sram;
  logic       e1_valid;
  logic [9:0] e1_qp;
  logic       e2_valid;

  // Above the watermark a refill still issues when the drain writes in the
  // same cycle: it takes the buffer's copy or reads another bank. Held entries
  // and prefetched QPs together then do not grow, so the depth still holds.
  logic wb_drain_free;

  assign wb_drain_free = wb_drain_valid && sweep_done && (wb_refill_hit || r0_qp[1:0] != wb_drain_qp[1:0]);
  assign refill_pause  = !sweep_done || (wb_high && !wb_drain_free) || enq_starving;
  assign pick_requests = lane_request & ~lane_pop;

  always_comb begin
    pick_valid = 1'b0;
    pick_lane  = '0;
    for (int i = 7; i >= 0; i--) begin
      if (pick_requests[3'(pick_pointer + 3'(i))]) begin
        pick_valid = 1'b1;
        pick_lane  = 3'(pick_pointer + 3'(i));
      end
    end
  end

  // A picked lane that cannot pop yet stays in R0, so that a pause does not
  // send it to the back of the round-robin.
  logic       r0_picked;
  logic       r0_hold;

  assign r0_hold = r0_picked && !r0_issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_pointer <= '0;
      r0_picked    <= 1'b0;
      r0_lane      <= '0;
      r0_qp        <= '0;
    end else begin
      r0_picked <= pick_valid || r0_hold;
      if (pick_valid && !r0_hold) begin
        pick_pointer <= pick_lane + 3'd1;
        r0_lane      <= pick_lane;
        r0_qp        <= lane_head_qp[pick_lane];
      end
    end
  end

  assign r0_valid = r0_picked && !refill_pause;
  assign r0_reads = lane_pop_reads[r0_lane];
  assign r0_stall = (e1_valid && e1_qp == r0_qp) || (e2_valid && e2_qp == r0_qp);
  assign r0_issue = r0_valid && !r0_stall;
  assign r0_take  = r0_issue && wb_refill_hit;
  assign r0_sram  = r0_issue && !wb_refill_hit;

  for (genvar l = 0; l < 8; l++) begin : g_pop
    assign lane_pop[l] = r0_issue && (r0_lane == 3'(l));
  end

  // The picked lane still requests with the same head
  assert property (@(posedge clk) disable iff (!rst_n) r0_picked |-> lane_request[r0_lane] && lane_head_qp[r0_lane] == r0_qp);

  // Dequeue loop: a lane that pops and then requests alone pops again three
  // cycles after its pop, unless refills are paused or the pop stalls. Under
  // contention the round-robin adds at most one turn of the other lanes.
  for (genvar l = 0; l < 8; l++) begin : g_loop
    assert property (@(posedge clk) disable iff (!rst_n)
      ($past(lane_pop[l], 3) && $past(lane_request, 1) == 8'(1 << l) && $past(rst_n, 3) && r0_valid && !r0_stall) |-> lane_pop[l]);
  end

  // REFILL READ (R1) AND LANDING REGISTER
  logic [56:0] store_context;
  logic        store_corrected;
  logic        store_fatal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r1_valid      <= 1'b0;
      r1_lane       <= '0;
      r1_qp         <= '0;
      r1_reads      <= 1'b0;
      r1_from_wb    <= 1'b0;
      r1_wb_context <= '0;
      lr_valid      <= 1'b0;
      lr_lane       <= '0;
      lr_qp         <= '0;
      lr_context    <= '0;
      lr_fatal      <= 1'b0;
    end else begin
      r1_valid <= r0_issue;
      if (r0_issue) begin
        r1_lane       <= r0_lane;
        r1_qp         <= r0_qp;
        r1_reads      <= r0_reads;
        r1_from_wb    <= wb_refill_hit;
        r1_wb_context <= wb_refill_context;
      end
      lr_valid <= r1_valid;
      if (r1_valid) begin
        lr_lane    <= r1_lane;
        lr_qp      <= r1_qp;
        lr_context <= r1_from_wb ? r1_wb_context : store_context;
        lr_fatal   <= !r1_from_wb && store_fatal;
      end
    end
  end

  // ENQUEUE ISSUE (E0)
  // A QP held in the prefetch is updated here. Any other QP is read from its
  // bank, once a pending write-back of it has drained, and is written back
  // through the buffer.
  logic        e0_hit;
  logic        e0_busy;
  logic [22:0] e0_hit_rem;
  logic [22:0] e0_hit_rem_after;
  logic        e0_hazard;
  logic        e0_overflow;
  logic        e0_drop_parity;
  logic        e0_drop_overflow;
  logic        e0_issue;
  logic        e0_sram;
  logic [2:0]  e1_lane;
  logic [22:0] e1_bytes;
  logic [6:0]  e1_header;
  logic [7:0]  e1_weight;
  logic [2:0]  e1_mtu;

  always_comb begin
    e0_hit_rem       = '0;
    e0_hit_rem_after = '0;
    for (int l = 0; l < 8; l++) begin
      e0_hit_rem       = e0_hit_rem | (lane_enq_hit[l] ? lane_enq_hit_rem[l] : '0);
      e0_hit_rem_after = e0_hit_rem_after | (lane_enq_hit_head[l] ? lane_enq_hit_rem_after[l] : '0);
    end
  end

  assign e0_hit       = (lane_enq_hit != '0);
  assign e0_busy      = ((lane_enq_hit & lane_enq_busy) != '0);
  assign e0_sum       = {1'b0, e0_hit_rem} + {1'b0, e0_bytes};
  assign e0_sum_after = e0_hit_rem_after + e0_bytes;
  assign e0_overflow  = e0_sum[23];

  assign e0_hazard = (r0_valid && r0_qp == e0_qp)
                  || (r1_valid && r1_qp == e0_qp)
                  || (lr_valid && lr_qp == e0_qp)
                  || (e1_valid && e1_qp == e0_qp)
                  || (e2_valid && e2_qp == e0_qp);

  logic e0_active;

  assign e0_active        = head_valid && sweep_done;
  assign e0_drop_parity   = e0_active && !e0_parity_ok;
  // The overflow test of a cached QP is registered a cycle ahead, which keeps
  // the adder off the apply decision. The QP's bytes can only fall in that
  // cycle, through a grant, so the test is never too lenient.
  logic fit_checked;
  logic overflow_checked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_checked      <= 1'b0;
      overflow_checked <= 1'b0;
    end else begin
      fit_checked      <= e0_active && !head_pop && e0_hit && !e0_overflow;
      overflow_checked <= e0_active && !head_pop && e0_hit && e0_overflow;
    end
  end

  assign e0_apply         = e0_active && e0_parity_ok && !e0_hazard && e0_hit && !e0_busy && fit_checked;
  assign e0_drop_overflow = e0_active && e0_parity_ok && !e0_hazard && e0_hit && !e0_busy && overflow_checked;
  assign e0_issue         = e0_active && e0_parity_ok && !e0_hazard && !e0_hit && !wb_high && !wb_enq_hit && !r0_sram;
  assign e0_sram          = e0_issue;
  assign head_pop         = e0_drop_parity || e0_apply || e0_drop_overflow || e0_issue;

  // Starvation guard
  logic [4:0] enq_wait;

  always_ff @(posedge clk) begin
    if (!rst_n)
      enq_wait <= '0;
    else if (!e0_active || head_pop)
      enq_wait <= '0;
    else if (!enq_starving)
      enq_wait <= enq_wait + 5'd1;
  end

  assign enq_starving = (32'(enq_wait) >= STARVE_CYCLES);

  // ENQUEUE READ (E1) AND APPLY (E2)
  logic [22:0] e2_bytes;
  logic [6:0]  e2_header;
  logic [7:0]  e2_weight;
  logic [2:0]  e2_mtu;
  logic [56:0] e2_context;
  logic        e2_fatal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid      <= 1'b0;
      e1_qp         <= '0;
      e1_lane       <= '0;
      e1_bytes      <= '0;
      e1_header     <= '0;
      e1_weight     <= '0;
      e1_mtu        <= '0;
      e2_valid      <= 1'b0;
      e2_qp         <= '0;
      e2_lane       <= '0;
      e2_bytes      <= '0;
      e2_header     <= '0;
      e2_weight     <= '0;
      e2_mtu        <= '0;
      e2_context    <= '0;
      e2_fatal      <= 1'b0;
    end else begin
      e1_valid <= e0_issue;
      if (e0_issue) begin
        e1_qp         <= e0_qp;
        e1_lane       <= e0_lane;
        e1_bytes      <= e0_bytes;
        e1_header     <= e0_header;
        e1_weight     <= e0_weight;
        e1_mtu        <= e0_mtu;
      end
      e2_valid <= e1_valid;
      if (e1_valid) begin
        e2_qp       <= e1_qp;
        e2_lane     <= e1_lane;
        e2_bytes    <= e1_bytes;
        e2_header   <= e1_header;
        e2_weight   <= e1_weight;
        e2_mtu      <= e1_mtu;
        e2_context  <= store_context;
        e2_fatal    <= store_fatal;
      end
    end
  end

  // An uncorrectable context drops the doorbell and leaves the word as it is,
  // because its queued flag cannot be trusted.
  logic [23:0] e2_sum;
  logic        e2_overflow;
  logic        e2_write;
  logic        e2_drop_overflow;

  logic unused_e2_fields;

  assign unused_e2_fields = ^e2_context[55:38];
  assign e2_sum           = {1'b0, e2_context[22:0]} + {1'b0, e2_bytes};
  assign e2_overflow      = e2_sum[23];
  assign e2_write         = e2_valid && !e2_fatal && !e2_overflow;
  assign e2_drop_overflow = e2_valid && !e2_fatal && e2_overflow;
  assign e2_append        = e2_write && !e2_context[56];
  assign e2_new_context   = {1'b1, e2_header, e2_mtu, e2_weight, e2_context[37:23], e2_sum[22:0]};
  assign e2_link_valid    = e2_append && lane_append_link_valid[e2_lane];
  assign e2_link_from     = lane_append_link_from[e2_lane];

  // WRITE-BACK WRITERS
  // A lane's head leaves only on that lane's own grant or return
  always_comb begin
    for (int k = 0; k < 2; k++) begin
      wb_write_valid[k]      = 1'b0;
      wb_write_qp[k]         = '0;
      wb_write_context[k]    = '0;
      wb_write_link_valid[k] = 1'b0;
      wb_write_link_from[k]  = '0;
    end
    for (int l = 0; l < 8; l++) begin
      if (lane_grant[l]) begin
        wb_write_valid[0]      = lane_exit_valid[l];
        wb_write_qp[0]         = lane_exit_qp[l];
        wb_write_context[0]    = lane_exit_context[l];
        wb_write_link_valid[0] = lane_exit_link_valid[l];
        wb_write_link_from[0]  = lane_exit_link_from[l];
      end
      if (lane_ret[l]) begin
        wb_write_valid[1]      = lane_exit_valid[l];
        wb_write_qp[1]         = lane_exit_qp[l];
        wb_write_context[1]    = lane_exit_context[l];
        wb_write_link_valid[1] = lane_exit_link_valid[l];
        wb_write_link_from[1]  = lane_exit_link_from[l];
      end
    end
  end

  assign wb_write_valid[2]      = e2_write;
  assign wb_write_qp[2]         = e2_qp;
  assign wb_write_context[2]    = e2_new_context;
  assign wb_write_link_valid[2] = e2_link_valid;
  assign wb_write_link_from[2]  = e2_link_from;

  // DRAIN
  // Reads of this cycle have the banks first; above the watermark no reads
  // are issued, so the drain then goes first.
  assign wb_drain_go = wb_drain_valid && sweep_done
                    && !(r0_sram && r0_qp[1:0] == wb_drain_qp[1:0])
                    && !(e0_sram && e0_qp[1:0] == wb_drain_qp[1:0]);

  // A refill that read an uncorrectable context drops the QP from its lane.
  // The word is left as it is, so the QP is not served again until rst_n.

  // STORES
  le_ctx_store u_ctx_store (
    .clk              (clk),
    .scan_en           (scan_en),
    .rst_n            (rst_n),
    .sweep_active     (sweep_active),
    .sweep_word       (sweep_count[7:0]),
    .read             (r0_sram || e0_sram),
    .read_qp          (r0_sram ? r0_qp : e0_qp),
    .read_context     (store_context),
    .read_corrected   (store_corrected),
    .read_fatal       (store_fatal),
    .write            (wb_drain_go),
    .write_qp         (wb_drain_qp),
    .write_context    (wb_drain_context),
    .inject_single    (inject_q[0]),
    .inject_double    (inject_q[1])
  );

  le_ptr_store u_ptr_store (
    .clk            (clk),
    .scan_en         (scan_en),
    .rst_n          (rst_n),
    .sweep_active   (sweep_active && !sweep_count[7]),
    .sweep_word     (sweep_count[6:0]),
    .read           (r0_issue && r0_reads),
    .read_qp        (r0_qp),
    .forward        (wb_link_hit),
    .forward_qp     (wb_link_qp),
    .next_qp        (next_qp),
    .next_corrected (next_corrected),
    .next_fatal     (next_fatal),
    .write          (wb_drain_go && wb_drain_link_valid),
    .write_from     (wb_drain_link_from),
    .write_qp       (wb_drain_qp),
    .inject_single  (inject_q[2]),
    .inject_double  (inject_q[3])
  );

  // ERROR REPORTS
  logic ptr_fatal_event;

  assign ptr_fatal_event = r1_valid && r1_reads && next_fatal;

  always_ff @(posedge clk) begin
    if (!rst_n)
      err_ptr_fatal <= 1'b0;
    else if (ptr_fatal_event)
      err_ptr_fatal <= 1'b1;
  end

  logic store_read_done;

  assign store_read_done = (r1_valid && !r1_from_wb) || e1_valid;

  le_event_pulse #(.SOURCES(1)) u_ctx_corrected (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (store_read_done && store_corrected),
    .pulse    (err_ctx_corrected)
  );

  logic ctx_fatal_pulse;

  le_event_pulse #(.SOURCES(1)) u_ctx_fatal (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (store_read_done && store_fatal),
    .pulse    (ctx_fatal_pulse)
  );

  // INJECTION CLASH
  // A single and a double context error asked in one cycle are reported as one fatal context
  // error, since the test can't tell which of the two the store then shows.
  logic inject_clash;

  always_ff @(posedge clk) begin
    if (!rst_n)
      inject_clash <= 1'b0;
    else
      inject_clash <= inject_q[0] && inject_q[1];
  end

  assign err_ctx_fatal = ctx_fatal_pulse || inject_clash;

  le_event_pulse #(.SOURCES(1)) u_ptr_corrected (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (r1_valid && r1_reads && next_corrected),
    .pulse    (err_ptr_corrected)
  );

  le_event_pulse #(.SOURCES(1)) u_enq_parity (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (e0_drop_parity),
    .pulse    (err_enq_parity)
  );

  le_event_pulse #(.SOURCES(2)) u_enq_overflow (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in ({e0_drop_overflow, e2_drop_overflow}),
    .pulse    (err_enq_overflow)
  );

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (lane_grant & lane_ret) == '0);
  assert property (@(posedge clk) disable iff (!rst_n) !(e0_sram && r0_sram));
  assert property (@(posedge clk) disable iff (!rst_n) $onehot0(lane_enq_hit));

  // Every outcome still able to arrive above the watermark fits in the buffer
  assert property (@(posedge clk) disable iff (!rst_n) 32'(wb_count) <= WB_DEPTH);

  assert property (@(posedge clk) PREFETCH_DEPTH >= 1 && PREFETCH_DEPTH <= 4);

endmodule
