-- One lane engine's pipeline, cycle by cycle, for one lane of three QPs.
-- Every rule firing is one clock cycle.  Each cycle reads the registers as
-- they were at its start (state) and writes their next values (next).

const
  VARIANT : 0;        -- 0 is the design, 1 to 6 are rejected rules that must fail

  QPS : 3;
  DEPTH : 2;          -- prefetch entries
  MAX_BYTES : 2;
  WB_DEPTH : 3;
  WATERMARK : 2;
  PAUSE_AFTER : 2;    -- enqueue wait that pauses refills
  WAIT_BOUND : 6;
  OTHER_OFFERS : 2;   -- offers of the other lanes, every one of them returned

  NIL : QPS;

type
  qp_t : 0..QPS-1;
  pointer_t : 0..QPS;
  bytes_t : 0..MAX_BYTES;
  slot_t : 0..DEPTH-1;
  wb_index_t : 0..WB_DEPTH-1;
  outcome_t : enum { NO_OUTCOME, GRANT_IN, RETURN_IN };
  other_t : enum { OTHER_IDLE, OTHER_RETURN, OTHER_REFILL };

  context_t : record
    bytes : bytes_t;
    queued : boolean;
  end;

  entry_t : record
    valid : boolean;
    qp : qp_t;
    bytes : bytes_t;
    dirty : boolean;    -- changed since it was read from the store
    fresh : boolean;    -- loaded this cycle, so not yet seen by the arbiter
  end;

  write_back_t : record
    qp : qp_t;
    context : context_t;
  end;

  engine_t : record
    -- context store, single port, one bank
    sram : array [qp_t] of context_t;
    wb_count : 0..WB_DEPTH;
    wb : array [wb_index_t] of write_back_t;

    -- next pointers and the store part of the lane list
    next : array [qp_t] of pointer_t;
    head : pointer_t;
    tail : pointer_t;
    count : 0..QPS;

    -- prefetch, entry 0 drives the candidate
    entry : array [slot_t] of entry_t;

    -- refill in flight
    refill_busy : boolean;
    refill_qp : qp_t;
    refill_context : context_t;
    refill_next : pointer_t;

    -- enqueue stages
    lookup_busy : boolean;
    lookup_qp : qp_t;
    modify_busy : boolean;
    modify_qp : qp_t;
    modify_context : context_t;
    wait : 0..WAIT_BOUND;

    -- other lanes, starved of credits
    other_offers : 0..OTHER_OFFERS;

    -- bytes accepted and not yet granted
    owed : array [qp_t] of bytes_t;
  end;

var
  state : engine_t;

-- LOOKUP HELPERS
function prefetch_slot(e : engine_t; q : qp_t) : pointer_t;
begin
  for i : slot_t do
    if e.entry[i].valid then
      if e.entry[i].qp = q then return i; endif;
    endif;
  endfor;
  return NIL;
end;

function wb_slot(e : engine_t; q : qp_t) : pointer_t;
var found : pointer_t;
begin
  found := NIL;
  for i : wb_index_t do
    if i < e.wb_count then
      if e.wb[i].qp = q then found := i; endif;
    endif;
  endfor;
  return found;
end;

