  // BURST ON ONE ENGINE
  // Every lane of one engine holds three QPs at weight 1 with packets of 65 or 66 blocks, so each grant ends a
  // visit and asks for a refill, and the arbiter grants that engine's lanes in consecutive cycles. In the second
  // part half the lanes are short of credits, so a return and a grant can reach the engine in one cycle.
  task automatic loop_burst();
    int set[$];
    int q;
    int engine;
    engine = 2;
    for (int v = 0; v < 8; v++)
      for (int k = 8; k < 11; k++) begin
        q = qp_on(engine, v, k);
        setup_qp(q, v, 1, 5, $urandom_range(127, 1));
        set.push_back(q);
      end
    cr_auto = 8'hff;
    start_refill(set);
    cycles(300);
`ifdef LOOP_MONITORS
    loop_part_start();
`endif
    cycles(2000);
`ifdef LOOP_MONITORS
    loop_part_note($sformatf("burst on engine %0d, every lane granted", engine));
`endif

    cr_auto = 8'h0f;
    for (int v = 4; v < 8; v++)
      credit(v, fctbs[v]);
    cycles(100);
`ifdef LOOP_MONITORS
    loop_part_start();
`endif
    cycles(1500);
`ifdef LOOP_MONITORS
    loop_part_note($sformatf("burst on engine %0d, lanes 4 to 7 returned", engine));
`endif
    cr_auto = 8'hff;
    stop_refill();
    drain(8000, "burst on one engine");
  endtask
