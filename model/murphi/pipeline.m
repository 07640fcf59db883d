-- One lane engine's pipeline, cycle by cycle: one lane of three QPs in full,
-- the other lanes as a source of refill reads and returns.  Every rule firing
-- is one clock cycle, which reads the registers as they were at its start
-- (s) and writes their next values (n).

const
  VARIANT : 0;        -- 0 is the design, 1 to 13 are rejected rules that must fail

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
    hole : boolean;     -- taken by a refill, still holds its place until the drain passes it
    picked : boolean;   -- holds the QP that the other lanes' pick will pop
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
    extended : boolean;   -- held head's visit goes on while other QPs wait
    lone_history : array [0..2] of boolean;   -- lone 1, 2 and 3 cycles ago, the last in variant 13 only
    appended : array [0..1] of boolean;       -- check only, append 1 and 2 cycles ago
    list_valid : boolean;
    head_pending : boolean;
    list_head : pointer_t;
    list_tail : pointer_t;

    -- refill pick register (R0), R1 and landing register
    r0_picked : boolean;
    r0_other : boolean;   -- one of the other lanes
    r0_qp : qp_t;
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
-- A hole is a copy that a refill has taken. It keeps its place in the buffer
-- until the drain passes it, and no look-up finds it.
function wb_copy(var e : engine_t; q : qp_t) : wb_find_t;
var found : wb_find_t;
begin
  found := WB_DEPTH;
  for i : wb_index_t do
    if i < e.wb_count then
      if !e.wb[i].hole then
        if e.wb[i].qp = q then found := i; endif;
      endif;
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
      if !e.wb[i].hole then
        if e.wb[i].link_valid then
          if e.wb[i].link_from = q then found := i; endif;
        endif;
      endif;
    endif;
  endfor;
  return found;
end;

-- the other lanes' write-back that their pick will take
function wb_picked(var e : engine_t) : wb_find_t;
var found : wb_find_t;
begin
  found := WB_DEPTH;
  for i : wb_index_t do
    if i < e.wb_count then
      if !e.wb[i].hole then
        if e.wb[i].picked then found := i; endif;
      endif;
    endif;
  endfor;
  return found;
end;

-- The entry that holds the QP of a new pick of the other lanes: the oldest
-- (1) or the newest (2) of their write-backs, or none (0).
function other_copy(var e : engine_t; choice : 0..2) : wb_find_t;
var found : wb_find_t;
begin
  found := WB_DEPTH;
  if choice = 0 then return found; endif;
  for i : wb_index_t do
    if i < e.wb_count then
      if !e.wb[i].hole then
        if e.wb[i].qp = NIL & !e.wb[i].picked then
          if choice = 2 | found = WB_DEPTH then found := i; endif;
        endif;
      endif;
    endif;
  endfor;
  return found;
end;

function drain_valid(var e : engine_t) : boolean;
begin
  if e.wb_count = 0 then return false; endif;
  return !e.wb[0].hole;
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

function occupancy(var e : engine_t) : 0..4;
begin
  return (e.head.valid ? 1 : 0) + (e.waiting.valid ? 1 : 0) + (e.r1.valid ? 1 : 0) + (e.landing.valid ? 1 : 0);
end;

function enqueue_in_flight(var e : engine_t; q : qp_t) : boolean;
begin
  return (e.e0.valid & e.e0.qp = q) | (e.e1.valid & e.e1.qp = q) | (e.e2.valid & e.e2.qp = q);
end;

function newest(var e : engine_t; q : qp_t) : context_t;
var c : context_t;
var i : wb_find_t;
begin
  c.queued := true;
  if e.head.valid & e.head.qp = q then c.bytes := e.head.bytes; return c; endif;
  if e.waiting.valid & e.waiting.qp = q then c.bytes := e.waiting.bytes; return c; endif;
  if e.landing.valid & e.landing.qp = q then return e.landing.context; endif;
  if e.r1.valid & e.r1.qp = q then return e.r1.context; endif;
  i := wb_copy(e, q);
  if i != WB_DEPTH then
    if e.wb[i].has_context then return e.wb[i].context; endif;
  endif;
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
        if !e.wb[i].hole & !e.wb[j].hole then
          if e.wb[i].qp != NIL then
            assert e.wb[i].qp != e.wb[j].qp "write-back buffer holds at most one copy of a QP";
          endif;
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
  n.wb[n.wb_count].hole := false;
  n.wb[n.wb_count].picked := false;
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

procedure make_hole(var n : engine_t; index : wb_index_t);
begin
  undefine n.wb[index];
  n.wb[index].hole := true;
end;

