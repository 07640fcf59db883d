  // LANDING BESIDE A DEEP VISIT
  // A QP that lands in the waiting entry keeps its own deficit, whatever the head's. A at weight 4 sends
  // 64 four-block packets a visit. B, new at weight 1, is queued while A is well into its visit, so it
  // lands with A's deficit still high, and its first visit must still be one quantum of 16 packets.
  int land_watch_vl = -1;
  int land_first_qp [4];
  int land_runs     [4][$];

  always @(posedge clk)
    if (land_watch_vl >= 0 && judging && rst_n && desc_valid && desc_ready && int'(desc_data[35:32]) == land_watch_vl) begin
      int e;
      int qp;
      e  = int'(desc_data[11:10]);
      qp = int'(desc_data[11:0]);
      if (land_runs[e].size() == 0 || land_first_qp[e] != qp) begin
        land_runs[e].push_back(1);
        land_first_qp[e] = qp;
      end else begin
        land_runs[e][$]++;
      end
    end

  task automatic landing_deficits();
    int qa [4];
    int qb [4];
    int lane;
    lane = 4;
    cr_auto = 8'hff;
    for (int e = 0; e < 4; e++) begin
      qa[e] = qp_on(e, lane, 30);
      qb[e] = qp_on(e, lane, 31);
      setup_qp(qa[e], lane, 4, 1, 0);
      setup_qp(qb[e], lane, 1, 1, 0);
      land_runs[e].delete();
    end
    land_watch_vl = lane;
    for (int e = 0; e < 4; e++)
      post(qa[e], 256 * 100);
    cycles(90);
    for (int e = 0; e < 4; e++)
      post(qb[e], 256 * 24);
    for (int e = 0; e < 4; e++) begin
      drain_qp(qa[e], 4000, "landing beside a deep visit");
      drain_qp(qb[e], 4000, "landing beside a deep visit");
    end
    land_watch_vl = -1;
    for (int e = 0; e < 4; e++)
      if (land_runs[e].size() != 4 || land_runs[e][0] != 64 || land_runs[e][1] != 16 || land_runs[e][2] != 36 ||
          land_runs[e][3] != 8)
        fail($sformatf("engine %0d lane %0d: runs of %p packets, expected 64, 16, 36 and 8", e, lane, land_runs[e]));
  endtask

  // REFILL UNDER AN ENQUEUE STREAM
  // Enqueues of other QPs of an engine must not hold up its refills. Lane 1 of engine 0 has eight QPs with one
  // packet a visit, so every visit needs a refill, while doorbells stream to QPs of lane 7 of the same engine,
  // which has no credits and keeps them in its list. Refill reads go before enqueue reads, so the lane keeps its
  // 5-cycle loop, and the window of 800 cycles may lose at most one of its 160 packets.
  task automatic refill_under_enqueues();
    int          busy[$];
    int          listed[$];
    int unsigned descs_at_start;
    int unsigned start;
    int          q;
    real         rate;
    for (int k = 20; k < 28; k++) begin
      q = qp_on(0, 1, k);
      setup_qp(q, 1, 1, 5, 127);
      busy.push_back(q);
    end
    for (int k = 0; k < 24; k++) begin
      q = qp_on(0, 7, k);
      setup_qp(q, 7, 5, 1, 0);
      listed.push_back(q);
    end
    cr_auto = 8'h7f;
    credit(7, fctbs[7]);
    foreach (listed[i])
      post(listed[i], 64);
    foreach (busy[i])
      post(busy[i], 4096 * 40);
    cycles(300);
    for (int n = 0; n < 900; n++)
      post(listed[n % 24], 64);
    cycles(60);
    descs_at_start = vl_descs[1];
    start  = cycle;
    cycles(800);
    rate = real'(vl_descs[1] - descs_at_start) / real'(cycle - start);
    note($sformatf("engine 0 lane 1 under an enqueue stream to lane 7: %0.4f descriptors a cycle, %0d doorbells unsent",
                   rate, db_queue.size()));
    if (db_queue.size() == 0)
      fail("enqueue stream ended before the window did");
    if (vl_descs[1] - descs_at_start < 159)
      fail($sformatf("engine 0 lane 1 sent %0d packets in 800 cycles under an enqueue stream, below one in 5 cycles",
                     vl_descs[1] - descs_at_start));
    cr_auto = 8'hff;
    drain(12000, "refills under an enqueue stream");
  endtask

  // DOORBELLS AROUND REFILLS
  // Three QPs in one lane of each engine at weight 1 with 66-block packets, so every grant ends a visit and the
  // lane pops the QP left in its list. Small doorbells go to all three in turn, one a cycle, so some reach the
  // context read of a QP in the cycles around its pop. Every byte must still be described.
  task automatic refill_behind_enqueue();
    int set[$];
    int q;
    cr_auto = 8'hff;
    for (int e = 0; e < 4; e++)
      for (int k = 0; k < 3; k++) begin
        q = qp_on(e, 6, 24 + k, e);
        setup_qp(q, 6, 1, 5, 127);
        set.push_back(q);
        post(q, 4096 * 24);
      end
    cycles(100);
    for (int n = 0; n < 900; n++)
      post(set[n % set.size()], 1 + (n % 7));
    drain(16000, "doorbells around refills");
  endtask

  // LANE UPDATES WITH SCHEDULING OFF
  // Lanes 1 and 4 of every engine are filled with scheduling off and followed packet by packet with the exact lane
  // model. The QP in the waiting entry is posted at weight 2, and a second doorbell after its weight is set to 64
  // must apply the new weight. Engine 0's context store gets a single error in the word of the lane 1 QP at slot
  // 2, which waits in the store, so its refill reads the corrected word.
  task automatic lane_updates();
    int          lanes [2] = '{1, 4};
    int          qps [4][2][4];
    int          weights [4] = '{2, 2, 2, 1};
    int          codes [4] = '{1, 5, 1, 5};
    int          hdrs [4] = '{10, 0, 64, 64};
    int          sizes [4] = '{256 * 6, 4096 * 2, 256 * 14, 4096 * 3};
    logic [31:0] data;
    int unsigned start;

    merge_window = 20000;
    cr_auto = 8'hff;
    desc_ready_pct = 100;
    for (int q = 0; q < 4096; q++)
      ecc_member[q] = 1'b0;
    for (int e = 0; e < 4; e++)
      for (int v = 0; v < 8; v++) begin
        ecc_order[e][v].delete();
        ecc_expect[e][v].delete();
      end
    for (int e = 0; e < 4; e++)
      for (int l = 0; l < 2; l++) begin
        for (int s = 0; s < 4; s++) begin
          int q;
          q = qp_on(e, lanes[l], 8 + s, e);
          qps[e][l][s] = q;
          setup_qp(q, lanes[l], weights[s], codes[s], hdrs[s]);
          ecc_member[q] = 1'b1;
          ecc_weight[q] = weights[s];
          ecc_mtu[q]    = mtu_bytes(codes[s]);
          ecc_hdr[q]    = hdrs[s];
          ecc_drop[q]   = 1'b0;
          ecc_rem[q]    = 0;
          ecc_def[q]    = 0;
          ecc_frozen[q] = 0;
        end
      end
    wr(REG_CTRL, 32'h1);

    for (int s = 0; s < 4; s++)
      for (int l = 0; l < 2; l++)
        for (int e = 0; e < 4; e++) begin
          int q;
          q = qps[e][l][s];
          if (e == 0 && l == 0 && s == 2) begin
            ecc_wait_posted(3000);
            cycles(40);
            wr(REG_ERR_INJECT, 32'h10);
          end
          ecc_rem[q] = sizes[s];
          ecc_order[e][lanes[l]].push_back(q);
          post(q, sizes[s]);
        end
    ecc_wait_posted(3000);
    wait_arm_clear(3000);
    cycles(120);

    for (int l = 0; l < 2; l++)
      for (int e = 0; e < 4; e++) begin
        int q;
        q = qps[e][l][1];
        set_attr(q, int'(attr_rec[q][3:0]), 64, codes[1]);
        ecc_weight[q] = 64;
        ecc_rem[q] += 4096 * 2;
        post(q, 4096 * 2);
      end
    ecc_wait_posted(3000);
    cycles(60);

    for (int e = 0; e < 4; e++)
      for (int l = 0; l < 2; l++)
        ecc_visits(e, lanes[l]);
    ecc_on = 1'b1;
    wr(REG_CTRL, 32'h3);
    start = cycle;
    while (ecc_pending() > 0 && cycle - start < 8000)
      @(posedge clk);
    if (ecc_pending() > 0)
      fail($sformatf("lane updates: %0d packets not described after %0d cycles", ecc_pending(), cycle - start));
    cycles(40);
    ecc_on = 1'b0;
    rd(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), data);
    if (data !== 32'h1)
      fail($sformatf("lane updates: CNT_ECC_CORRECTED %0d after one single context error", data));
    rd_check(REG_CNT_BASE + 12'(4 * CNT_FATAL), 32'h0, "CNT_ECC_FATAL after the lane updates");
    wr(REG_CNT_BASE + 12'(4 * CNT_CORRECTED), 32'h0);
    drain(4000, "lane updates");
    merge_window = 400;
  endtask
