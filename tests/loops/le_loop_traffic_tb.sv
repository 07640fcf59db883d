`timescale 1ns/1ps

// Loops of one lane engine, measured at its pins under traffic whose QPs all share one context bank.
module le_loop_traffic_tb #(
  parameter int PREFETCH_DEPTH = 2
);

  localparam int LANES        = 8;
  localparam int QPS_PER_LANE = 6;
  localparam int QPS          = LANES * QPS_PER_LANE;
  localparam int MAX_BYTES    = 8388607;
  localparam int HIST         = 64;        // the last bucket holds this many cycles or more

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enq_valid = 1'b0;
  logic         enq_ready;
  logic [71:0]  enq_data = '0;
  logic [255:0] cand_data;
  logic         grant_valid = 1'b0;
  logic [2:0]   grant_lane = '0;
  logic         ret_valid = 1'b0;
  logic [2:0]   ret_lane = '0;
  logic         err_ctx_corrected;
  logic         err_ptr_corrected;
  logic         err_ctx_fatal;
  logic         err_ptr_fatal;
  logic         err_enq_parity;
  logic         err_enq_overflow;
  logic [1:0]   scan_out;

  lane_engine #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .enq_valid         (enq_valid),
    .enq_ready         (enq_ready),
    .enq_data          (enq_data),
    .cand_data         (cand_data),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .ret_valid         (ret_valid),
    .ret_lane          (ret_lane),
    .err_inject        (4'd0),
    .err_ctx_corrected (err_ctx_corrected),
    .err_ptr_corrected (err_ptr_corrected),
    .err_ctx_fatal     (err_ctx_fatal),
    .err_ptr_fatal     (err_ptr_fatal),
    .err_enq_parity    (err_enq_parity),
    .err_enq_overflow  (err_enq_overflow),
    .scan_en           (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  always #0.588 clk = ~clk;

  // LANES WITH OTHER QPS
  // A lane holds a QP besides its head in its list, in a refill or in a waiting entry. This is read inside the
  // engine, since the pins do not show when an enqueued QP has been listed.
  logic [7:0] lane_others;

  for (genvar l = 0; l < 8; l++) begin : g_others
    assign lane_others[l] = dut.g_lane[l].u_lane.list_valid || (dut.g_lane[l].u_lane.inflight != '0)
                         || (dut.g_lane[l].u_lane.wait_count != '0);
  end

  // RUN SETTINGS
  int          seed = 1;
  int unsigned run_cycles = 100000;
  int          bank = 1;
  int          enq_percent = 60;
  int          ret_percent = 60;
  int          grant_delay = 3;            // cycles from an offer's first cycle on cand_data to its outcome on the pins
  int          message_bytes = 8000;
  int unsigned checkpoints = 10;

  int unsigned cycle = 0;
  int          errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 40)
      $display("ERROR cycle %0d %s", cycle, msg);
    if (errors == 41)
      $display("ERROR further errors not printed");
  endfunction

  // QUEUE PAIRS
  // QP i is on lane i % 8. Its bytes are those taken on the enqueue port less the lengths granted.
  int          qp_number [QPS];
  int          qp_index  [1024];
  int unsigned qp_bytes  [QPS];

  // LANE STATE AT THE PINS
  logic [31:0] offer      [LANES];         // the live offer, frozen until its outcome
  bit          live       [LANES];
  int unsigned shown      [LANES];         // first cycle of the live offer on cand_data
  bit          promised   [LANES];         // outcome driven, not yet on the pins
  bit          flipping   [LANES];         // outcome on the pins, slot change due
  int unsigned outcome_at [LANES];
  logic [31:0] outcome_slot [LANES];

  // LOOPS
  // Kind 0 starts at a grant and kind 1 at a return. A loop runs from the cycle its outcome is on the pins to
  // the first cycle of the lane's next valid offer on cand_data.
  string       kind_name [2] = '{"grant", "return"};
  bit          judging    [LANES];         // outcome on the pins in the last cycle, loop not yet opened
  bit          open_loop  [LANES];
  int          open_kind  [LANES];
  int unsigned open_from  [LANES];
  int          open_qp    [LANES];
  int unsigned closed     [2];
  int unsigned longest    [2];
  int          longest_lane [2];
  int          longest_qp [2];
  int unsigned longest_from [2];
  int unsigned longest_to [2];
  int unsigned lane_closed  [2][LANES];
  int unsigned lane_longest [2][LANES];
  int unsigned hist [2][HIST + 1];
  int unsigned unmeasured [2];             // outcomes on lanes without another QP

  // TRAFFIC COUNTS
  int unsigned grants = 0;
  int unsigned returns = 0;
  int unsigned enq_cycles = 0;             // cycles with enq_valid
  int unsigned enqueues = 0;
  int unsigned new_messages = 0;
  int unsigned additions = 0;
  int unsigned skipped_full = 0;           // draws that would pass the byte limit
  int unsigned both_cycles = 0;            // cycles with a grant and a return
  int unsigned empty_slot_cycles = 0;

  function automatic void close_loop(int lane, int unsigned now);
    int kind;
    int unsigned pins;
    kind = open_kind[lane];
    pins = now - open_from[lane];
    open_loop[lane] = 1'b0;
    closed[kind]++;
    lane_closed[kind][lane]++;
    hist[kind][(pins < HIST) ? pins : HIST]++;
    if (pins > lane_longest[kind][lane])
      lane_longest[kind][lane] = pins;
    if (pins > longest[kind]) begin
      longest[kind]      = pins;
      longest_lane[kind] = lane;
      longest_qp[kind]   = open_qp[lane];
      longest_from[kind] = open_from[lane];
      longest_to[kind]   = now;
    end
  endfunction

  // ENQUEUE BUS
  function automatic logic [71:0] enqueue_word(int qp, int lane, int bytes, int header, int weight, int mtu);
    logic [71:0] word;
    word = '0;
    word[11:0]  = 12'(qp);
    word[34:12] = 23'(bytes);
    word[41:35] = 7'(header);
    word[44:42] = 3'(lane);
    word[52:45] = 8'(weight);
    word[55:53] = 3'(mtu);
    for (int n = 0; n < 8; n++)
      word[64 + n] = ^word[8*n +: 8];
    return word;
  endfunction

  // OBSERVE AND DRIVE
  // Every step reads the pins in the middle of a cycle and chooses the inputs of the next one, which are applied
  // on its rising edge.
  logic        next_enq_valid = 1'b0;
  logic [71:0] next_enq_data = '0;
  logic        next_grant_valid = 1'b0;
  logic [2:0]  next_grant_lane = '0;
  logic        next_ret_valid = 1'b0;
  logic [2:0]  next_ret_lane = '0;

  always @(posedge clk) begin
    enq_valid   <= next_enq_valid;
    enq_data    <= next_enq_data;
    grant_valid <= next_grant_valid;
    grant_lane  <= next_grant_lane;
    ret_valid   <= next_ret_valid;
    ret_lane    <= next_ret_lane;
  end

  task automatic step();
    int grant_pick;
    int ret_pick;
    int first;
    int eligible [$];

    // Loops of the outcomes of the last cycle, which the lanes took in this one
    for (int lane = 0; lane < LANES; lane++)
      if (judging[lane]) begin
        judging[lane] = 1'b0;
        if (lane_others[lane])
          open_loop[lane] = 1'b1;
        else
          unmeasured[open_kind[lane]]++;
      end

    // Outcomes on the pins in this cycle
    for (int k = 0; k < 2; k++) begin
      int          lane;
      int          index;
      int          length;
      logic [31:0] slot;
      if (!(k == 0 ? grant_valid : ret_valid))
        continue;
      lane = (k == 0) ? int'(grant_lane) : int'(ret_lane);
      slot = offer[lane];
      if (!promised[lane] || !slot[0])
        fail($sformatf("%s of lane %0d without a live offer", kind_name[k], lane));
      promised[lane]     = 1'b0;
      flipping[lane]     = 1'b1;
      outcome_at[lane]   = cycle;
      outcome_slot[lane] = slot;
      index  = qp_index[slot[12:3]];
      length = int'(slot[24:13]) + 1;
      if (index < 0 || index % LANES != lane) begin
        fail($sformatf("lane %0d offers QP %0d, which is not one of its QPs", lane, slot[12:3]));
        continue;
      end
      judging[lane]   = 1'b1;
      open_kind[lane] = k;
      open_from[lane] = cycle;
      open_qp[lane]   = int'(slot[12:3]);
      if (k == 0) begin
        grants++;
        if (length > qp_bytes[index])
          fail($sformatf("grant of %0d bytes of QP %0d, which holds %0d", length, slot[12:3], qp_bytes[index]));
        qp_bytes[index] = (length > qp_bytes[index]) ? 0 : qp_bytes[index] - length;
      end else begin
        returns++;
      end
    end
    if (grant_valid && ret_valid)
      both_cycles++;

    // Enqueue taken in this cycle
    if (enq_valid)
      enq_cycles++;
    if (enq_valid && enq_ready) begin
      int index;
      index = qp_index[enq_data[9:0]];
      enqueues++;
      if (qp_bytes[index] == 0) begin
        new_messages++;
      end else begin
        additions++;
      end
      qp_bytes[index] += int'(enq_data[34:12]);
    end

    // Slots on cand_data in this cycle
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] slot;
      slot = cand_data[32*lane +: 32];
      if (!slot[0])
        empty_slot_cycles++;
      if (flipping[lane]) begin
        if (cycle == outcome_at[lane] + 1 && slot != outcome_slot[lane])
          fail($sformatf("lane %0d slot changed in the first cycle after its outcome", lane));
        if (cycle < outcome_at[lane] + 2)
          continue;
        flipping[lane] = 1'b0;
        if (slot[1] == outcome_slot[lane][1]) begin
          fail($sformatf("lane %0d slot tag not inverted on the second edge after its outcome", lane));
          continue;
        end
        live[lane] = 1'b0;
      end else if (live[lane] || promised[lane]) begin
        if (slot != offer[lane])
          fail($sformatf("lane %0d offer changed without an outcome (%h to %h)", lane, offer[lane], slot));
        continue;
      end
      if (slot[0]) begin
        live[lane]  = 1'b1;
        offer[lane] = slot;
        shown[lane] = cycle;
        if (open_loop[lane])
          close_loop(lane, cycle);
      end
    end

    // Event pulses: the traffic is legal and injects no error
    if (err_ctx_corrected || err_ptr_corrected || err_ctx_fatal || err_ptr_fatal || err_enq_parity || err_enq_overflow)
      fail($sformatf("error output raised: ctx corrected %b, ptr corrected %b, ctx fatal %b, ptr fatal %b, parity %b, overflow %b",
                     err_ctx_corrected, err_ptr_corrected, err_ctx_fatal, err_ptr_fatal, err_enq_parity, err_enq_overflow));

    // Outcomes of the next cycle: the oldest offer that has waited is granted, and another is returned
    first = $urandom_range(LANES - 1);
    for (int i = 0; i < LANES; i++) begin
      int lane;
      lane = (first + i) % LANES;
      if (live[lane] && !promised[lane] && !flipping[lane] && shown[lane] + grant_delay <= cycle + 1)
        eligible.push_back(lane);
    end
    grant_pick = -1;
    foreach (eligible[i])
      if (grant_pick < 0 || shown[eligible[i]] < shown[grant_pick])
        grant_pick = eligible[i];
    ret_pick = -1;
    if (eligible.size() > 1 && $urandom_range(99) < ret_percent) begin
      ret_pick = eligible[$urandom_range(eligible.size() - 1)];
      while (ret_pick == grant_pick)
        ret_pick = eligible[$urandom_range(eligible.size() - 1)];
    end
    next_grant_valid = (grant_pick >= 0);
    next_grant_lane  = 3'((grant_pick >= 0) ? grant_pick : 0);
    next_ret_valid   = (ret_pick >= 0);
    next_ret_lane    = 3'((ret_pick >= 0) ? ret_pick : 0);
    if (grant_pick >= 0)
      promised[grant_pick] = 1'b1;
    if (ret_pick >= 0)
      promised[ret_pick] = 1'b1;

    // Enqueue of the next cycle: held until taken, then a new one in enq_percent of the cycles
    if (!enq_valid || enq_ready) begin
      bit present;
      present = 1'b0;
      if ($urandom_range(99) < enq_percent) begin
        int index;
        int bytes;
        index = $urandom_range(QPS - 1);
        bytes = $urandom_range(message_bytes, 1);
        if (qp_bytes[index] + bytes <= MAX_BYTES) begin
          present = 1'b1;
          next_enq_data = enqueue_word(qp_number[index], index % LANES, bytes, $urandom_range(127),
                                       $urandom_range(255, 1), $urandom_range(5, 1));
        end else begin
          skipped_full++;
        end
      end
      next_enq_valid = present;
    end
  endtask

  // REPORT
  task automatic report();
    int unsigned open_count [2];
    int unsigned open_longest [2];
    open_count   = '{default: 0};
    open_longest = '{default: 0};
    for (int lane = 0; lane < LANES; lane++)
      if (open_loop[lane]) begin
        open_count[open_kind[lane]]++;
        if (cycle + 1 - open_from[lane] > open_longest[open_kind[lane]])
          open_longest[open_kind[lane]] = cycle + 1 - open_from[lane];
      end

    $display("LOOPS traffic depth %0d seed %0d cycles %0d bank %0d grants %0d returns %0d both %0d enqueues %0d new %0d added %0d enq_valid %0d skipped %0d empty_slots %0d",
             PREFETCH_DEPTH, seed, cycle, bank, grants, returns, both_cycles, enqueues, new_messages, additions, enq_cycles,
             skipped_full, empty_slot_cycles);
    for (int k = 0; k < 2; k++) begin
      string line;
      if (closed[k] == 0)
        $display("LOOPS %s closed 0 max none unmeasured %0d", kind_name[k], unmeasured[k]);
      else
        $display("LOOPS %s closed %0d max %0d lane %0d qp %0d from %0d to %0d unmeasured %0d", kind_name[k], closed[k],
                 longest[k], longest_lane[k], longest_qp[k], longest_from[k], longest_to[k], unmeasured[k]);
      $display("LOOPS %s open %0d longest %0d", kind_name[k], open_count[k], open_longest[k]);
      line = $sformatf("LOOPS %s lanes", kind_name[k]);
      for (int lane = 0; lane < LANES; lane++)
        line = {line, $sformatf(" %0d:%0d/%0d", lane, lane_longest[k][lane], lane_closed[k][lane])};
      $display("%s", line);
      line = $sformatf("LOOPS %s histogram", kind_name[k]);
      for (int n = 0; n < HIST; n++)
        if (hist[k][n] != 0)
          line = {line, $sformatf(" %0d:%0d", n, hist[k][n])};
      $display("%s %0d+:%0d", line, HIST, hist[k][HIST]);
    end
  endtask

  // RUN
  initial begin
    int taken [256];
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("bank=%d", bank));
    void'($value$plusargs("enq_percent=%d", enq_percent));
    void'($value$plusargs("ret_percent=%d", ret_percent));
    void'($value$plusargs("grant_delay=%d", grant_delay));
    void'($value$plusargs("message_bytes=%d", message_bytes));
    void'($urandom(seed));

    // 48 QPs of one bank, picked at random and dealt to the lanes in turn
    for (int q = 0; q < 1024; q++)
      qp_index[q] = -1;
    taken = '{default: 0};
    for (int i = 0; i < QPS; i++) begin
      int word;
      do
        word = $urandom_range(255);
      while (taken[word]);
      taken[word]  = 1;
      qp_number[i] = 4 * word + bank;
      qp_index[qp_number[i]] = i;
      qp_bytes[i]  = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      live[lane]      = 1'b0;
      promised[lane]  = 1'b0;
      flipping[lane]  = 1'b0;
      judging[lane]   = 1'b0;
      open_loop[lane] = 1'b0;
      offer[lane]     = '0;
    end
    for (int k = 0; k < 2; k++) begin
      closed[k]     = 0;
      longest[k]    = 0;
      unmeasured[k] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        lane_closed[k][lane]  = 0;
        lane_longest[k][lane] = 0;
      end
      for (int n = 0; n <= HIST; n++)
        hist[k][n] = 0;
    end

    // Reset, then the store sweep until the engine takes enqueues
    repeat (8) @(posedge clk);
    rst_n <= 1'b1;
    while (!enq_ready) begin
      @(negedge clk);
      if (cycle++ > 1000) begin
        fail("enq_ready not raised after the sweep");
        break;
      end
    end

    cycle = 0;
    while (cycle < run_cycles) begin
      @(negedge clk);
      cycle++;
      step();
      if (run_cycles >= checkpoints && cycle % (run_cycles / checkpoints) == 0)
        $display("LOOPS at %0d grant max %0d return max %0d", cycle, longest[0], longest[1]);
    end

    report();
    $display("LOOPS end");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
