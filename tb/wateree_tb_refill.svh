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
