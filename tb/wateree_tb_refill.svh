  // LANDING AFTER A ROTATION
  // Two QPs alone in lane 4 have their offers returned, so they rotate through the waiting entry with the
  // deficits of their visits, 256 and 128 blocks. A third QP, new at weight 1, is then queued and lands in that
  // entry, and it must start from its own deficit and not from the one the entry held before. Once credits come,
  // every QP sends the deficit it holds, then one quantum a visit: runs of 64 and 36 packets for the first, 32 and
  // 16 for the second and 16 and 8 for the third.
  int rotate_watch_vl = -1;
  int rotate_run_qp  [4][$];
  int rotate_run_len [4][$];

  always @(posedge clk)
    if (rotate_watch_vl >= 0 && judging && rst_n && desc_valid && desc_ready &&
        int'(desc_data[35:32]) == rotate_watch_vl) begin
      int e;
      int qp;
      e  = int'(desc_data[11:10]);
      qp = int'(desc_data[11:0]);
      if (rotate_run_qp[e].size() == 0 || rotate_run_qp[e][$] != qp) begin
        rotate_run_qp[e].push_back(qp);
        rotate_run_len[e].push_back(1);
      end else begin
        rotate_run_len[e][$]++;
      end
    end

  task automatic landing_after_rotation();
    int lane;
    int qps     [4][3];
    int weights [3] = '{4, 2, 1};
    int packets [3] = '{100, 48, 24};
    int expect_runs [3][2] = '{'{64, 36}, '{32, 16}, '{16, 8}};

    lane = 4;
    cr_auto = 8'hff & ~(8'd1 << lane);
    credit(lane, fctbs[lane]);
    for (int e = 0; e < 4; e++) begin
      rotate_run_qp[e].delete();
      rotate_run_len[e].delete();
      for (int s = 0; s < 3; s++) begin
        qps[e][s] = qp_on(e, lane, 12 + s);
        setup_qp(qps[e][s], lane, weights[s], 1, 0);
      end
    end
    rotate_watch_vl = lane;

    // Returns rotate the first two, then the third lands behind them
    for (int s = 0; s < 3; s++) begin
      for (int e = 0; e < 4; e++)
        post(qps[e][s], 256 * packets[s]);
      cycles(80);
    end
    cr_auto = 8'hff;
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 3; s++)
        drain_qp(qps[e][s], 4000, "landing after a rotation");
    rotate_watch_vl = -1;

    // Each QP's runs in their order on the lane
    for (int e = 0; e < 4; e++)
      for (int s = 0; s < 3; s++) begin
        int    runs[$];
        string shown;
        shown = "";
        foreach (rotate_run_qp[e][i])
          if (rotate_run_qp[e][i] == qps[e][s]) begin
            runs.push_back(rotate_run_len[e][i]);
            shown = {shown, $sformatf(" %0d", rotate_run_len[e][i])};
          end
        if (runs.size() != 2 || runs[0] != expect_runs[s][0] || runs[1] != expect_runs[s][1])
          fail($sformatf("engine %0d lane %0d, QP %0d at weight %0d after a rotation: runs of%s packets, expected %0d and %0d",
                         e, lane, qps[e][s], weights[s], shown, expect_runs[s][0], expect_runs[s][1]));
      end
  endtask

  // AN INJECTED ERROR AFTER REFILLS FROM THE WRITE-BACK BUFFER
  // A refill that finds its QP in the write-back buffer owns that copy, and the copy is never written to the bank.
  // Lane 2 of engine 2 has three QPs at weight 1 with 66-block packets, so every grant moves a QP to the tail and
  // the next refill often takes its copy from the buffer. Doorbells of 8,388,607 bytes stream to listed QPs of
  // lane 6, which is never scheduled, so each reads its bank and is dropped for overflow without a write. The
  // reads hold the buffer's drain, and copies wait there. Scheduling is then stopped, a single context error is
  // armed for engine 2 while the stream still holds the drain, and the stream ends. The error must go into a
  // word that is read again, a copy of a listed QP or the new context of one more QP of lane 6, so exactly one
  // corrected error is counted once every QP has drained. A copy that a refill took, written after all, would
  // take the error into a word that the QP's next write-back overwrites unread.
  task automatic injection_after_takes();
    int          engine;
    int          bank;
    int          busy[$];
    int          held[$];
    int          last_qp;
    logic [31:0] data;

    engine = 2;
    bank   = 1;
    cr_auto = 8'hff;
    set_table(1'b0, 6, 6, 0);
    for (int k = 0; k < 3; k++) begin
      busy.push_back(qp_on(engine, 2, 40 + k, bank));
      setup_qp(busy[k], 2, 1, 5, 127);
    end
    for (int k = 0; k < 8; k++) begin
      held.push_back(qp_on(engine, 6, 40 + k, bank));
      setup_qp(held[k], 6, 1, 1, 0);
    end
    last_qp = qp_on(engine, 6, 48, bank);
    setup_qp(last_qp, 6, 1, 1, 0);
    wr(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), 32'h0);

    // The first two of lane 6 fill its prefetch entries, the others stay listed
    foreach (held[i])
      post(held[i], 64);
    foreach (busy[i])
      post(busy[i], 4096 * 60 + 100 * i + 1);
    cycles(200);
    for (int n = 0; n < 600; n++)
      post(held[2 + n % 6], MAX_BYTES);
    cycles(200);
    wr(REG_CTRL, 32'h1);
    cycles(60);
    wr(REG_ERR_INJECT, 32'h10 | engine);
    if (db_queue.size() == 0)
      fail("injection after refills from the write-back buffer: the doorbell stream ended before the error was armed");
    db_queue.delete();
    cycles(20);
    post(last_qp, 64);
    cycles(40);
    set_table(1'b0, 6, 6, 64);
    wr(REG_CTRL, 32'h3);
    drain(12000, "injection after refills from the write-back buffer");
    rd(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), data);
    if (data !== 32'h1)
      fail($sformatf("injection after refills from the write-back buffer: CNT_ECC_CORRECTED %0d after one single error", data));
    rd_check(REG_CNT_BASE + 12'(4 * CNT_FATAL), 32'h0, "CNT_ECC_FATAL after the injection behind refills");
    wr(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), 32'h0);
  endtask
