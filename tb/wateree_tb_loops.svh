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
  int unsigned lp_cycle = 0;
  bit          dq_wait   [4][8];
  int unsigned dq_at     [4][8];
  bit          dq_tag    [4][8];
  bit          dq_flip   [4][8];
  bit          gl_wait   [4][8];
  int unsigned gl_at     [4][8];
  bit          gl_tag    [4][8];
  bit          gl_flip   [4][8];
  bit          gl_return [4][8];
  int          gl_qp     [4][8];
  int          dq_qp     [4][8];
  int          loop_dequeue_max = 0;
  int          loop_grant_max = 0;
  int          loop_return_max = 0;             // grant loops that a return started
  int unsigned loop_dequeue_count = 0;
  int unsigned loop_grant_count = 0;
  int unsigned loop_return_count = 0;
  int unsigned miss_dequeue_count = 0;
  int unsigned miss_grant_count = 0;
  int unsigned miss_return_count = 0;
  int          loop_part_dequeue_max = 0;
  int          loop_part_grant_max = 0;
  int unsigned lp_run [4] = '{default: 0};
  int unsigned loop_part_run_max = 0;          // consecutive cycles with an outcome on one engine
  int unsigned loop_part_pairs = 0;            // cycles with a grant and a return on one engine

  function automatic void lp_clear(int e);
    for (int q = 0; q < 1024; q++) begin
      lp_bytes[e][q] = 0;
      lp_lane[e][q] = 0;
    end
    for (int l = 0; l < 8; l++) begin
      lp_members[e][l].delete();
      dq_wait[e][l] = 1'b0;
      gl_wait[e][l] = 1'b0;
    end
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

  always @(posedge clk) begin
    lp_cycle++;
    for (int e = 0; e < 4; e++) begin
      if (!lp_rst_n[e]) begin
        if (!lp_in_reset[e])
          lp_clear(e);
        lp_in_reset[e] = 1'b1;
        lp_armed[e]    = 1'b1;
        continue;
      end
      lp_in_reset[e] = 1'b0;
      if (!lp_armed[e])
        continue;
      if (lp_le_err[e])
        lp_off[e] = 1'b1;

      // Loops in flight. Each ends at the first valid slot after its tag has flipped.
      for (int l = 0; l < 8; l++) begin
        logic [31:0] slot;
        int          loop;
        if (dq_wait[e][l]) begin
          slot = lp_le_cand[e][32*l +: 32];
          if (slot[1] != dq_tag[e][l])
            dq_flip[e][l] = 1'b1;
          loop = int'(lp_cycle - dq_at[e][l]) + LOOP_ARBITER;
          if ((dq_flip[e][l] && slot[0]) || loop > loop_dequeue_bound) begin
            dq_wait[e][l] = 1'b0;
            if (loop > loop_dequeue_max)
              loop_dequeue_max = loop;
            if (loop > loop_part_dequeue_max)
              loop_part_dequeue_max = loop;
            if (loop > loop_dequeue_bound)
              miss_dequeue_count++;
            if (loop > loop_dequeue_bound)
              fail($sformatf("dequeue loop of engine %0d lane %0d: next offer not on cand_data %0d cycles after the grant of QP %0d, bound %0d",
                             e, l, loop, dq_qp[e][l], loop_dequeue_bound));
          end
        end
        if (gl_wait[e][l]) begin
          slot = lp_va_cand[e][32*l +: 32];
          if (slot[1] != gl_tag[e][l])
            gl_flip[e][l] = 1'b1;
          loop = int'(lp_cycle - gl_at[e][l]) + LOOP_ARBITER;
          if ((gl_flip[e][l] && slot[0]) || loop > loop_grant_bound) begin
            gl_wait[e][l] = 1'b0;
            if (loop > loop_grant_max)
              loop_grant_max = loop;
            if (gl_return[e][l] && loop > loop_return_max)
              loop_return_max = loop;
            if (loop > loop_part_grant_max)
              loop_part_grant_max = loop;
            if (loop > loop_grant_bound && gl_return[e][l])
              miss_return_count++;
            else if (loop > loop_grant_bound)
              miss_grant_count++;
            if (loop > loop_grant_bound)
              fail($sformatf("grant loop of engine %0d lane %0d: next candidate not at the arbiter %0d cycles after the %s of QP %0d, bound %0d",
                             e, l, loop, gl_return[e][l] ? "return" : "grant", gl_qp[e][l], loop_grant_bound));
          end
        end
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
          if (backlog && !lp_off[e]) begin
            gl_wait[e][l] = 1'b1;
            gl_at[e][l]   = lp_cycle;
            gl_tag[e][l]  = slot[1];
            gl_flip[e][l] = 1'b0;
            gl_return[e][l] = (k == 1);
            gl_qp[e][l]   = q;
            if (k == 0)
              loop_grant_count++;
            else
              loop_return_count++;
          end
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
          if (lp_backlogged(e, l, q, len, slot[2]) && !lp_off[e]) begin
            dq_wait[e][l] = 1'b1;
            dq_at[e][l]   = lp_cycle;
            dq_tag[e][l]  = slot[1];
            dq_flip[e][l] = 1'b0;
            dq_qp[e][l]   = q;
            loop_dequeue_count++;
          end
          lp_charge(e, q, len);
        end
      end
      if (lp_enq[e])
        lp_enqueue(e, lp_enq_data[e]);
    end
  end

  function automatic void loop_part_start();
    loop_part_dequeue_max = 0;
    loop_part_grant_max   = 0;
    loop_part_run_max     = 0;
    loop_part_pairs       = 0;
  endfunction

  function automatic void loop_part_note(string what);
    note($sformatf("%s: dequeue loop at most %0d cycles, grant loop at most %0d, up to %0d cycles in a row with an outcome on one engine, %0d cycles with a grant and a return together",
                   what, loop_part_dequeue_max, loop_part_grant_max, loop_part_run_max, loop_part_pairs));
  endfunction

  function automatic void loop_report();
    $display("FIGURE loop_dequeue_max_cycles %0d", loop_dequeue_max);
    $display("FIGURE loop_grant_max_cycles %0d", loop_grant_max);
    note($sformatf("loops measured: %0d dequeues, %0d grants and %0d returns", loop_dequeue_count, loop_grant_count,
                   loop_return_count));
    note($sformatf("grant loops after returns: at most %0d cycles", loop_return_max));
    note($sformatf("loops over their bound: %0d dequeue loops, %0d grant loops after grants and %0d after returns",
                   miss_dequeue_count, miss_grant_count, miss_return_count));
  endfunction
