  // REFILLS AGAINST AN ENQUEUE STREAM
  // Lane 1 of engine 0 holds eight QPs at weight 1 with 66-block packets, so each visit sends one packet and the
  // next QP comes from the store. On lane 7 one QP at weight 255 with 4-block packets keeps its visit through the
  // whole case, and 23 QPs wait behind it in the store. Doorbells for those 23 then come as fast as the ports take
  // them. Each would overflow its QP's bytes, so it is read from the store and dropped in E2, and writes nothing
  // back. A refill waits only for an enqueue of its own QP, so lane 1 must keep its DRR order, one packet a visit in
  // turn, for as long as the stream lasts.
  localparam int STREAM_DOORBELLS = 900;

  task automatic refill_against_stream();
    int          busy[$];
    int          listed[$];
    int          long_visit;
    int unsigned taken_before;
    int unsigned start;
    int          longest;

    for (int k = 20; k < 28; k++)
      busy.push_back(qp_on(0, 1, k));
    for (int k = 0; k < 24; k++)
      listed.push_back(qp_on(0, 7, k));
    long_visit = qp_on(0, 7, 30);
    setup_qp(long_visit, 7, 255, 1, 0);

    cr_auto = 8'hff;
    foreach (busy[i])
      post(busy[i], 4096 * 40);
    post(long_visit, 256 * 300);
    cycles(40);
    foreach (listed[i])
      post(listed[i], 64);
    cycles(300);

    drr_check          = 1'b1;
    drr_other_min_pkts = 12;
    taken_before       = db_taken_total;
    start              = cycle;
    longest            = 0;
    for (int n = 0; n < STREAM_DOORBELLS; n++)
      post(listed[1 + n % 23], MAX_BYTES - 8);
    while (db_queue.size() != 0 || db_valid) begin
      @(negedge clk);
      if (run_len[0][1] > longest)
        longest = run_len[0][1];
    end
    drr_check = 1'b0;
    note($sformatf("refills against an enqueue stream: %0d doorbells taken in %0d cycles, at most %0d packets in a row on lane 1",
                   db_taken_total - taken_before, cycle - start, longest));
    if (longest != 1)
      fail($sformatf("refills against an enqueue stream: %0d packets in a row on lane 1, where every visit sends one", longest));
    drain(12000, "refills against an enqueue stream");
  endtask

  // DRR ORDER UNDER BANK PAUSES
  // Three QPs in every lane of engine 0, all in one context bank, at weight 1 with 66-block packets. Every visit
  // sends one packet and costs a refill read and a write-back of that bank, so the write-back buffer passes its
  // watermark and refills pause often. A pick that cannot pop keeps its place in R0 rather than go to the back of
  // the round-robin. A refill that pauses past a grant leaves the head with nothing to take its place, so its
  // visit is extended by one packet, and every lane must reach the DRR bound of two packets in a row.
  // Between two refills of a lane every other lane is refilled at most once, and a refill with its write-back
  // takes at most two cycles of the bank, so with the 6-cycle grant loop a lane sends at least once in 22 cycles.
  localparam int PAUSE_WINDOW = 1500;
  localparam int PAUSE_GAP    = 22;

  task automatic drr_under_bank_pauses();
    int    set[$];
    int    q;
    int    limit;
    string shown;

    cr_auto = 8'hff;
    for (int v = 0; v < 8; v++)
      for (int k = 0; k < 3; k++) begin
        q = qp_on(0, v, 20 + k, 1);
        setup_qp(q, v, 1, 5, 127);
        set.push_back(q);
      end
    foreach (set[i])
      post(set[i], 4096 * 20);
    cycles(320);

    drr_check          = 1'b1;
    drr_other_min_pkts = 4;
    for (int v = 0; v < 8; v++) begin
      ready_longest[0][v]   = 0;
      drr_last_cycle[0][v]  = 0;
      drr_longest_gap[0][v] = 0;
    end
    repeat (PAUSE_WINDOW)
      @(negedge clk);
    drr_check          = 1'b0;
    drr_other_min_pkts = 12;

    limit = drr_limit(set[0]);
    shown = "";
    for (int v = 0; v < 8; v++)
      shown = {shown, $sformatf(" %0d/%0d", ready_longest[0][v], drr_longest_gap[0][v])};
    note($sformatf("DRR under bank pauses, engine 0 lanes 0 to 7, run with another QP ready / longest gap:%s, bounds %0d / %0d",
                   shown, limit, PAUSE_GAP));
    for (int v = 0; v < 8; v++) begin
      if (ready_longest[0][v] < limit)
        fail($sformatf("DRR under bank pauses: lane %0d of engine 0 sent at most %0d packets in a row, short of the bound of %0d", v,
                       ready_longest[0][v], limit));
      if (drr_longest_gap[0][v] > PAUSE_GAP)
        fail($sformatf("DRR under bank pauses: lane %0d of engine 0 went %0d cycles between packets, over %0d", v,
                       drr_longest_gap[0][v], PAUSE_GAP));
    end
    drain(12000, "DRR under bank pauses");
  endtask
