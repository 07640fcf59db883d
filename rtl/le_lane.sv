// One lane of the engine: its ready list ends, head prefetch and candidate slot.
module le_lane #(
  parameter int PREFETCH_DEPTH = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // OUTCOMES
  input  logic        grant,
  input  logic        ret,

  // LIST POP AND REFILL
  output logic        request,
  output logic [9:0]  head_qp,
  output logic        pop_reads,          // the pop needs the head's next pointer
  input  logic        pop,
  input  logic        next_valid,
  input  logic [9:0]  next_qp,
  input  logic        next_fatal,
  input  logic        land_valid,
  input  logic [9:0]  land_qp,
  input  logic [56:0] land_context,
  input  logic        land_drop,          // refill ended without a QP

  // ENQUEUE TO A CACHED QP
  input  logic [9:0]  enq_qp,
  output logic        enq_hit,
  output logic        enq_hit_head,
  output logic [22:0] enq_hit_rem,
  output logic [22:0] enq_hit_rem_after,
  output logic        enq_busy,
  input  logic        enq_apply,
  input  logic [22:0] enq_rem,
  input  logic [22:0] enq_rem_after,
  input  logic [7:0]  enq_weight,
  input  logic [2:0]  enq_mtu,
  input  logic [6:0]  enq_header,

  // ENQUEUE APPEND
  input  logic        append_valid,
  input  logic [9:0]  append_qp,
  output logic        append_link_valid,
  output logic [9:0]  append_link_from,

  // HEAD LEAVING THE PREFETCH
  output logic        exit_valid,
  output logic [9:0]  exit_qp,
  output logic [56:0] exit_context,
  output logic        exit_link_valid,
  output logic [9:0]  exit_link_from,

  output logic [31:0] slot
);

  localparam int WAIT_DEPTH = (PREFETCH_DEPTH > 1) ? PREFETCH_DEPTH - 1 : 1;
  localparam int CW         = $clog2(PREFETCH_DEPTH + 1);

  // HEAD ENTRY AND SLOT
  logic        head_valid;
  logic        slot_tag;
  logic        slot_last;
  logic [11:0] slot_length_m1;
  logic [6:0]  slot_blocks;
  logic [9:0]  head_entry_qp;
  logic [22:0] head_rem;
  logic [22:0] head_rem_after;   // after the offered packet
  logic [14:0] head_deficit;     // for this visit, before the offered packet
  logic [14:0] head_deficit_after;
  logic [7:0]  head_weight;
  logic [2:0]  head_mtu;
  logic [6:0]  head_header;

  // WAITING ENTRIES
  logic [CW-1:0] wait_count;
  logic [9:0]  wait_qp      [WAIT_DEPTH];
  logic [22:0] wait_rem     [WAIT_DEPTH];
  logic [14:0] wait_deficit [WAIT_DEPTH];
  logic [7:0]  wait_weight  [WAIT_DEPTH];
  logic [2:0]  wait_mtu     [WAIT_DEPTH];
  logic [6:0]  wait_header  [WAIT_DEPTH];

  // READY LIST
  logic        list_valid;
  logic        head_pending;     // next pointer of the popped head in flight
  logic [9:0]  list_head;
  logic [9:0]  list_tail;
  logic [CW-1:0] inflight;

  logic                  hit_head;
  logic [WAIT_DEPTH-1:0] hit_wait;

  // OUTCOME OF THE HEAD
  logic [22:0] x_rem;
  logic [14:0] x_deficit;
  logic [11:0] a_length_m1;
  logic [6:0]  a_blocks;
  logic        a_last;
  logic [22:0] a_rem_next;
  logic        a_covered;
  logic [14:0] a_visit_deficit;
  logic [14:0] a_deficit_next;
  logic        outcome;
  logic        emptied;
  logic        go_on;
  logic        end_visit;
  logic        lone;
  logic        hold;
  logic        rotate;
  logic        rotate_in_head;
  logic        rotate_in_wait;

  assign outcome   = grant || ret;
  assign x_rem     = grant ? head_rem_after : head_rem;
  assign x_deficit = grant ? head_deficit_after : head_deficit;

  // The head's own next packet is computed for a grant only, to keep the
  // grant-to-slot path short. A returned QP that rotates goes through the
  // waiting entries and is offered again a cycle later.
  le_offer u_offer_head (
    .rem           (head_rem_after),
    .deficit       (head_deficit_after),
    .weight        (head_weight),
    .mtu           (head_mtu),
    .header        (head_header),
    .length_m1     (a_length_m1),
    .blocks        (a_blocks),
    .last          (a_last),
    .rem_next      (a_rem_next),
    .covered       (a_covered),
    .visit_deficit (a_visit_deficit),
    .deficit_next  (a_deficit_next)
  );

  // The covered test of the head's next packet is registered a cycle ahead.
  // Its inputs change when the head is loaded, which a grant never follows in
  // the next cycle, or when a doorbell updates the head. A grant in the cycle
  // after such a doorbell ends the visit, with the deficit kept.
  logic covered_ahead;
  logic covered_fresh;
  logic extended;
  logic extension;
  logic [2:0] append_window;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      covered_ahead <= 1'b0;
      covered_fresh <= 1'b0;
    end else begin
      covered_ahead <= a_covered;
      covered_fresh <= !(enq_apply && hit_head);
    end
  end

  // A QP appended from the cycle that a held return is registered to four cycles after it,
  // from an enqueue taken up to two cycles after the return on the pins, makes the held offer
  // an extension too. One appended later is queued after the visit has ended, and waits for
  // the next one, as in DRR.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extended      <= 1'b0;
      append_window <= '0;
    end else begin
      if (hold)
        extended <= !lone;
      else if (take_b)
        extended <= 1'b0;
      else if (extension)
        extended <= 1'b1;

      if (hold && ret)
        append_window <= 3'd5;
      else if (outcome || append_window == '0)
        append_window <= '0;
      else
        append_window <= append_window - 3'd1;
    end
  end

  assign extension = extended || ((append_window != '0) && !lone);

  assign emptied   = grant && (head_rem_after == '0);
  assign go_on     = grant && !emptied && covered_ahead && covered_fresh && !extension;
  assign end_visit = outcome && !emptied && !go_on;

  // A lane whose QPs all sit in the prefetch rotates them there, with no store round trip
  assign lone = !list_valid && (inflight == '0);

  // A return is ordered ahead of an append of the two cycles before it, whose
  // refill could not land in time for the loop, so the lane counts as alone.
  logic [1:0] lone_history;
  logic       lone_return;

  always_ff @(posedge clk) begin
    if (!rst_n)
      lone_history <= '0;
    else
      lone_history <= {lone_history[0], lone};
  end

  assign lone_return = lone || (lone_history != '0);

  // With nothing to take its place in the next cycle a granted head is
  // offered again at once, rather than leave the slot empty until a refill
  // lands. While other QPs wait, the visit is only extended by one packet,
  // drawn on the QP's next quantum: its grant ends the visit whether or not a
  // QP has come to take its place, since under bank pauses a refill has no
  // bound in cycles. A returned head is requeued behind the others, so it
  // keeps its offer only when it is alone, or was until such an append. Only
  // a return is held for a recent append: the grant of an extension is not.
  assign hold           = end_visit && (wait_count == '0) && !land_valid
                       && ((grant && !(extension && !lone)) || (ret && lone_return));
  assign rotate_in_head = hold && grant;
  assign rotate_in_wait = end_visit && lone && !hold;
  assign rotate         = hold || rotate_in_wait;

  // NEXT HEAD FROM THE WAITING ENTRIES OR THE LANDING REFILL
  logic        b_from_wait;
  logic        b_valid;
  logic [9:0]  b_qp;
  logic [22:0] b_rem;
  logic [14:0] b_deficit;
  logic [7:0]  b_weight;
  logic [2:0]  b_mtu;
  logic [6:0]  b_header;
  logic [11:0] b_length_m1;
  logic [6:0]  b_blocks;
  logic        b_last;
  logic [22:0] b_rem_next;
  logic        unused_b_covered;
  logic [14:0] b_visit_deficit;
  logic [14:0] b_deficit_next;

  assign b_from_wait = (wait_count != '0);
  assign b_valid     = b_from_wait || land_valid;
  assign b_qp        = b_from_wait ? wait_qp[0]      : land_qp;
  assign b_rem       = b_from_wait ? wait_rem[0]     : land_context[22:0];
  assign b_deficit   = b_from_wait ? wait_deficit[0] : land_context[37:23];
  assign b_weight    = b_from_wait ? wait_weight[0]  : land_context[45:38];
  assign b_mtu       = b_from_wait ? wait_mtu[0]     : land_context[48:46];
  assign b_header    = b_from_wait ? wait_header[0]  : land_context[55:49];

  le_offer u_offer_next (
    .rem           (b_rem),
    .deficit       (b_deficit),
    .weight        (b_weight),
    .mtu           (b_mtu),
    .header        (b_header),
    .length_m1     (b_length_m1),
    .blocks        (b_blocks),
    .last          (b_last),
    .rem_next      (b_rem_next),
    .covered       (unused_b_covered),
    .visit_deficit (b_visit_deficit),
    .deficit_next  (b_deficit_next)
  );

  logic take_a;
  logic take_b;
  logic promote_idle;

  assign take_a       = go_on || rotate_in_head;
  assign promote_idle = !head_valid && b_valid;
  assign take_b       = ((emptied || (end_visit && !hold)) && b_valid) || promote_idle;

  // ENQUEUE LOOKUP

  always_comb begin
    hit_head          = head_valid && (head_entry_qp == enq_qp);
    enq_hit_rem       = head_rem;
    enq_hit_rem_after = head_rem_after;
    for (int j = 0; j < WAIT_DEPTH; j++) begin
      hit_wait[j] = (32'(j) < 32'(wait_count)) && (wait_qp[j] == enq_qp);
      if (hit_wait[j])
        enq_hit_rem = wait_rem[j];
    end
  end

  assign enq_hit      = hit_head || (hit_wait != '0);
  assign enq_hit_head = hit_head;
  assign enq_busy     = outcome || promote_idle;

  // LIST UPDATE
  // The enqueue append is ordered before the head's move to the tail, which
  // keeps the late outcome decision off the enqueue's link.
  logic       exit_move;
  logic       list_valid_popped;
  logic       list_valid_mid;
  logic [9:0] tail_mid;

  assign request   = list_valid && !head_pending && (32'(head_valid) + 32'(wait_count) + 32'(inflight) < PREFETCH_DEPTH);
  assign head_qp   = list_head;
  assign pop_reads = (list_head != list_tail);

  assign list_valid_popped = list_valid && !(pop && !pop_reads) && !(next_valid && next_fatal);
  assign append_link_valid = list_valid_popped;
  assign append_link_from  = list_tail;
  assign list_valid_mid    = list_valid_popped || append_valid;
  assign tail_mid          = append_valid ? append_qp : list_tail;

  assign exit_move       = end_visit && !rotate;
  assign exit_valid      = emptied || exit_move;
  assign exit_qp         = head_entry_qp;
  assign exit_link_valid = exit_move && list_valid_mid;
  assign exit_link_from  = tail_mid;
  assign exit_context    = emptied ? {1'b0, head_header, head_mtu, head_weight, 15'd0, 23'd0}
                                   : {1'b1, head_header, head_mtu, head_weight, x_deficit, x_rem};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_valid   <= 1'b0;
      head_pending <= 1'b0;
      list_head    <= '0;
      list_tail    <= '0;
      inflight     <= '0;
    end else begin
      inflight <= inflight + CW'(pop) - CW'(land_valid || land_drop);

      if (pop && pop_reads)
        head_pending <= 1'b1;
      else if (next_valid)
        head_pending <= 1'b0;

      if (next_valid && !next_fatal)
        list_head <= next_qp;

      if (exit_move) begin
        list_valid <= 1'b1;
        list_tail  <= head_entry_qp;
        if (!list_valid_mid)
          list_head <= head_entry_qp;
        else if (!list_valid_popped)
          list_head <= append_qp;
      end else if (append_valid) begin
        list_valid <= 1'b1;
        list_tail  <= append_qp;
        if (!list_valid_popped)
          list_head <= append_qp;
      end else begin
        list_valid <= list_valid_popped;
      end
    end
  end

  // HEAD AND SLOT UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid         <= 1'b0;
      slot_tag           <= 1'b0;
      slot_last          <= 1'b0;
      slot_length_m1     <= '0;
      slot_blocks        <= '0;
      head_entry_qp      <= '0;
      head_rem           <= '0;
      head_rem_after     <= '0;
      head_deficit       <= '0;
      head_deficit_after <= '0;
      head_weight        <= '0;
      head_mtu           <= '0;
      head_header        <= '0;
    end else begin
      if (outcome)
        slot_tag <= !slot_tag;

      if (take_a) begin
        head_valid         <= 1'b1;
        slot_last          <= a_last;
        slot_length_m1     <= a_length_m1;
        slot_blocks        <= a_blocks;
        head_rem           <= head_rem_after;
        head_rem_after     <= a_rem_next;
        head_deficit       <= a_visit_deficit;
        head_deficit_after <= a_deficit_next;
      end else if (take_b) begin
        head_valid         <= 1'b1;
        slot_last          <= b_last;
        slot_length_m1     <= b_length_m1;
        slot_blocks        <= b_blocks;
        head_entry_qp      <= b_qp;
        head_rem           <= b_rem;
        head_rem_after     <= b_rem_next;
        head_deficit       <= b_visit_deficit;
        head_deficit_after <= b_deficit_next;
        head_weight        <= b_weight;
        head_mtu           <= b_mtu;
        head_header        <= b_header;
      end else if (outcome && !hold) begin
        head_valid <= 1'b0;
      end

      // Late enqueue data is muxed last, next to the flops; the lane is idle then
      if (enq_apply && hit_head) begin
        head_rem       <= enq_rem;
        head_rem_after <= enq_rem_after;
        head_weight    <= enq_weight;
        head_mtu       <= enq_mtu;
        head_header    <= enq_header;
      end
    end
  end

  assign slot = {slot_blocks, slot_length_m1, head_entry_qp, slot_last, slot_tag, head_valid};

  // WAITING ENTRY UPDATE
  // With one prefetch entry the waiting entry holds only a returned QP that rotates.
  logic shift;
  logic [CW-1:0] count_shifted;
  logic land_to_wait;

  assign shift         = take_b && b_from_wait;
  assign count_shifted = wait_count - CW'(shift);
  assign land_to_wait  = land_valid && !(take_b && !b_from_wait);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_count <= '0;
      for (int j = 0; j < WAIT_DEPTH; j++) begin
        wait_qp[j]      <= '0;
        wait_rem[j]     <= '0;
        wait_deficit[j] <= '0;
        wait_weight[j]  <= '0;
        wait_mtu[j]     <= '0;
        wait_header[j]  <= '0;
      end
    end else begin
      wait_count <= count_shifted + CW'(rotate_in_wait || land_to_wait);
      for (int j = 0; j < WAIT_DEPTH; j++) begin
        if (shift && j + 1 < WAIT_DEPTH) begin
          wait_qp[j]      <= wait_qp[j+1];
          wait_rem[j]     <= wait_rem[j+1];
          wait_deficit[j] <= wait_deficit[j+1];
          wait_weight[j]  <= wait_weight[j+1];
          wait_mtu[j]     <= wait_mtu[j+1];
          wait_header[j]  <= wait_header[j+1];
        end
        if (32'(j) == 32'(count_shifted)) begin
          if (rotate_in_wait) begin
            wait_qp[j]      <= head_entry_qp;
            wait_rem[j]     <= x_rem;
            wait_deficit[j] <= x_deficit;
            wait_weight[j]  <= head_weight;
            wait_mtu[j]     <= head_mtu;
            wait_header[j]  <= head_header;
          end else if (land_to_wait) begin
            wait_qp[j]      <= land_qp;
            wait_rem[j]     <= land_context[22:0];
            wait_deficit[j] <= land_context[37:23];
            wait_weight[j]  <= land_context[45:38];
            wait_mtu[j]     <= land_context[48:46];
            wait_header[j]  <= land_context[55:49];
          end
        end
        if (enq_apply && hit_wait[j]) begin
          wait_rem[j]    <= enq_rem;
          wait_weight[j] <= enq_weight;
          wait_mtu[j]    <= enq_mtu;
          wait_header[j] <= enq_header;
        end
      end
    end
  end

  // ASSERTIONS
  // One outcome per offer, on a valid slot
  assert property (@(posedge clk) disable iff (!rst_n) outcome |-> head_valid && !(grant && ret));

  // The slot changes exactly once per outcome, on the next edge, with its tag inverted
  assert property (@(posedge clk) disable iff (!rst_n) outcome |=> slot[1] != $past(slot[1]));
  assert property (@(posedge clk) disable iff (!rst_n) (head_valid && !outcome) |=> $stable(slot));

  // Prefetch occupancy, landing room and the rotation's order
  assert property (@(posedge clk) disable iff (!rst_n)
    32'(head_valid) + 32'(wait_count) + 32'(inflight) <= PREFETCH_DEPTH);
  assert property (@(posedge clk) disable iff (!rst_n) !(rotate && land_valid));
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && !request));

  // Dequeue loop: a pop's next head is known two cycles later, so the lane can
  // pop again from the third cycle, inside the five-cycle dequeue loop
  assert property (@(posedge clk) disable iff (!rst_n) (pop && pop_reads) |=> head_pending);
  assert property (@(posedge clk) disable iff (!rst_n) $past(pop && pop_reads, 2) |-> !head_pending);

  // An enqueue updates an entry only while the lane is idle
  assert property (@(posedge clk) disable iff (!rst_n) enq_apply && enq_hit |-> !enq_busy);

  // A QP in the ready list is marked queued in its context
  assert property (@(posedge clk) disable iff (!rst_n) land_valid |-> land_context[56]);

  // A loaded head is never granted in the next cycle, so the registered covered test is current
  assert property (@(posedge clk) disable iff (!rst_n) (take_a || take_b) |=> !grant);
  assert property (@(posedge clk) disable iff (!rst_n) (grant && covered_fresh) |-> covered_ahead == a_covered);

  // Deficit below the largest quantum plus one largest packet
  assert property (@(posedge clk) disable iff (!rst_n) head_valid |-> head_deficit < 15'd16386 && head_deficit_after <= head_deficit);

endmodule
