-- One lane engine's pipeline, cycle by cycle: one lane of three QPs in full,
-- the other lanes as a source of refill reads and returns.  Every rule firing
-- is one clock cycle, which reads the registers as they were at its start
-- (s) and writes their next values (n).

const
  VARIANT : 0;        -- 0 is the design, 1 to 9 are rejected rules that must fail

  QPS : 3;
  MAX_BYTES : 2;
  WB_DEPTH : 5;       -- least that holds, 4 overflows with the other lanes
  WATERMARK : 2;
  STARVE : 2;         -- enqueue wait that pauses refills
  WAIT_BOUND : 7;     -- least that holds, 6 fails with the other lanes
  OTHER_LANES : 0;    -- 1 adds the other lanes, run with QPS at 2
  OTHER_OFFERS : 2;   -- offers of the other lanes, every one of them returned

  NIL : QPS;          -- no QP, or a write-back of another lane

type
  qp_t : 0..QPS-1;
  pointer_t : 0..QPS;
  bytes_t : 0..MAX_BYTES;
  wb_index_t : 0..WB_DEPTH-1;
  wb_find_t : 0..WB_DEPTH;   -- WB_DEPTH when not found
  outcome_t : enum { NO_OUTCOME, GRANT_IN, RETURN_IN };

  context_t : record
    bytes : bytes_t;
    queued : boolean;
  end;

  entry_t : record
    valid : boolean;
    qp : qp_t;
    bytes : bytes_t;
    fresh : boolean;    -- offer loaded this cycle, no outcome for it yet
  end;

  write_back_t : record
    qp : pointer_t;     -- NIL for another lane's QP
    context : context_t;
    has_context : boolean;
    link_valid : boolean;
    link_from : qp_t;
  end;

  stage_t : record
    valid : boolean;
    qp : qp_t;
    context : context_t;
  end;

  engine_t : record
    sram : array [qp_t] of context_t;
    pointer : array [qp_t] of pointer_t;
    wb_count : 0..WB_DEPTH;
    wb : array [wb_index_t] of write_back_t;

    -- lane: head entry, one waiting entry, list ends
    head : entry_t;
    waiting : entry_t;
    list_valid : boolean;
    head_pending : boolean;
    list_head : pointer_t;
    list_tail : pointer_t;

    -- refill R1 and landing register
    r1 : stage_t;
    r1_reads : boolean;
    r1_next : pointer_t;
    landing : stage_t;

    -- enqueue E0, E1, E2
    e0 : stage_t;
    e1 : stage_t;
    e2 : stage_t;
    wait : 0..WAIT_BOUND;

    other_offers : 0..OTHER_OFFERS;
    other_turn : boolean;

    owed : array [qp_t] of bytes_t;   -- bytes taken and not yet granted
  end;

var
  state : engine_t;

-- LOOK-UPS
function wb_copy(var e : engine_t; q : qp_t) : wb_find_t;
var found : wb_find_t;
begin
  found := WB_DEPTH;
  for i : wb_index_t do
    if i < e.wb_count then
      if e.wb[i].qp = q then found := i; endif;
    endif;
  endfor;
  return found;
end;

function wb_link(var e : engine_t; q : qp_t) : wb_find_t;
var found : wb_find_t;
begin
  found := WB_DEPTH;
  for i : wb_index_t do
    if i < e.wb_count then
      if e.wb[i].link_valid then
        if e.wb[i].link_from = q then found := i; endif;
      endif;
    endif;
  endfor;
  return found;
end;

function next_of(var e : engine_t; q : qp_t) : pointer_t;
var i : wb_find_t;
begin
  i := wb_link(e, q);
  if i != WB_DEPTH then return e.wb[i].qp; endif;
  if isundefined(e.pointer[q]) then return NIL; endif;
  return e.pointer[q];
end;

function list_start(var e : engine_t) : pointer_t;
begin
  if !e.list_valid then return NIL; endif;
  if e.head_pending then return e.r1_next; endif;
  return e.list_head;
end;

function enqueue_in_flight(var e : engine_t; q : qp_t) : boolean;
begin
  return (e.e0.valid & e.e0.qp = q) | (e.e1.valid & e.e1.qp = q) | (e.e2.valid & e.e2.qp = q);
end;

