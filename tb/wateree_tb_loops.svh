  // LOOP MONITORS
  // Both loops are watched at the partition pins, by the events of the interface's section Partition ports:
  //   dequeue           a grant on the engine's grant_valid and grant_lane (the lane's candidate was issued)
  //   grant or return   the arbiter's leN_grant_* or leN_ret_* outputs
  //   next candidate    the lane's slot on cand_data (engine) or leN_cand (arbiter), valid, after its tag has flipped
  // A new offer on the bus in cycle c is taken by the arbiter's input register in c and its first stage in c + 1,
  // and may be granted in c + 2, so a loop closes 3 cycles after the offer is on the bus. Both loops count from
  // the decision, one cycle before the outcome is on the pins, as the loop table does.
  localparam int LOOP_DEQUEUE_BOUND = 5;
  localparam int LOOP_GRANT_BOUND   = 6;
  localparam int LOOP_ARBITER       = 3;

  // An enqueue is taken as ready work only once it has had time to pass the enqueue stages and a refill: two
  // waits of the bounded enqueue wait (16 cycles, 3 of collision and 3 of stages each) and 4 of refill, rounded up.
  localparam int LOOP_SETTLE        = 64;

  int          loop_dequeue_bound = LOOP_DEQUEUE_BOUND;
  int          loop_grant_bound   = LOOP_GRANT_BOUND;

  // PARTITION PINS
  logic         lp_rst_n      [4];
  logic         lp_enq        [4];
  logic [71:0]  lp_enq_data   [4];
  logic [255:0] lp_le_cand    [4];
  logic         lp_le_grant   [4];
  logic [2:0]   lp_le_lane    [4];
  logic         lp_le_err     [4];
  logic [255:0] lp_va_cand    [4];
  logic         lp_va_grant   [4];
  logic [2:0]   lp_va_glane   [4];
  logic         lp_va_ret     [4];
  logic [2:0]   lp_va_rlane   [4];

  assign lp_rst_n[0]    = dut.u_le0.rst_n && dut.u_va.rst_n;
  assign lp_rst_n[1]    = dut.u_le1.rst_n && dut.u_va.rst_n;
  assign lp_rst_n[2]    = dut.u_le2.rst_n && dut.u_va.rst_n;
  assign lp_rst_n[3]    = dut.u_le3.rst_n && dut.u_va.rst_n;
  assign lp_enq[0]      = dut.u_le0.enq_valid && dut.u_le0.enq_ready;
  assign lp_enq[1]      = dut.u_le1.enq_valid && dut.u_le1.enq_ready;
  assign lp_enq[2]      = dut.u_le2.enq_valid && dut.u_le2.enq_ready;
  assign lp_enq[3]      = dut.u_le3.enq_valid && dut.u_le3.enq_ready;
  assign lp_enq_data[0] = dut.u_le0.enq_data;
  assign lp_enq_data[1] = dut.u_le1.enq_data;
  assign lp_enq_data[2] = dut.u_le2.enq_data;
  assign lp_enq_data[3] = dut.u_le3.enq_data;
  assign lp_le_cand[0]  = dut.u_le0.cand_data;
  assign lp_le_cand[1]  = dut.u_le1.cand_data;
  assign lp_le_cand[2]  = dut.u_le2.cand_data;
  assign lp_le_cand[3]  = dut.u_le3.cand_data;
  assign lp_le_grant[0] = dut.u_le0.grant_valid;
  assign lp_le_grant[1] = dut.u_le1.grant_valid;
  assign lp_le_grant[2] = dut.u_le2.grant_valid;
  assign lp_le_grant[3] = dut.u_le3.grant_valid;
  assign lp_le_lane[0]  = dut.u_le0.grant_lane;
  assign lp_le_lane[1]  = dut.u_le1.grant_lane;
  assign lp_le_lane[2]  = dut.u_le2.grant_lane;
  assign lp_le_lane[3]  = dut.u_le3.grant_lane;
  assign lp_le_err[0]   = dut.u_le0.err_ctx_fatal || dut.u_le0.err_ptr_fatal || dut.u_le0.err_enq_parity ||
                          dut.u_le0.err_enq_overflow;
  assign lp_le_err[1]   = dut.u_le1.err_ctx_fatal || dut.u_le1.err_ptr_fatal || dut.u_le1.err_enq_parity ||
                          dut.u_le1.err_enq_overflow;
  assign lp_le_err[2]   = dut.u_le2.err_ctx_fatal || dut.u_le2.err_ptr_fatal || dut.u_le2.err_enq_parity ||
                          dut.u_le2.err_enq_overflow;
  assign lp_le_err[3]   = dut.u_le3.err_ctx_fatal || dut.u_le3.err_ptr_fatal || dut.u_le3.err_enq_parity ||
                          dut.u_le3.err_enq_overflow;
  assign lp_va_cand[0]  = dut.u_va.le0_cand;
  assign lp_va_cand[1]  = dut.u_va.le1_cand;
  assign lp_va_cand[2]  = dut.u_va.le2_cand;
  assign lp_va_cand[3]  = dut.u_va.le3_cand;
  assign lp_va_grant[0] = dut.u_va.le0_grant_valid;
  assign lp_va_grant[1] = dut.u_va.le1_grant_valid;
  assign lp_va_grant[2] = dut.u_va.le2_grant_valid;
  assign lp_va_grant[3] = dut.u_va.le3_grant_valid;
  assign lp_va_glane[0] = dut.u_va.le0_grant_lane;
  assign lp_va_glane[1] = dut.u_va.le1_grant_lane;
  assign lp_va_glane[2] = dut.u_va.le2_grant_lane;
  assign lp_va_glane[3] = dut.u_va.le3_grant_lane;
  assign lp_va_ret[0]   = dut.u_va.le0_ret_valid;
  assign lp_va_ret[1]   = dut.u_va.le1_ret_valid;
  assign lp_va_ret[2]   = dut.u_va.le2_ret_valid;
  assign lp_va_ret[3]   = dut.u_va.le3_ret_valid;
  assign lp_va_rlane[0] = dut.u_va.le0_ret_lane;
  assign lp_va_rlane[1] = dut.u_va.le1_ret_lane;
  assign lp_va_rlane[2] = dut.u_va.le2_ret_lane;
  assign lp_va_rlane[3] = dut.u_va.le3_ret_lane;

  // WORK PER ENGINE-LANE
  // Bytes of each QP of an engine as its enqueue port took them, less the lengths granted on its grant port
  int unsigned lp_bytes    [4][1024];
  int          lp_lane     [4][1024];
  int unsigned lp_since    [4][1024];
  int unsigned lp_enq_at   [4][1024];
  int          lp_members  [4][8][$];
  bit          lp_armed    [4] = '{default: 1'b0};
  bit          lp_in_reset [4] = '{default: 1'b0};
  bit          lp_off      [4] = '{default: 1'b0};   // an engine that dropped work it had taken is not judged

  // LOOP STATE
  // Kinds: the dequeue loop, the grant loop from a grant and the grant loop from a return. A loop that loses its
  // next offer to a reset, an engine error, the end of the run or a new outcome on its lane is cut, not dropped.
  localparam int LOOP_HIST = 31;               // the last bucket holds this many cycles or more
  string       loop_name [3] = '{"dequeue", "grant", "return"};
  string       cut_name  [4] = '{"reset", "error", "end", "restart"};
  string       cut_cause [4] = '{"a reset", "an engine error", "the end of the run", "a new outcome on the lane"};

  int unsigned lp_cycle = 0;
  bit          lp_wait [2][4][8];              // side 0 watches the engine's cand_data, side 1 the arbiter's
  int          lp_kind [2][4][8];
  int unsigned lp_at   [2][4][8];
  bit          lp_tag  [2][4][8];
  bit          lp_flip [2][4][8];
  int          lp_qp   [2][4][8];

  int unsigned loop_started    [3];
  int unsigned loop_closed     [3];
  int unsigned loop_over       [3];
  int          loop_max        [3];
  int          loop_max_engine [3];
  int          loop_max_lane   [3];
  int unsigned loop_max_from   [3];
  int unsigned loop_max_to     [3];
  int unsigned loop_hist       [3][LOOP_HIST + 1];
  int unsigned cut_count       [3][4];
  int          cut_longest     [3][4];
  int unsigned cut_over        [3][4];

  // BURST PARTS
  int          loop_part_max [3];
  int unsigned lp_run [4] = '{default: 0};
  int unsigned loop_part_run_max = 0;          // consecutive cycles with an outcome on one engine
  int unsigned loop_part_pairs = 0;            // cycles with a grant and a return on one engine

  function automatic void lp_clear(int e);
    for (int q = 0; q < 1024; q++) begin
      lp_bytes[e][q] = 0;
      lp_lane[e][q] = 0;
    end
    for (int l = 0; l < 8; l++)
      lp_members[e][l].delete();
    lp_off[e] = 1'b0;
  endfunction

  function automatic void lp_enqueue(int e, logic [71:0] d);
    int q;
    int l;
    q = int'(d[9:0]);
    l = int'(d[44:42]);
    for (int n = 0; n < 8; n++)
      if (^d[8*n +: 8] != d[64 + n])
        return;
    if (lp_bytes[e][q] == 0) begin
      lp_lane[e][q]  = l;
      lp_since[e][q] = lp_cycle;
      lp_members[e][l].push_back(q);
    end
    lp_bytes[e][q] += int'(d[34:12]);
    lp_enq_at[e][q] = lp_cycle;
  endfunction

  // More ready work behind the offer: the offer's own last flag, settled bytes of its QP past this packet, or
  // another QP of the engine-lane with settled bytes
  function automatic bit lp_backlogged(int e, int l, int q, int len, bit last);
    if (!last)
      return 1'b1;
    if (lp_bytes[e][q] > len && lp_enq_at[e][q] + LOOP_SETTLE <= lp_cycle)
      return 1'b1;
    foreach (lp_members[e][l][i]) begin
      int r;
      r = lp_members[e][l][i];
      if (r != q && lp_bytes[e][r] > 0 && lp_since[e][r] + LOOP_SETTLE <= lp_cycle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void lp_charge(int e, int q, int len);
    int l;
    if (lp_bytes[e][q] == 0)
      return;
    lp_bytes[e][q] = (lp_bytes[e][q] > len) ? lp_bytes[e][q] - len : 0;
    if (lp_bytes[e][q] != 0)
      return;
    l = lp_lane[e][q];
    foreach (lp_members[e][l][i])
      if (lp_members[e][l][i] == q) begin
        lp_members[e][l].delete(i);
        break;
      end
  endfunction

  // LOOPS
  function automatic int loop_bound(int kind);
    return (kind == 0) ? loop_dequeue_bound : loop_grant_bound;
  endfunction

  // A cut loop was still open in cycle seen, so it takes at least one cycle more
  function automatic void loop_cut(int side, int e, int l, int cause, int unsigned seen);
    int kind;
    int waited;
    kind   = lp_kind[side][e][l];
    waited = int'(seen - lp_at[side][e][l]) + LOOP_ARBITER + 1;
    lp_wait[side][e][l] = 1'b0;
    cut_count[kind][cause]++;
    if (waited > cut_longest[kind][cause])
      cut_longest[kind][cause] = waited;
    if (waited > loop_bound(kind)) begin
      cut_over[kind][cause]++;
      fail($sformatf("%s loop of engine %0d lane %0d: no %s %0d cycles after the %s of QP %0d in cycle %0d, cut by %s, bound %0d",
                     loop_name[kind], e, l, (kind == 0) ? "next offer on cand_data" : "next candidate at the arbiter",
                     waited, (kind == 2) ? "return" : "grant", lp_qp[side][e][l], lp_at[side][e][l], cut_cause[cause],
                     loop_bound(kind)));
    end
  endfunction

  function automatic void loop_cut_engine(int e, int cause, int unsigned seen);
    for (int side = 0; side < 2; side++)
      for (int l = 0; l < 8; l++)
        if (lp_wait[side][e][l])
          loop_cut(side, e, l, cause, seen);
  endfunction

  function automatic void loop_start(int side, int e, int l, int kind, bit tag, int q);
    if (lp_wait[side][e][l])
      loop_cut(side, e, l, 3, lp_cycle);
    lp_wait[side][e][l] = 1'b1;
    lp_kind[side][e][l] = kind;
    lp_at[side][e][l]   = lp_cycle;
    lp_tag[side][e][l]  = tag;
    lp_flip[side][e][l] = 1'b0;
    lp_qp[side][e][l]   = q;
    loop_started[kind]++;
  endfunction

  // A loop ends at the first valid slot after its tag has flipped, however long that takes
  function automatic void loop_watch(int side, int e, int l, logic [31:0] slot);
    int kind;
    int loop;
    if (!lp_wait[side][e][l])
      return;
    if (slot[1] != lp_tag[side][e][l])
      lp_flip[side][e][l] = 1'b1;
    if (!(lp_flip[side][e][l] && slot[0]))
      return;

    kind = lp_kind[side][e][l];
    loop = int'(lp_cycle - lp_at[side][e][l]) + LOOP_ARBITER;
    lp_wait[side][e][l] = 1'b0;
    loop_closed[kind]++;
    loop_hist[kind][(loop < LOOP_HIST) ? loop : LOOP_HIST]++;
    if (loop > loop_max[kind]) begin
      loop_max[kind]        = loop;
      loop_max_engine[kind] = e;
      loop_max_lane[kind]   = l;
      loop_max_from[kind]   = lp_at[side][e][l];
      loop_max_to[kind]     = lp_cycle;
    end
    if (loop > loop_part_max[kind])
      loop_part_max[kind] = loop;
    if (loop > loop_bound(kind)) begin
      loop_over[kind]++;
      fail($sformatf("%s loop of engine %0d lane %0d: %s %0d cycles after the %s of QP %0d in cycle %0d, bound %0d",
                     loop_name[kind], e, l, (kind == 0) ? "next offer on cand_data" : "next candidate at the arbiter",
                     loop, (kind == 2) ? "return" : "grant", lp_qp[side][e][l], lp_at[side][e][l], loop_bound(kind)));
    end
  endfunction

  always @(posedge clk) begin
    lp_cycle++;
    for (int e = 0; e < 4; e++) begin
      if (!lp_rst_n[e]) begin
        if (!lp_in_reset[e]) begin
          loop_cut_engine(e, 0, lp_cycle - 1);
          lp_clear(e);
        end
        lp_in_reset[e] = 1'b1;
        lp_armed[e]    = 1'b1;
        continue;
      end
      lp_in_reset[e] = 1'b0;
      if (!lp_armed[e])
        continue;

      // Loops in flight
      for (int l = 0; l < 8; l++) begin
        loop_watch(0, e, l, lp_le_cand[e][32*l +: 32]);
        loop_watch(1, e, l, lp_va_cand[e][32*l +: 32]);
      end

      // An engine that reports an error may have dropped the work that its open loops wait for
      if (lp_le_err[e] && !lp_off[e]) begin
        lp_off[e] = 1'b1;
        loop_cut_engine(e, 1, lp_cycle);
      end

      if (lp_va_grant[e] || lp_va_ret[e]) begin
        lp_run[e]++;
        if (lp_run[e] > loop_part_run_max)
          loop_part_run_max = lp_run[e];
      end else begin
        lp_run[e] = 0;
      end
      if (lp_va_grant[e] && lp_va_ret[e])
        loop_part_pairs++;

      // New outcomes. The offer is still on the bus in the cycle of its outcome, since it is frozen until then.
      if (lp_va_grant[e] || lp_va_ret[e]) begin
        for (int k = 0; k < 2; k++) begin
          logic [31:0] slot;
          int          l;
          int          q;
          int          len;
          bit          backlog;
          if (k == 0 && !lp_va_grant[e])
            continue;
          if (k == 1 && !lp_va_ret[e])
            continue;
          l    = (k == 0) ? int'(lp_va_glane[e]) : int'(lp_va_rlane[e]);
          slot = lp_va_cand[e][32*l +: 32];
          if (!slot[0])
            continue;
          q   = int'(slot[12:3]);
          len = int'(slot[24:13]) + 1;

          // A returned QP keeps its bytes and its place in the lane, so a return always leaves work behind
          backlog = (k == 1) || lp_backlogged(e, l, q, len, slot[2]);
          if (backlog && !lp_off[e])
            loop_start(1, e, l, k + 1, slot[1], q);
        end
      end

      // Dequeues on the engine's own pins. A return is no dequeue, because a returned QP alone in its lane is
      // offered a cycle late by design, and a return only comes when credits are short.
      if (lp_le_grant[e]) begin
        logic [31:0] slot;
        int          l;
        int          q;
        int          len;
        l    = int'(lp_le_lane[e]);
        slot = lp_le_cand[e][32*l +: 32];
        if (slot[0]) begin
          q   = int'(slot[12:3]);
          len = int'(slot[24:13]) + 1;
          if (lp_backlogged(e, l, q, len, slot[2]) && !lp_off[e])
            loop_start(0, e, l, 0, slot[1], q);
          lp_charge(e, q, len);
        end
      end
      if (lp_enq[e])
        lp_enqueue(e, lp_enq_data[e]);
    end
  end

  // REPORT
  function automatic string loop_most(int most, int unsigned count);
    return (count == 0) ? "none" : $sformatf("%0d", most);
  endfunction

  function automatic void loop_part_start();
    loop_part_max     = '{default: 0};
    loop_part_run_max = 0;
    loop_part_pairs   = 0;
  endfunction

  function automatic void loop_part_note(string what);
    note($sformatf("%s: dequeue loop at most %s cycles, grant loop at most %s after grants and %s after returns, up to %0d cycles in a row with an outcome on one engine, %0d cycles with a grant and a return together",
                   what, loop_most(loop_part_max[0], loop_part_max[0]), loop_most(loop_part_max[1], loop_part_max[1]),
                   loop_most(loop_part_max[2], loop_part_max[2]), loop_part_run_max, loop_part_pairs));
  endfunction

  // One line per kind for its closed loops, one per cause for its cut loops and one for its histogram. A cut loop
  // is counted at the fewest cycles it can have taken, and is left out of the maximum and the histogram.
  function automatic void loop_report();
    for (int e = 0; e < 4; e++)
      loop_cut_engine(e, 2, lp_cycle);

    $display("FIGURE loop_dequeue_max_cycles %s", loop_most(loop_max[0], loop_closed[0]));
    $display("FIGURE loop_grant_max_cycles %s", loop_most(loop_max[1], loop_closed[1]));
    $display("FIGURE loop_return_max_cycles %s", loop_most(loop_max[2], loop_closed[2]));
    for (int k = 0; k < 3; k++) begin
      string line;
      if (loop_closed[k] == 0)
        $display("LOOP %s started %0d closed 0 max none over 0", loop_name[k], loop_started[k]);
      else
        $display("LOOP %s started %0d closed %0d max %0d engine %0d lane %0d from %0d to %0d over %0d", loop_name[k],
                 loop_started[k], loop_closed[k], loop_max[k], loop_max_engine[k], loop_max_lane[k], loop_max_from[k],
                 loop_max_to[k], loop_over[k]);
      for (int c = 0; c < 4; c++)
        $display("LOOP %s cut %s %0d longest %s over %0d", loop_name[k], cut_name[c], cut_count[k][c],
                 loop_most(cut_longest[k][c], cut_count[k][c]), cut_over[k][c]);
      line = $sformatf("LOOP %s histogram", loop_name[k]);
      for (int n = LOOP_ARBITER + 1; n < LOOP_HIST; n++)
        line = {line, $sformatf(" %0d:%0d", n, loop_hist[k][n])};
      line = {line, $sformatf(" %0d+:%0d", LOOP_HIST, loop_hist[k][LOOP_HIST])};
      $display("%s", line);
    end
  endfunction
