  // RETURN ORDER WINDOW
  // A QP alone in its lane has a 64-block packet that its VL's credits never cover, so its offer is returned again
  // and again at a fixed phase. A second QP of that lane, whose 4-block packets the credits do cover, is posted at
  // consecutive offsets. An enqueue taken from four cycles before a return up to the return itself is offered only
  // after the returned QP's repeated offer, and so after that offer's return, whatever its offset. Its QP reaches
  // the head four cycles after it is listed, in time for that slot from all but the last of those five cycles. At a
  // return period of 5 or 6 cycles, each return thus gives four consecutive offsets the same first descriptor cycle.
  localparam int ORDER_FIRST   = 20;
  localparam int ORDER_OFFSETS = 12;
  localparam int ORDER_RUN     = 4;

  int          order_qp [2] = '{-1, -1};
  bit          order_took [2];
  int unsigned order_taken [2];
  bit          order_seen [2];
  int unsigned order_desc [2];

  always @(posedge clk) begin
    for (int i = 0; i < 2; i++) begin
      if (db_valid && db_ready && int'(db_data[11:0]) == order_qp[i]) begin
        order_took[i]  = 1'b1;
        order_taken[i] = cycle;
      end
      if (desc_valid && desc_ready && int'(desc_data[11:0]) == order_qp[i] && !order_seen[i]) begin
        order_seen[i] = 1'b1;
        order_desc[i] = cycle;
      end
    end
  end

  task automatic order_wait(int which, bit described, int timeout, output bit timed_out);
    int unsigned start;
    start     = cycle;
    timed_out = 1'b0;
    while (!(described ? order_seen[which] : order_took[which])) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        timed_out = 1'b1;
        break;
      end
    end
  endtask

  // One trial: the first descriptor of the second QP, in cycles from the lone QP's doorbell
  task automatic order_trial(int lane, int offset, output int gap, output int first);
    bit late;
    gap   = -1;
    first = -1;
    credit(lane, fctbs[lane] + 16);
    cycles(8);
    order_took = '{1'b0, 1'b0};
    order_seen = '{1'b0, 1'b0};

    post(order_qp[0], 4096 + 100);
    order_wait(0, 1'b0, 200, late);
    if (late)
      return;
    cycles(ORDER_FIRST + offset);
    post(order_qp[1], 256 + 50);
    order_wait(1, 1'b0, 200, late);
    if (late)
      return;
    gap = int'(order_taken[1] - order_taken[0]);
    order_wait(1, 1'b1, 300, late);
    if (!late)
      first = int'(order_desc[1] - order_taken[0]);
    if (order_seen[0])
      fail($sformatf("return order window, lane %0d offset %0d: QP %0d sent without credits", lane, offset, order_qp[0]));

    credit(lane, fctbs[lane] + 2048);
    drain(2000, $sformatf("return order window, lane %0d offset %0d", lane, offset));
  endtask

  task automatic return_order_window();
    int          times [ORDER_OFFSETS];
    int          gaps  [ORDER_OFFSETS];
    int          saved_ready;
    int unsigned start;

    saved_ready    = desc_ready_pct;
    desc_ready_pct = 100;
    cr_auto        = '0;
    start          = cycle;

    for (int lane = 0; lane < 8; lane++) begin
      int    longest;
      int    run;
      string shown;

      order_qp[0] = qp_on(0, lane, 30, 0);
      order_qp[1] = qp_on(0, lane, 31, 0);
      race_qp(order_qp[0], lane, 10, 5);
      race_qp(order_qp[1], lane, 10, 1);
      for (int offset = 0; offset < ORDER_OFFSETS; offset++)
        order_trial(lane, offset, gaps[offset], times[offset]);

      // Every doorbell must cross the idle top in the same time, or the phases are not comparable
      shown   = "";
      longest = 0;
      run     = 0;
      for (int offset = 0; offset < ORDER_OFFSETS; offset++) begin
        shown = {shown, $sformatf(" %0d", times[offset])};
        if (gaps[offset] != gaps[0] + offset || times[offset] < 0) begin
          fail($sformatf("return order window, lane %0d offset %0d: second doorbell %0d cycles after the first, first descriptor after %0d",
                         lane, offset, gaps[offset], times[offset]));
          continue;
        end
        if (offset > 0 && times[offset] < times[offset - 1])
          fail($sformatf("return order window, lane %0d: a later enqueue was described earlier (offsets %0d and %0d)",
                         lane, offset - 1, offset));
        run = (offset > 0 && times[offset] == times[offset - 1]) ? run + 1 : 1;
        if (run > longest)
          longest = run;
      end
      note($sformatf("return order window, lane %0d: first descriptors of the second QP after%s cycles", lane, shown));
      if (longest < ORDER_RUN)
        fail($sformatf("return order window, lane %0d: at most %0d consecutive enqueues waited for the same return, expected %0d",
                       lane, longest, ORDER_RUN));
    end

    order_qp       = '{-1, -1};
    desc_ready_pct = saved_ready;
    note($sformatf("return order window: %0d cycles", cycle - start));
  endtask