function newest(var e : engine_t; q : qp_t) : context_t;
var c : context_t;
begin
  c.queued := true;
  if e.head.valid & e.head.qp = q then c.bytes := e.head.bytes; return c; endif;
  if e.waiting.valid & e.waiting.qp = q then c.bytes := e.waiting.bytes; return c; endif;
  if e.landing.valid & e.landing.qp = q then return e.landing.context; endif;
  if e.r1.valid & e.r1.qp = q then return e.r1.context; endif;
  for j : wb_index_t do
    if j < e.wb_count then
      if e.wb[j].qp = q & e.wb[j].has_context then return e.wb[j].context; endif;
    endif;
  endfor;
  return e.sram[q];
end;

-- Every check in one pass, with one walk of the store list, because the
-- checks take most of the run time.
function checks(var e : engine_t) : boolean;
var count : array [qp_t] of 0..QPS + 6;
var p : pointer_t;
var done : boolean;
var c : context_t;
begin
  for q : qp_t do
    count[q] := 0;
    if e.head.valid & e.head.qp = q then count[q] := count[q] + 1; endif;
    if e.waiting.valid & e.waiting.qp = q then count[q] := count[q] + 1; endif;
    if e.r1.valid & e.r1.qp = q then count[q] := count[q] + 1; endif;
    if e.landing.valid & e.landing.qp = q then count[q] := count[q] + 1; endif;
  endfor;

  -- OWNERSHIP
  p := list_start(e);
  done := !e.list_valid;
  for i : 0..QPS do
    if !done then
      assert p != NIL "store list well formed";
      count[p] := count[p] + 1;
      if p = e.list_tail then
        done := true;
      else
        p := next_of(e, p);
      endif;
    endif;
  endfor;
  assert done "store list well formed";
  for q : qp_t do
    assert count[q] <= 1 "QP in at most one list place";
    if e.owed[q] > 0 & !enqueue_in_flight(e, q) then
      assert count[q] = 1 "QP with bytes never lost";
    endif;
  endfor;
  for i : wb_index_t do
    for j : wb_index_t do
      if i < j & j < e.wb_count then
        if e.wb[i].qp != NIL then
          assert e.wb[i].qp != e.wb[j].qp "write-back buffer holds at most one copy of a QP";
        endif;
      endif;
    endfor;
  endfor;

  -- DATA
  -- for every QP without an enqueue in flight
  for q : qp_t do
    if !enqueue_in_flight(e, q) then
      c := newest(e, q);
      assert c.bytes = e.owed[q] & c.queued = (count[q] = 1) "bytes conserved";
    endif;
  endfor;
  return true;
end;

procedure push(var n : engine_t; q : pointer_t; bytes : bytes_t; queued : boolean;
               has_context : boolean; link_valid : boolean; link_from : pointer_t);
begin
  n.wb[n.wb_count].qp := q;
  n.wb[n.wb_count].context.bytes := bytes;
  n.wb[n.wb_count].context.queued := queued;
  n.wb[n.wb_count].has_context := has_context;
  n.wb[n.wb_count].link_valid := link_valid;
  if link_valid then
    n.wb[n.wb_count].link_from := link_from;
  else
    undefine n.wb[n.wb_count].link_from;
  endif;
  n.wb_count := n.wb_count + 1;
end;

procedure remove_wb(var n : engine_t; index : wb_index_t);
begin
  for i : wb_index_t do
    if i >= index & i + 1 < n.wb_count then n.wb[i] := n.wb[i + 1]; endif;
  endfor;
  n.wb_count := n.wb_count - 1;
  undefine n.wb[n.wb_count];
end;

