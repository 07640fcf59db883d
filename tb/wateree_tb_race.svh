  // RETURN MEETING AN APPEND
  // A QP alone in its lane, on a VL without credits, is returned and offered again over and over. A second QP of
  // that lane is then posted, and its enqueue may reach the engine in the cycles just before a return. From four
  // cycles before the return on, the returned QP must still be offered again first, or the lane misses the 6-cycle
  // loop, which only the loop monitors see. At the ports the order of the two QPs is free, so the trials check
  // there that nothing is sent without credits and that both messages are sent whole and in order.
  //
  // Returns repeat within the 6-cycle loop plus one cycle for the other returned lane of the engine, so at most
  // every 7 cycles. Every trial starts from the same idle state, so its returns keep one phase against the lone
  // QPs' doorbells, and the doorbell-to-engine delay is the same for both QPs. Twelve consecutive offsets of the
  // second doorbell therefore cover every phase of a return period at least once, so each lane gets enqueues in
  // the two cycles where the order matters and in the cycles before them, whatever that phase is.
  localparam int RACE_FIRST   = 20;             // the lone QPs have been returned twice by then
  localparam int RACE_OFFSETS = 12;

  // The pairs that lone_return set up are reused, to save two register writes a QP
  task automatic race_qp(int qp, int vl, int weight, int code);
    logic [14:0] rec;
    rec = attr_rec[qp];
    if (attr_bad[qp] || sl2vl_of(int'(rec[3:0])) != vl || int'(rec[11:4]) != weight || int'(rec[14:12]) != code ||
        qp_hdr[qp] != 0)
      setup_qp(qp, vl, weight, code, 0);
  endtask

  task automatic return_meets_append();
    int          lone_qp   [4][2];
    int          second_qp [4][2];
    int unsigned marks     [8];
    int unsigned start;

    cr_auto = '0;
    start = cycle;
`ifdef LOOP_MONITORS
    loop_part_start();
`endif

    // Two lanes of every engine a round, every lane of every engine in four rounds
    for (int round = 0; round < 4; round++) begin
      for (int e = 0; e < 4; e++)
        for (int s = 0; s < 2; s++) begin
          int lane;
          lane = (2 * (round + e) + s) % 8;
          lone_qp[e][s]   = qp_on(e, lane, 30, e);
          second_qp[e][s] = qp_on(e, lane, 31, e);
          race_qp(lone_qp[e][s], lane, 10, 5);
          race_qp(second_qp[e][s], lane, 10, 1);
        end

      for (int offset = RACE_FIRST; offset < RACE_FIRST + RACE_OFFSETS; offset++) begin
        for (int v = 0; v < 8; v++) begin
          credit(v, fctbs[v]);
          marks[v] = vl_descs[v];
        end
        cycles(8);

        // The two lanes of an engine get their doorbells four cycles apart
        for (int s = 0; s < 2; s++)
          for (int e = 0; e < 4; e++)
            post(lone_qp[e][s], 4096 + 100);
        cycles(offset);
        for (int s = 0; s < 2; s++)
          for (int e = 0; e < 4; e++)
            post(second_qp[e][s], 256 + 50);
        cycles(30);

        for (int v = 0; v < 8; v++)
          if (vl_descs[v] != marks[v])
            fail($sformatf("return meets append, round %0d offset %0d: %0d packets on VL %0d without credits", round,
                           offset, vl_descs[v] - marks[v], v));
        for (int v = 0; v < 8; v++)
          credit(v, fctbs[v] + 2048);
        drain(2000, $sformatf("return meets append, round %0d offset %0d", round, offset));
      end
    end

    note($sformatf("return meets append: %0d cycles", cycle - start));
`ifdef LOOP_MONITORS
    loop_part_note("return meets append");
`endif
  endtask
