`timescale 1ns/1ps

module le_hold_tb;

  // TRAFFIC
  // QP 6 is alone on lane 6 with 256-byte packets of 5 blocks and a quantum of 192 blocks.
  // QP 14 joins it with one packet of 100 bytes.
  localparam int LANE         = 6;
  localparam int OLD_QP       = 6;
  localparam int OLD_BYTES    = 1000000;
  localparam int OLD_HEADER   = 20;
  localparam int OLD_WEIGHT   = 3;
  localparam int OLD_MTU      = 1;
  localparam int OLD_LENGTH   = 256;
  localparam int OLD_BLOCKS   = 5;
  localparam int QUANTUM      = OLD_WEIGHT * 64;
  localparam int NEW_QP       = 14;
  localparam int NEW_BYTES    = 100;
  localparam int NEW_HEADER   = 0;
  localparam int NEW_WEIGHT   = 1;
  localparam int NEW_MTU      = 2;
  localparam int NEW_BLOCKS   = 2;

  localparam int RETURN_CYCLE = 312;          // cycle of the return in the first return case
  localparam int PROBE_CYCLE  = 290;          // enqueue of QP 6 in the first calibration
  localparam int CAL_OFFERS   = 80;
  localparam int MAX_OFFERS   = 256;
  localparam int CASE_CYCLES  = 800;          // after the last enqueue of a case

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         enq_valid = 1'b0;
  logic         enq_ready;
  logic [71:0]  enq_data = '0;
  logic [255:0] cand_data;
  logic         grant_valid = 1'b0;
  logic [2:0]   grant_lane = 3'(LANE);
  logic         ret_valid = 1'b0;
  logic [2:0]   ret_lane = 3'(LANE);
  logic [3:0]   err_inject = '0;
  logic         err_ctx_corrected;
  logic         err_ptr_corrected;
  logic         err_ctx_fatal;
  logic         err_ptr_fatal;
  logic         err_enq_parity;
  logic         err_enq_overflow;
  logic         scan_en = 1'b0;
  logic [1:0]   scan_in = '0;
  logic [1:0]   scan_out;

`ifdef HOLD_DEPTH
  lane_engine #(
    .PREFETCH_DEPTH (`HOLD_DEPTH)
  ) dut (
`else
  lane_engine dut (
`endif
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
    .err_inject        (err_inject),
    .err_ctx_corrected (err_ctx_corrected),
    .err_ptr_corrected (err_ptr_corrected),
    .err_ctx_fatal     (err_ctx_fatal),
    .err_ptr_fatal     (err_ptr_fatal),
    .err_enq_parity    (err_enq_parity),
    .err_enq_overflow  (err_enq_overflow),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // RUN STATE
  real   clk_period = 1.176;
  int    delay = 3;                           // cycles from an offer's first cycle to its grant or return
  int    repeat_delay = 3;                    // the same for the first offer after a return
  int    returned = 1;                        // QP 6's offer that the return cases return
  int    depth = 2;
  int    errors = 0;
  int    checks = 0;
  int    planned = 0;
  string case_name;

  // CASE PLAN AND STATE
  int          cycle;
  int          old_at;
  int          new_at;
  int          return_at;
  int          offers_wanted;
  int          limit;
  bit          case_done;
  bit          return_done;
  bit          repeat_pending;
  bit          enq_pending;
  logic [71:0] enq_word;
  int          outcome_at;
  bit          outcome_return;
  int          last_outcome;
  logic [31:0] previous_slot;
  bit          idle_seen;
  bit          error_seen;

  // OFFERS OF THE LANE IN THE CASE
  int offer_count;
  int offer_shown    [MAX_OFFERS];
  int offer_qp       [MAX_OFFERS];
  int offer_length   [MAX_OFFERS];
  int offer_blocks   [MAX_OFFERS];
  bit offer_last     [MAX_OFFERS];
  int offer_outcome  [MAX_OFFERS];
  bit offer_returned [MAX_OFFERS];

  // CALIBRATION RESULTS
  int latency;                                // enqueue of QP 6 to its first offer
  int old_cycle;                              // enqueue of QP 6 in every case
  int calibration_shown [CAL_OFFERS];
  int visit_end;                              // offer whose grant ends QP 6's first visit

  function automatic void miss(string message);
    errors++;
    $error("%s: %s", case_name, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s: %s", case_name, message);
  endfunction

  function automatic logic [71:0] enqueue_word(int qp, int bytes, int header, int weight, int mtu);
    logic [63:0] payload;
    logic [7:0]  parity;
    payload        = '0;
    payload[11:0]  = 12'(qp);
    payload[34:12] = 23'(bytes);
    payload[41:35] = 7'(header);
    payload[44:42] = 3'(LANE);
    payload[52:45] = 8'(weight);
    payload[55:53] = 3'(mtu);
    for (int n = 0; n < 8; n++)
      parity[n] = ^payload[8*n +: 8];
    return {parity, payload};
  endfunction

  // DRR MODEL OF QP 6
  // Deficit after the outcome of offer last_offer. A new visit gains the quantum when the
  // deficit does not cover the packet, a grant charges the packet and a return keeps the
  // visit's deficit, so the offer after a return never gains.
  function automatic int deficit_after(int last_offer);
    int deficit = 0;
    int visit;
    for (int i = 0; i <= last_offer; i++) begin
      if (offer_qp[i] == OLD_QP) begin
        visit   = (deficit >= OLD_BLOCKS) ? deficit : deficit + QUANTUM;
        deficit = offer_returned[i] ? visit : visit - OLD_BLOCKS;
      end
    end
    return deficit;
  endfunction

  function automatic int visit_packets(int deficit);
    return ((deficit >= OLD_BLOCKS) ? deficit : deficit + QUANTUM) / OLD_BLOCKS;
  endfunction

  function automatic string relative(string base, int offset);
    if (offset == 0)
      return base;
    return $sformatf("%s%s%0d", base, (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset);
  endfunction

  // CLOCK
  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 1.176;
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  // ONE CYCLE
  // Pins are sampled and driven at the falling edge. A value driven in cycle c is on the
  // pins in cycle c and is taken at the rising edge that ends it.
  task automatic step();
    logic [31:0] slot;
    @(negedge clk);
    cycle++;
    slot = cand_data[32*LANE +: 32];

    for (int lane = 0; lane < 8; lane++) begin
      if (lane != LANE && cand_data[32*lane] !== 1'b0 && !idle_seen) begin
        idle_seen = 1'b1;
        miss($sformatf("cycle %0d: lane %0d, which has no QP, shows a valid slot", cycle, lane));
      end
    end
    if ({err_ctx_corrected, err_ptr_corrected, err_ctx_fatal, err_ptr_fatal, err_enq_parity, err_enq_overflow} !== 6'd0
        && !error_seen) begin
      error_seen = 1'b1;
      miss($sformatf("cycle %0d: an error output is not 0", cycle));
    end

    // Slot rules
    if (slot[0] === 1'bx || slot[1] === 1'bx)
      miss($sformatf("cycle %0d: unknown valid or tag on lane %0d", cycle, LANE));
    if (cycle == last_outcome + 2) begin
      if (slot[1] === previous_slot[1])
        miss($sformatf("cycle %0d: the tag was not inverted after the outcome of cycle %0d", cycle, last_outcome));
    end else if (previous_slot[0] && slot !== previous_slot) begin
      miss($sformatf("cycle %0d: the slot changed with no outcome, %h to %h", cycle, previous_slot, slot));
    end

    // New offer
    if (slot[0] === 1'b1 && (!previous_slot[0] || slot[1] !== previous_slot[1])) begin
      if (offer_count == MAX_OFFERS) begin
        miss("too many offers");
        case_done = 1'b1;
      end else begin
        offer_shown[offer_count]    = cycle;
        offer_qp[offer_count]       = int'(slot[12:3]);
        offer_length[offer_count]   = int'(slot[24:13]) + 1;
        offer_blocks[offer_count]   = int'(slot[31:25]);
        offer_last[offer_count]     = slot[2];
        offer_outcome[offer_count]  = -1;
        offer_returned[offer_count] = 1'b0;
        offer_count++;
        outcome_at     = cycle + (repeat_pending ? repeat_delay : delay);
        repeat_pending = 1'b0;
        outcome_return = (outcome_at == return_at);
        if (return_at >= 0 && !return_done && outcome_at > return_at)
          miss($sformatf("no offer of lane %0d to return in cycle %0d", LANE, return_at));
      end
    end

    // Grant or return
    grant_valid = 1'b0;
    ret_valid   = 1'b0;
    if (cycle == outcome_at) begin
      if (slot[0] !== 1'b1)
        miss($sformatf("cycle %0d: lane %0d's slot is empty at its outcome", cycle, LANE));
      grant_valid = !outcome_return;
      ret_valid   = outcome_return;
      return_done = return_done || outcome_return;
      repeat_pending = outcome_return;
      offer_outcome[offer_count-1]  = cycle;
      offer_returned[offer_count-1] = outcome_return;
      last_outcome = cycle;
    end

    // Enqueues, held on the bus until taken
    if (cycle == old_at || cycle == new_at) begin
      enq_pending = 1'b1;
      enq_word    = (cycle == old_at) ? enqueue_word(OLD_QP, OLD_BYTES, OLD_HEADER, OLD_WEIGHT, OLD_MTU)
                                      : enqueue_word(NEW_QP, NEW_BYTES, NEW_HEADER, NEW_WEIGHT, NEW_MTU);
      if (enq_ready !== 1'b1)
        miss($sformatf("the enqueue planned for cycle %0d was not taken in that cycle", cycle));
    end
    enq_valid = enq_pending;
    enq_data  = enq_pending ? enq_word : '0;
    if (enq_pending && enq_ready === 1'b1)
      enq_pending = 1'b0;

    previous_slot = slot;

    // End of the case: a number of offers, or the new QP granted and QP 6 offered after it
    if (new_at < 0) begin
      if (offer_count >= offers_wanted)
        case_done = 1'b1;
    end else if (offer_count >= 2 && offer_qp[offer_count-1] == OLD_QP && cycle == offer_shown[offer_count-1]) begin
      for (int i = 0; i < offer_count - 1; i++)
        if (offer_qp[i] == NEW_QP && offer_outcome[i] >= 0)
          case_done = 1'b1;
    end
  endtask

  task automatic run_case(int old_cycle_in, int new_cycle_in, int return_cycle_in, int offers_in);
    rst_n       = 1'b0;
    enq_valid   = 1'b0;
    enq_data    = '0;
    grant_valid = 1'b0;
    ret_valid   = 1'b0;
    repeat (8) @(negedge clk);
    $asserton;
    rst_n = 1'b1;

    old_at         = old_cycle_in;
    new_at         = new_cycle_in;
    return_at      = return_cycle_in;
    offers_wanted  = offers_in;
    limit          = ((new_at > old_at) ? new_at : old_at) + CASE_CYCLES;
    cycle          = -1;
    case_done      = 1'b0;
    return_done    = 1'b0;
    repeat_pending = 1'b0;
    enq_pending    = 1'b0;
    outcome_at     = -1;
    outcome_return = 1'b0;
    last_outcome   = -10;
    previous_slot  = '0;
    idle_seen      = 1'b0;
    error_seen     = 1'b0;
    offer_count    = 0;

    while (!case_done) begin
      step();
      if (cycle > limit) begin
        miss($sformatf("case still running in cycle %0d, %0d offers seen", cycle, offer_count));
        case_done = 1'b1;
      end
    end
  endtask

  // Offers of QP 6 carry a 256-byte packet, and the new QP's its 100-byte one
  task automatic check_fields();
    checks++;
    for (int i = 0; i < offer_count; i++) begin
      if (offer_qp[i] == OLD_QP) begin
        if (offer_length[i] != OLD_LENGTH || offer_blocks[i] != OLD_BLOCKS || offer_last[i])
          miss($sformatf("offer of cycle %0d: QP 6 with %0d bytes, %0d blocks, last %0d", offer_shown[i],
                         offer_length[i], offer_blocks[i], offer_last[i]));
      end else if (offer_qp[i] == NEW_QP) begin
        if (offer_length[i] != NEW_BYTES || offer_blocks[i] != NEW_BLOCKS || !offer_last[i])
          miss($sformatf("offer of cycle %0d: QP 14 with %0d bytes, %0d blocks, last %0d", offer_shown[i],
                         offer_length[i], offer_blocks[i], offer_last[i]));
      end else begin
        miss($sformatf("offer of cycle %0d: QP %0d, which was never enqueued", offer_shown[i], offer_qp[i]));
      end
    end
  endtask

  // QP 6 alone: one offer every delay + 2 cycles, the next from the second edge after each grant
  task automatic calibrate(int enqueue_cycle);
    run_case(enqueue_cycle, -1, -1, CAL_OFFERS);
    check_fields();
    checks++;
    for (int i = 1; i < offer_count; i++)
      if (offer_shown[i] != offer_outcome[i-1] + 2 || offer_qp[i] != OLD_QP)
        miss($sformatf("lone QP 6: offer %0d in cycle %0d after the grant of cycle %0d", i + 1, offer_shown[i],
                       offer_outcome[i-1]));
  endtask

  // Packets of QP 6 offered after offer 'after' and before the new QP's first offer, which must
  // be followed by QP 6 again
  function automatic int packets_before_new(int after);
    int first_new = -1;
    for (int i = after + 1; i < offer_count && first_new < 0; i++)
      if (offer_qp[i] == NEW_QP)
        first_new = i;
    if (first_new < 0) begin
      miss("the new QP was never offered");
      return -1;
    end
    for (int i = 0; i <= after; i++)
      if (offer_qp[i] == NEW_QP)
        miss($sformatf("the new QP was offered in cycle %0d, before the outcome that it must follow", offer_shown[i]));
    if (first_new + 1 >= offer_count || offer_qp[first_new + 1] != OLD_QP)
      miss("QP 6 was not offered right after the new QP's packet");
    return first_new - after - 1;
  endfunction

  function automatic int find_offer(int outcome_cycle);
    for (int i = 0; i < offer_count; i++)
      if (offer_outcome[i] == outcome_cycle)
        return i;
    return -1;
  endfunction

  // RETURN CASE
  // QP 6's offer is returned in cycle P, and an enqueue of QP 14 taken from P - 4 on leaves QP 6's
  // same offer repeated, whose grant G ends the visit. QP 14 follows that grant at once when its
  // enqueue was taken up to P + 2 and no later than G - 3. Taken later, it is queued after the
  // visit has ended and waits for QP 6's whole next visit, however long the repeated offer waits
  // for G. One taken before P - 4 puts QP 14 first. A next visit that ends with QP 14 queued may
  // add one extension packet, but the repeated offer's grant never adds a second.
  task automatic return_case(int return_cycle, int offset);
    int new_cycle = return_cycle + offset;
    int grant_cycle = return_cycle + 2 + repeat_delay;
    int index;
    int decisive;
    int count;
    int expected;
    bit whole;
    bit held = (offset >= -4);

    case_name = $sformatf("return case, enqueue in %s", relative("P", offset));
    planned += held ? 3 : 2;
    run_case(old_cycle, new_cycle, return_cycle, 0);
    check_fields();

    index = find_offer(return_cycle);
    if (index < 0 || !offer_returned[index] || offer_qp[index] != OLD_QP) begin
      miss($sformatf("no offer of QP 6 was returned in cycle %0d", return_cycle));
      return;
    end
    decisive = index;
    if (held) begin
      checks++;
      if (index + 1 >= offer_count || offer_qp[index+1] != OLD_QP || offer_shown[index+1] != return_cycle + 2
          || offer_length[index+1] != offer_length[index] || offer_blocks[index+1] != offer_blocks[index]
          || offer_last[index+1] != offer_last[index]) begin
        miss($sformatf("QP 6's offer was not repeated in cycle %0d after the return of cycle %0d",
                       return_cycle + 2, return_cycle));
        return;
      end
      decisive = index + 1;
    end

    count = packets_before_new(decisive);
    whole = held && (offset >= 3 || new_cycle > grant_cycle - 3);
    expected = whole ? visit_packets(deficit_after(decisive)) : 0;
    checks++;
    if (count != expected && !(whole && count == expected + 1))
      miss($sformatf("enqueue in cycle %0d, return %0d%s: packets of QP 6 before QP 14: %0d, where the rule gives %0d%s",
                     new_cycle, return_cycle, held ? $sformatf(", repeated offer %0d, grant G = %0d", return_cycle + 2, grant_cycle) : "",
                     count, expected, whole ? " or one more" : ""));
    else
      note($sformatf("enqueue in cycle %0d (%s), return %0d%s: packets of QP 6 before QP 14: %0d%s", new_cycle,
                     relative("G", new_cycle - grant_cycle), return_cycle,
                     held ? $sformatf(", repeated offer %0d, grant %0d", return_cycle + 2, grant_cycle) : "", count,
                     whole ? $sformatf(" (next visit %0d)", expected) : ""));
  endtask

  // GRANT CASE
  // The grant G of QP 6's last packet of its first visit ends that visit. An enqueue of QP 14
  // taken up to G - 3 makes it queued, so QP 6 has at most one extension packet before it. One
  // taken later waits for QP 6's whole next visit, and perhaps an extension at its end.
  task automatic grant_case(int offset);
    int grant_cycle = calibration_shown[visit_end] + delay;
    int new_cycle = grant_cycle + offset;
    int index;
    int count;
    int expected;

    case_name = $sformatf("grant case, enqueue in %s", relative("G", offset));
    planned += 2;
    run_case(old_cycle, new_cycle, -1, 0);
    check_fields();

    index = find_offer(grant_cycle);
    if (index != visit_end || offer_returned[index] || deficit_after(index) >= OLD_BLOCKS) begin
      miss($sformatf("the grant of cycle %0d did not end QP 6's first visit", grant_cycle));
      return;
    end

    count = packets_before_new(index);
    checks++;
    expected = (offset <= -3) ? 0 : visit_packets(deficit_after(index));
    if (count != expected && count != expected + 1)
      miss($sformatf("enqueue in cycle %0d, grant G = %0d: packets of QP 6 before QP 14: %0d, where the rule gives %0d or one more",
                     new_cycle, grant_cycle, count, expected));
    else
      note($sformatf("enqueue in cycle %0d, grant %0d: packets of QP 6 before QP 14: %0d (%0d or one more allowed)",
                     new_cycle, grant_cycle, count, expected));
  endtask

  // SEQUENCE
  // The design's assertions are off until the first reset has acted, since their inputs are
  // unknown before it.
  initial begin
    $assertoff;
    if (!$value$plusargs("delay=%d", delay))
      delay = 3;
    if (!$value$plusargs("returned=%d", returned))
      returned = 1;
    if (!$value$plusargs("repeat_delay=%d", repeat_delay))
      repeat_delay = delay;
`ifdef HOLD_DEPTH
    depth = `HOLD_DEPTH;
`endif
    if (delay < 1 || delay > 8 || repeat_delay < 1 || repeat_delay > 100 || returned < 1 || returned > CAL_OFFERS - 4) begin
      $display("BENCH FAIL delay %0d, repeat delay %0d or returned offer %0d out of range", delay, repeat_delay, returned);
      $fatal(1, "bad plusargs");
    end
    $display("NOTE lane engine at PREFETCH_DEPTH %0d, outcomes %0d cycles after each offer and %0d after the one that follows the return of QP 6's offer %0d",
             depth, delay, repeat_delay, returned);

    // Timing of the lone QP, then QP 6 enqueued so that the first return case returns in 312
    case_name = "calibration";
    planned += 4;
    calibrate(PROBE_CYCLE);
    latency   = offer_shown[0] - PROBE_CYCLE;
    old_cycle = RETURN_CYCLE - delay - latency;
    calibrate(old_cycle);
    if (offer_shown[0] != old_cycle + latency)
      miss($sformatf("first offer in cycle %0d, expected %0d", offer_shown[0], old_cycle + latency));
    for (int i = 0; i < CAL_OFFERS; i++)
      calibration_shown[i] = offer_shown[i];
    visit_end = -1;
    for (int i = 0; i < offer_count && visit_end < 0; i++)
      if (deficit_after(i) < OLD_BLOCKS)
        visit_end = i;
    if (visit_end < 0) begin
      $display("BENCH FAIL QP 6's first visit did not end in %0d offers", CAL_OFFERS);
      $fatal(1, "calibration");
    end
    note($sformatf("QP 6 enqueued in cycle %0d, first offer %0d, its visit ends on offer %0d", old_cycle,
                   offer_shown[0], visit_end + 1));

    for (int offset = -6; offset <= repeat_delay + 5; offset++)
      return_case(calibration_shown[returned - 1] + delay, offset);

    for (int offset = -8; offset <= 3; offset++)
      grant_case(offset);

    $display("NOTE %0d checks of %0d planned, %0d misses", checks, planned, errors);
    if (errors == 0 && checks > 0 && checks == planned) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d misses, %0d checks of %0d planned", errors, checks, planned);
      $fatal(1, "lane engine hold bench failed");
    end
  end

  // WATCHDOG
  initial begin
    repeat (200000) @(posedge clk);
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

endmodule