-- ONE CLOCK CYCLE
-- Inputs: a doorbell for E0 (NIL for none), the arbiter's outcome for the
-- lane's offer with the DRR choice to keep the head, and the other lanes.
ruleset enqueue_qp : pointer_t; outcome : outcome_t; keep_head : boolean;
        other_return : boolean; other_refill : boolean do
  rule "cycle"
    (enqueue_qp = NIL | state.owed[enqueue_qp] < MAX_BYTES)
    & (outcome = NO_OUTCOME | (state.head.valid & !state.head.fresh))
    & (outcome = GRANT_IN | !keep_head)
    & (!other_return | state.other_offers > 0)
    & ((!other_return & !other_refill) | OTHER_LANES = 1)
  ==>
  var s : engine_t;
  var n : engine_t;
  var wb_high : boolean;
  var starving : boolean;
  var paused : boolean;
  var q : qp_t;
  var bytes_after : bytes_t;
  var emptied : boolean;
  var go_on : boolean;
  var end_visit : boolean;
  var lone : boolean;
  var rotate : boolean;
  var exit_move : boolean;
  var exit_qp : qp_t;
  var exit_bytes : bytes_t;
  var busy : boolean;
  var lane_request : boolean;
  var other_request : boolean;
  var lane_selected : boolean;
  var other_selected : boolean;
  var r0_issue : boolean;
  var r0_qp : qp_t;
  var r0_reads : boolean;
  var bank_read : boolean;
  var hazard : boolean;
  var hit : boolean;
  var e0_done : boolean;
  var slot : wb_find_t;
  var append : boolean;
  var append_link : boolean;
  var popped_valid : boolean;
  var mid_valid : boolean;
  var mid_tail : pointer_t;
  var landed : boolean;
  var pushes : 0..3;
  begin
    pushes := 0;
    s := state;
    n := state;
    if s.head.valid then n.head.fresh := false; endif;
    if s.waiting.valid then n.waiting.fresh := false; endif;
    bank_read := false;
    e0_done := false;

    -- variant 9 has no watermark, so reads always go first
    wb_high := s.wb_count >= WATERMARK & VARIANT != 9;
    starving := VARIANT != 4 & s.wait >= STARVE;
    paused := wb_high | starving;

    -- OUTCOME ON THE HEAD ENTRY
    emptied := false;
    go_on := false;
    end_visit := false;
    if s.head.valid then
      bytes_after := s.head.bytes;
      exit_qp := s.head.qp;
    endif;
    if outcome = GRANT_IN then
      q := s.head.qp;
      assert s.head.bytes > 0 "grant charges an empty context";
      assert s.owed[q] > 0 "grant for a QP that owes nothing";
      n.owed[q] := n.owed[q] - 1;
      bytes_after := s.head.bytes - 1;
      emptied := bytes_after = 0;
      go_on := !emptied & keep_head;
    endif;
    end_visit := outcome != NO_OUTCOME & !emptied & !go_on;
    lone := !s.list_valid & !s.r1.valid & !s.landing.valid;
    rotate := end_visit & lone;
    exit_move := end_visit & !rotate;
    if end_visit then
      exit_bytes := bytes_after;
    endif;

    -- REFILL ISSUE (R0)
    lane_request := s.list_valid & !s.head_pending & !paused
      & (s.head.valid ? 1 : 0) + (s.waiting.valid ? 1 : 0) + (s.r1.valid ? 1 : 0) + (s.landing.valid ? 1 : 0) < 2;
    other_request := other_refill & s.other_offers < OTHER_OFFERS & !paused;
    lane_selected := lane_request & (!other_request | !s.other_turn);
    other_selected := other_request & !lane_selected;
    if lane_request & other_request then
      n.other_turn := !s.other_turn;
    endif;

    r0_issue := false;
    if lane_selected then
      r0_qp := s.list_head;
      r0_issue := true;
      if VARIANT != 1 & VARIANT != 6 then
        if (s.e1.valid & s.e1.qp = r0_qp) | (s.e2.valid & s.e2.qp = r0_qp) then
          r0_issue := false;
          cover "refill waits for an enqueue of its QP" true;
        endif;
      endif;
    endif;
    if other_selected then
      n.other_offers := n.other_offers + 1;
      bank_read := true;
    endif;

    undefine n.e1;
    n.e1.valid := false;

    -- ENQUEUE ISSUE (E0)
    -- Variant 1 checks nothing in flight, variant 7 only the enqueue stages,
    -- variant 8 reads the bank past a copy in the write-back buffer.
    if s.e0.valid then
      q := s.e0.qp;
      hazard := false;
      if VARIANT != 1 & VARIANT != 7 then
        hazard := (lane_selected & r0_qp = q) | (s.r1.valid & s.r1.qp = q)
                | (s.landing.valid & s.landing.qp = q);
      endif;
      if VARIANT != 1 then
        hazard := hazard | (s.e1.valid & s.e1.qp = q) | (s.e2.valid & s.e2.qp = q);
      endif;
      hit := (s.head.valid & s.head.qp = q) | (s.waiting.valid & s.waiting.qp = q);
      busy := outcome != NO_OUTCOME | (!s.head.valid & (s.waiting.valid | s.landing.valid));
      if hazard then
        cover "enqueue waits for a refill of its QP"
          (lane_selected & r0_qp = q) | (s.r1.valid & s.r1.qp = q) | (s.landing.valid & s.landing.qp = q);
      elsif hit then
        if !busy then
          if s.head.valid & s.head.qp = q then
            assert s.head.bytes < MAX_BYTES "context bytes above range";
            n.head.bytes := s.head.bytes + 1;
          else
            assert s.waiting.bytes < MAX_BYTES "context bytes above range";
            n.waiting.bytes := s.waiting.bytes + 1;
          endif;
          e0_done := true;
        endif;
      elsif !wb_high & (wb_copy(s, q) = WB_DEPTH | VARIANT = 8) & !bank_read
            & !(r0_issue & (wb_copy(s, r0_qp) = WB_DEPTH | VARIANT = 5)) then
        n.e1.valid := true;
        n.e1.qp := q;
        n.e1.context := s.sram[q];
        bank_read := true;
        e0_done := true;
      endif;
      if e0_done then
        undefine n.e0;
        n.e0.valid := false;
      endif;
    endif;

    -- REFILL READ
    -- The refill takes over a copy in the write-back buffer, and a link
    -- still pending there stands in for the pointer file (not in variant 3).
    if r0_issue then
      slot := wb_copy(s, r0_qp);
      n.r1.valid := true;
      n.r1.qp := r0_qp;
      if slot != WB_DEPTH & VARIANT != 5 then
        n.r1.context := s.wb[slot].context;
      else
        n.r1.context := s.sram[r0_qp];
        bank_read := true;
      endif;
      r0_reads := r0_qp != s.list_tail;
      n.r1_reads := r0_reads;
      if r0_reads then
        slot := wb_link(s, r0_qp);
        if slot != WB_DEPTH & VARIANT != 3 then
          n.r1_next := s.wb[slot].qp;
        elsif isundefined(s.pointer[r0_qp]) then
          n.r1_next := NIL;
        else
          n.r1_next := s.pointer[r0_qp];
        endif;
        n.head_pending := true;
      else
        undefine n.r1_next;
      endif;
    else
      undefine n.r1;
      n.r1.valid := false;
      undefine n.r1_reads;
      undefine n.r1_next;
    endif;

    -- R1 TO THE LANDING REGISTER
    if s.r1.valid then
      n.landing := s.r1;
      if s.r1_reads then
        n.list_head := s.r1_next;
        n.head_pending := false;
      endif;
    else
      undefine n.landing;
      n.landing.valid := false;
    endif;

    -- HEAD AND WAITING ENTRIES
    landed := false;
    if go_on then
      n.head.bytes := bytes_after;
      n.head.fresh := true;
    elsif rotate then
      cover "rotation inside the prefetch" s.waiting.valid;
      if s.waiting.valid then
        n.head := n.waiting;
        n.waiting := s.head;
        n.waiting.bytes := bytes_after;
      else
        n.head.bytes := bytes_after;
      endif;
      n.head.fresh := true;
    elsif emptied | exit_move | !s.head.valid then
      if s.waiting.valid then
        n.head := n.waiting;
        n.head.fresh := true;
        undefine n.waiting;
        n.waiting.valid := false;
      elsif s.landing.valid then
        n.head.valid := true;
        n.head.qp := s.landing.qp;
        n.head.bytes := s.landing.context.bytes;
        n.head.fresh := true;
        landed := true;
      else
        undefine n.head;
        n.head.valid := false;
      endif;
    endif;
    if s.landing.valid & !landed then
      assert !n.waiting.valid "landing without a free entry";
      n.waiting.valid := true;
      n.waiting.qp := s.landing.qp;
      n.waiting.bytes := s.landing.context.bytes;
      n.waiting.fresh := false;
    endif;
    if s.landing.valid then
      assert s.landing.context.queued "refill of a QP that is not queued";
    endif;

    -- DRAIN
    -- The bank is written in any cycle where it is not read.
    if s.wb_count > 0 & !bank_read then
      if s.wb[0].qp != NIL & s.wb[0].has_context then
        n.sram[s.wb[0].qp] := s.wb[0].context;
      endif;
      if s.wb[0].link_valid then
        n.pointer[s.wb[0].link_from] := s.wb[0].qp;
      endif;
      remove_wb(n, 0);
    endif;
    if r0_issue & VARIANT != 5 then
      slot := wb_copy(n, r0_qp);
      if slot != WB_DEPTH then remove_wb(n, slot); endif;
    endif;

    -- LIST UPDATE
    -- A pop, then the enqueue's append, then the head's move to the tail.
    popped_valid := s.list_valid & !(r0_issue & !r0_reads);
    append := false;
    if s.e2.valid then
      assert s.e2.context.bytes < MAX_BYTES "context bytes above range";
      append := !s.e2.context.queued;
    endif;
    append_link := append & popped_valid;
    mid_valid := popped_valid | append;
    mid_tail := append ? s.e2.qp : s.list_tail;

    -- write-backs: the head's exit, the other lanes' return, E2
    if emptied then
      push(n, exit_qp, 0, false, true, false, NIL);
      pushes := pushes + 1;
    elsif exit_move then
      push(n, exit_qp, exit_bytes, true, !(VARIANT = 2 & outcome = RETURN_IN), mid_valid, mid_tail);
      pushes := pushes + 1;
    endif;
    if other_return then
      n.other_offers := n.other_offers - 1;
      push(n, NIL, 0, false, false, false, NIL);
      pushes := pushes + 1;
    endif;
    if s.e2.valid then
      push(n, s.e2.qp, s.e2.context.bytes + 1, true, true, append_link, s.list_tail);
      pushes := pushes + 1;
    endif;

    if exit_move then
      n.list_valid := true;
      n.list_tail := exit_qp;
      if !mid_valid then
        n.list_head := exit_qp;
      elsif !popped_valid then
        n.list_head := s.e2.qp;
      endif;
    elsif append then
      n.list_valid := true;
      n.list_tail := s.e2.qp;
      if !popped_valid then
        n.list_head := s.e2.qp;
        cover "append as a refill takes the last store entry" r0_issue;
      endif;
    else
      n.list_valid := popped_valid;
      if !popped_valid then
        undefine n.list_head;
        undefine n.list_tail;
        n.list_head := NIL;
        n.list_tail := NIL;
      endif;
    endif;

    -- ENQUEUE E1 TO E2
    if s.e1.valid then
      n.e2 := s.e1;
    else
      undefine n.e2;
      n.e2.valid := false;
    endif;

    -- ENQUEUE WAIT
    if s.e0.valid & !e0_done then
      assert s.wait + 1 < WAIT_BOUND "enqueue waits without bound";
      n.wait := s.wait + 1;
    else
      cover "enqueue goes in after pausing the refills" s.e0.valid & s.wait >= STARVE;
      n.wait := 0;
    endif;

    -- NEW DOORBELL
    if enqueue_qp != NIL & !n.e0.valid then
      n.e0.valid := true;
      n.e0.qp := enqueue_qp;
      undefine n.e0.context;
      n.owed[enqueue_qp] := n.owed[enqueue_qp] + 1;
    endif;

    -- the buffer's own bound, before this cycle's drain
    assert s.wb_count + pushes <= WB_DEPTH "write-back buffer overflow";
    cover "write-backs drain above the watermark" wb_high & s.list_valid & !s.head_pending;
    cover "exit linked behind an append of the same cycle" (exit_move & append & mid_valid) | OTHER_LANES = 1;
    cover "append and exit as a refill takes the last store entry"
      (exit_move & append & !popped_valid & r0_issue) | OTHER_LANES = 1;
    cover "other lanes' refills take every bank read" (s.e0.valid & other_selected) | OTHER_LANES = 0;
    state := n;
  end;
end;

startstate
begin
  undefine state;
  for q : qp_t do
    state.sram[q].bytes := 0;
    state.sram[q].queued := false;
    state.owed[q] := 0;
  endfor;
  state.wb_count := 0;
  state.head.valid := false;
  state.waiting.valid := false;
  state.list_valid := false;
  state.head_pending := false;
  state.list_head := NIL;
  state.list_tail := NIL;
  state.r1.valid := false;
  state.landing.valid := false;
  state.e0.valid := false;
  state.e1.valid := false;
  state.e2.valid := false;
  state.wait := 0;
  state.other_offers := 0;
  state.other_turn := false;
end;

invariant "ownership and data"
  checks(state);

-- DEADLOCK
liveness "every QP drains"
  forall q : qp_t do state.owed[q] = 0 endforall & !state.e0.valid;