function valid_entries(e : engine_t) : 0..DEPTH;
var n : 0..DEPTH;
begin
  n := 0;
  for i : slot_t do
    if e.entry[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function places(e : engine_t; q : qp_t) : 0..QPS + DEPTH + 1;
var n : 0..QPS + DEPTH + 1;
var p : pointer_t;
begin
  n := 0;
  for i : slot_t do
    if e.entry[i].valid then
      if e.entry[i].qp = q then n := n + 1; endif;
    endif;
  endfor;
  -- a refill in flight still holds the store head
  if e.refill_busy & e.refill_qp = q then n := n + 1; endif;
  if e.count > 0 then
    p := e.head;
    for i : 0..QPS-1 do
      if i < e.count & p != NIL then
        if p = q & !(i = 0 & e.refill_busy) then n := n + 1; endif;
        if i + 1 < e.count then
          if isundefined(e.next[p]) then
            p := NIL;
          else
            p := e.next[p];
          endif;
        endif;
      endif;
    endfor;
  endif;
  return n;
end;

function store_well_formed(e : engine_t) : boolean;
var p : pointer_t;
begin
  if e.count = 0 then return true; endif;
  if e.head = NIL | e.tail = NIL then return false; endif;
  p := e.head;
  for i : 0..QPS-1 do
    if i + 1 < e.count then
      if isundefined(e.next[p]) then return false; endif;
      if e.next[p] = NIL then return false; endif;
      p := e.next[p];
    endif;
  endfor;
  return p = e.tail;
end;

function newest(e : engine_t; q : qp_t) : context_t;
var c : context_t;
var i : pointer_t;
begin
  i := prefetch_slot(e, q);
  if i != NIL then
    c.bytes := e.entry[i].bytes;
    c.queued := true;
    return c;
  endif;
  i := wb_slot(e, q);
  if i != NIL then return e.wb[i].context; endif;
  return e.sram[q];
end;

function newest_matches(e : engine_t; q : qp_t) : boolean;
var c : context_t;
begin
  c := newest(e, q);
  return c.bytes = e.owed[q] & c.queued = (places(e, q) = 1);
end;

-- ONE CLOCK CYCLE
-- Inputs: an enqueue (NIL for none), the arbiter's outcome for the lane's
-- candidate with the DRR choice to keep the head, and the other lanes.
ruleset enqueue_qp : pointer_t; outcome : outcome_t; keep_head : boolean; other : other_t do
  rule "cycle"
    (enqueue_qp = NIL | (!state.lookup_busy & state.owed[enqueue_qp] < MAX_BYTES))
    & (outcome = NO_OUTCOME | (state.entry[0].valid & !state.entry[0].fresh))
    & (outcome = GRANT_IN | !keep_head)
    & (other != OTHER_RETURN | state.other_offers > 0)
  ==>
  var s : engine_t;
  var n : engine_t;
  var paused : boolean;
  var progress : boolean;
  var pointer_written : boolean;
  var appended : pointer_t;
  var moved : qp_t;
  var moved_bytes : bytes_t;
  var moved_dirty : boolean;
  var to_store : boolean;
  var push_count : 0..2;
  var push : array [0..1] of write_back_t;
  var port_taken : boolean;
  var drain : boolean;
  var issue : boolean;
  var head_qp : qp_t;
  var copy : context_t;
  var slot : pointer_t;
  var lookup_done : boolean;
  var modify_done : boolean;
  var base_count : 0..QPS;
  var k : 0..DEPTH;
  begin
    s := state;
    n := state;
    paused := VARIANT != 4 & s.wait >= PAUSE_AFTER;
    progress := false;
    pointer_written := false;
    appended := NIL;
    push_count := 0;
    undefine push;
    port_taken := false;
    issue := false;
    lookup_done := false;
    modify_done := false;
    for i : slot_t do n.entry[i].fresh := false; endfor;

    -- ENQUEUE HIT IN A PREFETCH ENTRY
    -- The bytes land in the entry before this cycle's outcome, so a grant or
    -- a write-back in the same cycle carries them.
    if s.lookup_busy then
      slot := prefetch_slot(s, s.lookup_qp);
      if slot != NIL then
        assert n.entry[slot].bytes < MAX_BYTES "context bytes above range";
        n.entry[slot].bytes := n.entry[slot].bytes + 1;
        n.entry[slot].dirty := true;
        n.lookup_busy := false;
        undefine n.lookup_qp;
        lookup_done := true;
        progress := true;
        cover "enqueue and grant on one QP in one cycle" slot = 0 & outcome = GRANT_IN;
      endif;
    endif;

    -- OUTCOME ON ENTRY 0
    to_store := false;
    if outcome != NO_OUTCOME then
      moved := n.entry[0].qp;
      moved_bytes := n.entry[0].bytes;
      moved_dirty := n.entry[0].dirty;
      if outcome = GRANT_IN then
        assert moved_bytes > 0 "grant charges an empty context";
        assert s.owed[moved] > 0 "grant for a QP that owes nothing";
        n.owed[moved] := n.owed[moved] - 1;
        moved_bytes := moved_bytes - 1;
        moved_dirty := true;
      endif;

      if outcome = GRANT_IN & moved_bytes = 0 then
        -- QP leaves its lane
        push[push_count].qp := moved;
        push[push_count].context.bytes := 0;
        push[push_count].context.queued := false;
        push_count := push_count + 1;
        for i : slot_t do
          if i + 1 < DEPTH then n.entry[i] := n.entry[i + 1]; endif;
        endfor;
        undefine n.entry[DEPTH - 1];
        n.entry[DEPTH - 1].valid := false;
      elsif keep_head then
        n.entry[0].bytes := moved_bytes;
        n.entry[0].dirty := true;
        n.entry[0].fresh := true;
      elsif s.count = 0 & !s.refill_busy then
        -- short lane, rotate inside the prefetch
        k := valid_entries(n);
        cover "rotation inside the prefetch" k = DEPTH;
        for i : slot_t do
          if i + 1 < k then n.entry[i] := n.entry[i + 1]; endif;
        endfor;
        n.entry[k - 1].valid := true;
        n.entry[k - 1].qp := moved;
        n.entry[k - 1].bytes := moved_bytes;
        n.entry[k - 1].dirty := moved_dirty;
        n.entry[k - 1].fresh := false;
      else
        -- to the tail through the store; variant 2 never rewrites on a return
        to_store := true;
        cover "enqueue lands in an entry written back in the same cycle" lookup_done & prefetch_slot(s, s.lookup_qp) = 0;
        cover "return writes back an entry changed by an enqueue" outcome = RETURN_IN & moved_dirty;
        if moved_dirty & !(VARIANT = 2 & outcome = RETURN_IN) then
          push[push_count].qp := moved;
          push[push_count].context.bytes := moved_bytes;
          push[push_count].context.queued := true;
          push_count := push_count + 1;
        endif;
        appended := moved;
        for i : slot_t do
          if i + 1 < DEPTH then n.entry[i] := n.entry[i + 1]; endif;
        endfor;
        undefine n.entry[DEPTH - 1];
        n.entry[DEPTH - 1].valid := false;
      endif;
      if n.entry[0].valid then n.entry[0].fresh := true; endif;
    endif;

    -- REFILL LANDS
    base_count := s.count;
    if s.refill_busy then
      k := valid_entries(n);
      assert k < DEPTH "refill without a free entry";
      n.entry[k].valid := true;
      n.entry[k].qp := s.refill_qp;
      n.entry[k].bytes := s.refill_context.bytes;
      n.entry[k].dirty := false;
      n.entry[k].fresh := k = 0;
      assert s.refill_context.queued "refill of a QP that is not queued";
      base_count := s.count - 1;
      n.refill_busy := false;
      undefine n.refill_qp;
      undefine n.refill_context;
      undefine n.refill_next;
      undefine n.next[s.refill_qp];
      if base_count = 0 then
        n.head := NIL;
        n.tail := NIL;
      else
        n.head := s.refill_next;
      endif;
      n.count := base_count;
    endif;

    -- OTHER LANES
    -- Their returns write the same pointer file and are never refused.
    cover "refills paused for a waiting enqueue" paused & other = OTHER_REFILL;
    if other = OTHER_RETURN then
      n.other_offers := n.other_offers - 1;
      pointer_written := true;
    elsif other = OTHER_REFILL & !paused & s.other_offers < OTHER_OFFERS then
      n.other_offers := n.other_offers + 1;
    endif;
    if to_store & base_count > 0 then
      pointer_written := true;
    endif;

    -- CONTEXT STORE PORT
    -- Write-backs go first above the watermark, then refill reads, then
    -- enqueue reads, then write-backs.
    drain := false;
    if s.wb_count >= WATERMARK then
      drain := true;
      port_taken := true;
    endif;

    -- REFILL ISSUE
    if !s.refill_busy & s.count > 0 & !paused & valid_entries(n) < DEPTH then
      head_qp := s.head;
      assert prefetch_slot(s, head_qp) = NIL "store head also in the prefetch";
      if VARIANT != 1 & VARIANT != 6 & s.modify_busy & s.modify_qp = head_qp then
        issue := false;
        cover "refill waits for an enqueue of its QP" true;
      else
        slot := wb_slot(s, head_qp);
        if slot != NIL & VARIANT != 5 then
          copy := s.wb[slot].context;
          issue := true;
        elsif !port_taken then
          copy := s.sram[head_qp];
          port_taken := true;
          issue := true;
        else
          cover "write-backs go before a refill above the watermark" true;
        endif;
      endif;
      if issue then
        n.refill_busy := true;
        n.refill_qp := head_qp;
        n.refill_context := copy;
        if isundefined(s.next[head_qp]) then
          n.refill_next := NIL;
        else
          n.refill_next := s.next[head_qp];
        endif;
      endif;
    endif;

    -- ENQUEUE MODIFY
    if s.modify_busy then
      copy := s.modify_context;
      assert copy.bytes < MAX_BYTES "context bytes above range";
      copy.bytes := copy.bytes + 1;
      if copy.queued then
        modify_done := true;
      elsif appended = NIL & !(base_count > 0 & pointer_written) then
        cover "enqueue appends after waiting" s.wait >= PAUSE_AFTER;
        copy.queued := true;
        appended := s.modify_qp;
        if base_count > 0 then pointer_written := true; endif;
        modify_done := true;
      endif;
      if modify_done then
        push[push_count].qp := s.modify_qp;
        push[push_count].context := copy;
        push_count := push_count + 1;
        n.modify_busy := false;
        undefine n.modify_qp;
        undefine n.modify_context;
        progress := true;
      endif;
    endif;

    -- ENQUEUE LOOKUP
    -- Variant 1 has no check against accesses in flight, variant 6 checks
    -- only here, and variant 5 has no look-up in the write-back buffer.
    if s.lookup_busy & !lookup_done & (!s.modify_busy | modify_done) then
      if VARIANT != 1 & ((s.refill_busy & s.refill_qp = s.lookup_qp)
                         | (issue & n.refill_qp = s.lookup_qp)
                         | (s.modify_busy & s.modify_qp = s.lookup_qp)) then
        lookup_done := false;
        cover "enqueue waits for a refill of its QP" s.refill_busy | issue;
      else
        slot := wb_slot(s, s.lookup_qp);
        if slot != NIL & VARIANT != 5 then
          copy := s.wb[slot].context;
          lookup_done := true;
        elsif !port_taken then
          copy := s.sram[s.lookup_qp];
          port_taken := true;
          lookup_done := true;
        endif;
      endif;
      if lookup_done then
        n.modify_busy := true;
        n.modify_qp := s.lookup_qp;
        n.modify_context := copy;
        n.lookup_busy := false;
        undefine n.lookup_qp;
        progress := true;
      endif;
    endif;

    -- APPEND AT THE TAIL
    -- One append a lane a cycle.  A pointer write in the cycle of a refill's
    -- pointer read of the same entry is forwarded (variant 3 does not).
    if appended != NIL then
      if base_count = 0 then
        n.head := appended;
        cover "append as a refill takes the last store entry" s.refill_busy;
      else
        n.next[s.tail] := appended;
        if n.refill_busy & issue & n.refill_qp = s.tail & VARIANT != 3 then
          n.refill_next := appended;
          cover "pointer write forwarded to a refill read" true;
        endif;
        if s.refill_busy & s.refill_qp = s.tail then
          undefine n.next[s.tail];
        endif;
      endif;
      n.tail := appended;
      n.count := base_count + 1;
    endif;

    -- WRITE-BACK BUFFER
    if !drain & !port_taken & s.wb_count > 0 then
      drain := true;
    endif;
    if drain then
      n.sram[s.wb[0].qp] := s.wb[0].context;
      for i : wb_index_t do
        if i + 1 < s.wb_count then n.wb[i] := s.wb[i + 1]; endif;
      endfor;
      n.wb_count := s.wb_count - 1;
      undefine n.wb[n.wb_count];
    endif;
    for i : 0..1 do
      if i < push_count then
        assert n.wb_count < WB_DEPTH "write-back buffer overflow";
        n.wb[n.wb_count] := push[i];
        n.wb_count := n.wb_count + 1;
      endif;
    endfor;

    -- NEW ENQUEUE
    if enqueue_qp != NIL then
      n.lookup_busy := true;
      n.lookup_qp := enqueue_qp;
      n.owed[enqueue_qp] := n.owed[enqueue_qp] + 1;
    endif;

    -- ENQUEUE WAIT
    if (s.lookup_busy | s.modify_busy) & !progress then
      assert s.wait + 1 < WAIT_BOUND "enqueue waits without bound";
      n.wait := s.wait + 1;
    else
      n.wait := 0;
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
  state.head := NIL;
  state.tail := NIL;
  state.count := 0;
  for i : slot_t do state.entry[i].valid := false; endfor;
  state.refill_busy := false;
  state.lookup_busy := false;
  state.modify_busy := false;
  state.wait := 0;
  state.other_offers := 0;
end;

-- OWNERSHIP
invariant "store list well formed"
  store_well_formed(state);

invariant "QP in at most one list place"
  forall q : qp_t do places(state, q) <= 1 endforall;

invariant "QP with bytes never lost"
  forall q : qp_t do
    state.owed[q] > 0 ->
      (places(state, q) = 1
       | (state.lookup_busy & state.lookup_qp = q)
       | (state.modify_busy & state.modify_qp = q))
  endforall;

invariant "refill in flight is the store head"
  state.refill_busy -> (state.count > 0 & state.head = state.refill_qp);

invariant "prefetch entries packed"
  forall i : slot_t do
    (i > 0 & state.entry[i].valid) -> state.entry[i - 1].valid
  endforall;

-- DATA
-- Checked for every QP that has no enqueue or refill in flight.
invariant "bytes conserved"
  forall q : qp_t do
    ((state.lookup_busy & state.lookup_qp = q) | (state.modify_busy & state.modify_qp = q)
     | (state.refill_busy & state.refill_qp = q))
    | newest_matches(state, q)
  endforall;

-- DEADLOCK
liveness "every QP drains"
  forall q : qp_t do state.owed[q] = 0 endforall
  & !state.lookup_busy & !state.modify_busy;