-- ONE CLOCK CYCLE
-- Inputs: a doorbell for E0 (NIL for none), the arbiter's outcome for the
-- lane's offer with the DRR choice to keep the head, and the other lanes:
-- a return, a refill request, and for a new pick of theirs the write-back
-- that holds its QP, if any (other_copy). The other lanes' inputs take one
-- value when they are left out, which keeps the rule count of the first
-- configuration down.
ruleset enqueue_qp : pointer_t; outcome : outcome_t; keep_head : boolean;
        other_return_in : 0..OTHER_LANES; other_refill_in : 0..OTHER_LANES;
        other_take_in : 0..OTHER_LANES * 2 do
  rule "cycle"
    (enqueue_qp = NIL | state.owed[enqueue_qp] < MAX_BYTES)
    & (outcome = NO_OUTCOME | (state.head.valid & !state.head.fresh))
    & (outcome = GRANT_IN | !keep_head)
    & (other_return_in = 0 | state.other_offers > 0)
    & (other_refill_in = 0 | state.other_offers < OTHER_OFFERS | (state.r0_picked & state.r0_other))
    & (other_take_in = 0 | (other_refill_in = 1 & state.other_offers < OTHER_OFFERS
                            & other_copy(state, other_take_in) != WB_DEPTH))
    & (other_take_in != 2 | other_copy(state, 1) != other_copy(state, 2))
  ==>
  var s : engine_t;
  var n : engine_t;
  var wb_high : boolean;
  var starving : boolean;
  var hit : boolean;
  var paused : boolean;
  var r0_valid : boolean;
  var r0_stall : boolean;
  var r0_issue : boolean;
  var r0_hold : boolean;
  var own_issue : boolean;
  var r0_qp : qp_t;
  var r0_reads : boolean;
  var q : qp_t;
  var bytes_after : bytes_t;
  var emptied : boolean;
  var go_on : boolean;
  var end_visit : boolean;
  var lone : boolean;
  var lone_return : boolean;
  var replacement : boolean;
  var hold : boolean;
  var rotate_in_wait : boolean;
  var exit_move : boolean;
  var exit_qp : qp_t;
  var exit_bytes : bytes_t;
  var busy : boolean;
  var lane_request : boolean;
  var other_request : boolean;
  var lane_selected : boolean;
  var other_selected : boolean;
  var bank_read : boolean;
  var hazard : boolean;
  var enqueue_hit : boolean;
  var e0_done : boolean;
  var slot : wb_find_t;
  var drained : boolean;
  var append : boolean;
  var append_link : boolean;
  var popped_valid : boolean;
  var mid_valid : boolean;
  var mid_tail : pointer_t;
  var landed : boolean;
  var pushes : 0..3;
  var other_return : boolean;
  var other_refill : boolean;
  var other_take : wb_find_t;
  begin
    other_return := other_return_in = 1;
    other_refill := other_refill_in = 1;
    other_take := other_copy(state, other_take_in);
    pushes := 0;
    s := state;
    n := state;
    if s.head.valid then n.head.fresh := false; endif;
    if s.waiting.valid then n.waiting.fresh := false; endif;
    e0_done := false;

    if s.r0_picked & !s.r0_other then
      assert s.list_valid & !s.head_pending & s.list_head = s.r0_qp & occupancy(s) < 2
        "picked lane still requests with the same head";
    endif;

    -- REFILL PAUSE
    -- Above the watermark a refill still issues when the drain writes in the
    -- same cycle. With one bank that needs the refill to take its QP from the
    -- buffer. Variant 9 has no watermark, variant 10 leaves out the bank test.
    wb_high := s.wb_count >= WATERMARK & VARIANT != 9;
    starving := VARIANT != 4 & s.wait >= STARVE;
    hit := false;
    if s.r0_picked then
      if s.r0_other then
        hit := wb_picked(s) != WB_DEPTH;
      else
        hit := wb_copy(s, s.r0_qp) != WB_DEPTH & VARIANT != 5;
      endif;
    endif;
    paused := (wb_high & !(drain_valid(s) & (hit | VARIANT = 10))) | starving;

    -- REFILL ISSUE (R0)
    -- A pick that does not issue stays in R0 and is tried again next cycle.
    r0_valid := s.r0_picked & !paused;
    r0_stall := false;
    if r0_valid & !s.r0_other & VARIANT != 1 & VARIANT != 6 then
      r0_stall := (s.e1.valid & s.e1.qp = s.r0_qp) | (s.e2.valid & s.e2.qp = s.r0_qp);
      cover "refill waits for an enqueue of its QP" r0_stall;
    endif;
    r0_issue := r0_valid & !r0_stall;
    r0_hold := s.r0_picked & !r0_issue;
    own_issue := r0_issue & !s.r0_other;
    if own_issue then r0_qp := s.r0_qp; endif;
    bank_read := r0_issue & !hit;
    if r0_issue & s.r0_other then
      n.other_offers := n.other_offers + 1;
    endif;
    cover "refill goes on above the watermark" r0_issue & wb_high;
    cover "pick held in R0" r0_hold & !s.r0_other;

    -- OUTCOME ON THE HEAD ENTRY
    -- A visit that ends with nothing to take the head's place is held: the
    -- head is offered again, and while other QPs wait the visit is marked
    -- extended, which ends it at the first grant that finds a replacement.
    -- A returned head is held only when its lane is alone, or was in one of
    -- the two cycles before. A QP appended in those cycles is ordered behind
    -- it, because its refill cannot land in time for the loop. Variant 13
    -- looks three cycles back, past an append whose refill is already in R1.
    emptied := false;
    go_on := false;
    end_visit := false;
    if s.head.valid then
      bytes_after := s.head.bytes;
      exit_qp := s.head.qp;
    endif;
    replacement := s.waiting.valid | s.landing.valid;
    if outcome = GRANT_IN then
      q := s.head.qp;
      assert s.head.bytes > 0 "grant charges an empty context";
      assert s.owed[q] > 0 "grant for a QP that owes nothing";
      n.owed[q] := n.owed[q] - 1;
      bytes_after := s.head.bytes - 1;
      emptied := bytes_after = 0;
      go_on := !emptied & keep_head & !(s.extended & replacement);
      cover "extended visit ended by a replacement" !emptied & keep_head & s.extended & replacement;
    endif;
    end_visit := outcome != NO_OUTCOME & !emptied & !go_on;
    lone := !s.list_valid & !s.r1.valid & !s.landing.valid;
    lone_return := lone | s.lone_history[0] | s.lone_history[1] | s.lone_history[2];
    n.lone_history[0] := lone;
    n.lone_history[1] := s.lone_history[0];
    n.lone_history[2] := VARIANT = 13 & s.lone_history[1];
    hold := end_visit & !replacement & (outcome = GRANT_IN | lone_return);
    rotate_in_wait := end_visit & lone & !hold;
    exit_move := end_visit & !hold & !rotate_in_wait;
    if end_visit then
      exit_bytes := bytes_after;
    endif;
    cover "head held while other QPs wait" hold & !lone;
    cover "return held after an append" hold & outcome = RETURN_IN & !lone;
    if hold & outcome = RETURN_IN & !lone then
      assert s.appended[0] | s.appended[1] "held return overtakes only a recent append";
    endif;
    cover "return held two cycles after an append"
      hold & outcome = RETURN_IN & !lone & !s.lone_history[0];

    undefine n.e1;
    n.e1.valid := false;

    -- ENQUEUE ISSUE (E0)
    -- Variant 1 checks nothing in flight, variant 7 only the enqueue stages,
    -- variant 8 reads the bank past a copy in the write-back buffer, and
    -- variant 11 also waits for a pick of its QP that refills may not pop.
    if s.e0.valid then
      q := s.e0.qp;
      hazard := false;
      if VARIANT != 1 & VARIANT != 7 then
        hazard := ((r0_valid | VARIANT = 11) & s.r0_picked & !s.r0_other & s.r0_qp = q)
                | (s.r1.valid & s.r1.qp = q) | (s.landing.valid & s.landing.qp = q);
      endif;
      if VARIANT != 1 then
        hazard := hazard | (s.e1.valid & s.e1.qp = q) | (s.e2.valid & s.e2.qp = q);
      endif;
      enqueue_hit := (s.head.valid & s.head.qp = q) | (s.waiting.valid & s.waiting.qp = q);
      busy := outcome != NO_OUTCOME | (!s.head.valid & (s.waiting.valid | s.landing.valid));
      if hazard then
        cover "enqueue waits for a refill of its QP"
          (s.r0_picked & !s.r0_other & s.r0_qp = q) | (s.r1.valid & s.r1.qp = q) | (s.landing.valid & s.landing.qp = q);
      elsif enqueue_hit then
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
      elsif !wb_high & (wb_copy(s, q) = WB_DEPTH | VARIANT = 8) & !bank_read then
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
    -- The refill takes over a copy in the write-back buffer and then reads no
    -- bank, and a link still pending there stands in for the pointer file
    -- (not in variant 3).
    if own_issue then
      slot := wb_copy(s, r0_qp);
      n.r1.valid := true;
      n.r1.qp := r0_qp;
      if hit then
        n.r1.context := s.wb[slot].context;
      else
        n.r1.context := s.sram[r0_qp];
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
    if go_on | (hold & outcome = GRANT_IN) then
      n.head.bytes := bytes_after;
      n.head.fresh := true;
    elsif hold then
      n.head.fresh := true;
    elsif rotate_in_wait then
      cover "rotation inside the prefetch" true;
      n.head := n.waiting;
      n.head.fresh := true;
      n.waiting := s.head;
      n.waiting.bytes := bytes_after;
      n.waiting.fresh := false;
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

    -- The flag clears when a new head is loaded, and means nothing while the
    -- head is empty, so it is cleared then too.
    if hold then
      n.extended := !lone;
    elsif !n.head.valid | (n.head.valid & (!s.head.valid | n.head.qp != s.head.qp)) then
      n.extended := false;
    endif;

    -- DRAIN
    -- A hole leaves in any cycle. A copy is written to the bank in any cycle
    -- where the bank is not read.
    drained := false;
    if s.wb_count > 0 then
      if s.wb[0].hole then
        remove_wb(n, 0);
        drained := true;
      elsif !bank_read then
        if s.wb[0].qp != NIL & s.wb[0].has_context then
          n.sram[s.wb[0].qp] := s.wb[0].context;
        endif;
        if s.wb[0].link_valid then
          n.pointer[s.wb[0].link_from] := s.wb[0].qp;
        endif;
        remove_wb(n, 0);
        drained := true;
      endif;
    endif;
    cover "write-back drains as a refill takes a copy above the watermark" drained & wb_high & r0_issue;

    -- a copy taken by this cycle's refill becomes a hole, unless just drained
    if own_issue & hit then
      slot := wb_copy(n, r0_qp);
      if slot != WB_DEPTH then make_hole(n, slot); endif;
    endif;
    cover "other lanes' refill takes a copy" (r0_issue & s.r0_other & hit) | OTHER_LANES = 0;
    if r0_issue & s.r0_other & hit then
      slot := wb_picked(n);
      if slot != WB_DEPTH then make_hole(n, slot); endif;
    endif;

    -- PICK
    -- From the lanes that request and are not popped in this cycle, one a
    -- cycle, and none while a pick is held in R0. Variant 12 may pick the
    -- lane that is popped in this cycle.
    cover "pick held in R0 while its write-back drains"
      (r0_hold & s.r0_other & hit & wb_picked(n) = WB_DEPTH) | OTHER_LANES = 0;
    if !r0_hold then
      lane_request := s.list_valid & !s.head_pending & occupancy(s) < 2 & (!own_issue | VARIANT = 12);
      other_request := other_refill & n.other_offers < OTHER_OFFERS;
      lane_selected := lane_request & (!other_request | !s.other_turn);
      other_selected := other_request & !lane_selected;
      if lane_request & other_request then
        n.other_turn := !s.other_turn;
      endif;
      n.r0_picked := lane_selected | other_selected;
      if lane_selected then
        n.r0_other := false;
        n.r0_qp := s.list_head;
      elsif other_selected then
        n.r0_other := true;
        undefine n.r0_qp;
        if other_take != WB_DEPTH then
          if !(drained & other_take = 0) then
            n.wb[drained ? other_take - 1 : other_take].picked := true;
          endif;
        endif;
      else
        undefine n.r0_other;
        undefine n.r0_qp;
      endif;
    endif;

    -- LIST UPDATE
    -- A pop, then the enqueue's append, then the head's move to the tail.
    popped_valid := s.list_valid & !(own_issue & !r0_reads);
    append := false;
    if s.e2.valid then
      assert s.e2.context.bytes < MAX_BYTES "context bytes above range";
      append := !s.e2.context.queued;
    endif;
    append_link := append & popped_valid;
    n.appended[0] := append;
    n.appended[1] := s.appended[0];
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
        cover "append as a refill takes the last store entry" own_issue;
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
    cover "other lanes' refills take every bank read" (s.e0.valid & r0_issue & s.r0_other & !hit) | OTHER_LANES = 0;

    -- A lane that is alone holds a return in the next cycles whatever came
    -- before, so the older history is cleared in the stored state, which
    -- keeps the state count down. The RTL's flops keep it, with the same holds.
    if !n.list_valid & !n.r1.valid & !n.landing.valid then
      for i : 0..2 do n.lone_history[i] := false; endfor;
      n.appended[0] := false;
      n.appended[1] := false;
    endif;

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
  state.extended := false;
  for i : 0..2 do state.lone_history[i] := false; endfor;
  state.appended[0] := false;
  state.appended[1] := false;
  state.list_valid := false;
  state.head_pending := false;
  state.list_head := NIL;
  state.list_tail := NIL;
  state.r0_picked := false;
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
