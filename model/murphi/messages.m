-- Messages between one lane engine, the VL arbiter and the link's credit updates.
-- Sizes are scaled down: payload in units, 64-byte blocks become 2-unit blocks,
-- the 4,096 credit window becomes 8 and its half-window test 4.

const
  VARIANT : 0;        -- 0 is the design, 1 to 6 are rejected rules that must fail

  QPS : 2;
  LANES : 1;
  MTU : 2;
  HEADER : 1;
  BLOCK : 2;
  MAX_MESSAGE : 3;
  MAX_PACKET_BLOCKS : 2;
  WINDOW : 8;
  HALF_WINDOW : 4;
  RX_BUFFER : 4;

  MAX_BYTES : MAX_MESSAGE + MTU;
  MAX_DEFICIT : 7;

type
  qp_t : 0..QPS-1;
  lane_t : 0..LANES-1;
  pos_t : 0..QPS-1;
  count_t : 0..QPS;
  bytes_t : 0..MAX_BYTES;
  deficit_t : 0..MAX_DEFICIT;
  len_t : 1..MTU;
  blocks_t : 1..MAX_PACKET_BLOCKS;
  credit_t : 0..WINDOW-1;
  rx_t : 0..RX_BUFFER+MAX_PACKET_BLOCKS;
  outcome_t : enum { NONE, GRANTED, RETURNED };

  slot_t : record
    valid : boolean;
    tag : boolean;
    qp : qp_t;
    len : len_t;
    blocks : blocks_t;
    last : boolean;
  end;

var
  -- LANE ENGINE
  remaining : array [qp_t] of bytes_t;
  deficit : array [qp_t] of deficit_t;
  queued : array [qp_t] of boolean;
  list_count : array [lane_t] of count_t;
  list_entry : array [lane_t] of array [pos_t] of qp_t;
  slot : array [lane_t] of slot_t;
  extended : array [lane_t] of boolean;
  joined : array [lane_t] of boolean;   -- a QP appended behind a lone head since its last outcome

  -- VL ARBITER
  view : array [lane_t] of slot_t;
  masked : array [lane_t] of boolean;
  fctbs : array [lane_t] of credit_t;
  fccl : array [lane_t] of credit_t;
  outcome : array [lane_t] of outcome_t;

  -- LINK
  credit_update : array [lane_t] of credit_t;
  update_pending : array [lane_t] of boolean;
  wire_blocks : array [lane_t] of rx_t;
  rx_blocks : array [lane_t] of rx_t;
  received : array [lane_t] of credit_t;

  -- QUEUE MANAGER AND CHECKS
  doorbell : array [qp_t] of 0..MAX_MESSAGE;
  message : array [qp_t] of 0..MAX_MESSAGE;
  described : array [qp_t] of 0..MAX_MESSAGE;

-- QP CONFIGURATION
function lane_of(q : qp_t) : lane_t;
begin
  return (q = QPS - 1 ? LANES - 1 : 0);
end;

function quantum(q : qp_t) : deficit_t;
begin
  if q = 1 then return 2; endif;
  return 1;
end;

function packet_length(q : qp_t) : len_t;
begin
  if remaining[q] < MTU then return remaining[q]; endif;
  return MTU;
end;

function wire_blocks_of(len : len_t) : blocks_t;
begin
  return (len + HEADER + BLOCK - 1) / BLOCK;
end;

function charged_blocks(len : len_t; blocks : blocks_t) : blocks_t;
begin
  if VARIANT = 3 then
    return (len + BLOCK - 1) / BLOCK;
  endif;
  return blocks;
end;

function covered(lane : lane_t; blocks : blocks_t) : boolean;
begin
  return (fccl[lane] - (fctbs[lane] + blocks) + 2 * WINDOW) % WINDOW <= HALF_WINDOW;
end;

-- LIST
procedure append(lane : lane_t; q : qp_t);
begin
  assert list_count[lane] < QPS "list overflow";
  list_entry[lane][list_count[lane]] := q;
  list_count[lane] := list_count[lane] + 1;
end;

procedure pop(lane : lane_t);
begin
  for i : pos_t do
    if i + 1 < list_count[lane] then
      list_entry[lane][i] := list_entry[lane][i + 1];
    endif;
  endfor;
  list_count[lane] := list_count[lane] - 1;
  undefine list_entry[lane][list_count[lane]];
end;

procedure rotate(lane : lane_t);
var head : qp_t;
begin
  head := list_entry[lane][0];
  pop(lane);
  append(lane, head);
end;

-- OFFER
-- The head gains its quantum, and at least its next packet, only when its
-- deficit does not cover that packet.  Variant 1 is plain DRR, which gains a
-- quantum on every visit.
procedure load_offer(lane : lane_t; tag : boolean; visit : boolean);
var head : qp_t;
var len : len_t;
var blocks : blocks_t;
begin
  if list_count[lane] = 0 then
    undefine slot[lane];
    slot[lane].valid := false;
    slot[lane].tag := tag;
  else
    head := list_entry[lane][0];
    len := packet_length(head);
    blocks := wire_blocks_of(len);
    if VARIANT = 1 then
      if visit then
        assert deficit[head] + quantum(head) <= MAX_DEFICIT "deficit above its range";
        deficit[head] := deficit[head] + quantum(head);
      endif;
      if deficit[head] < blocks then
        deficit[head] := blocks;
      endif;
    elsif deficit[head] < blocks then
      deficit[head] := deficit[head] + quantum(head);
      if deficit[head] < blocks then
        cover "quantum below the packet" true;
        deficit[head] := blocks;
      endif;
    endif;
    slot[lane].valid := true;
    slot[lane].tag := tag;
    slot[lane].qp := head;
    slot[lane].len := len;
    slot[lane].blocks := blocks;
    slot[lane].last := len = remaining[head];
  endif;
end;

function seen(lane : lane_t) : boolean;
begin
  return view[lane] = slot[lane];
end;

-- QUEUE MANAGER
-- A QP posts its next message only after the descriptor with last = 1 of the
-- previous one has been issued.  Its grant may still be on its way.
ruleset q : qp_t; bytes : 1..MAX_MESSAGE do
  rule "post doorbell"
    message[q] = 0 & doorbell[q] = 0
  ==>
  begin
    message[q] := bytes;
    doorbell[q] := bytes;
  end;
end;

-- ENQUEUE
ruleset q : qp_t do
  rule "enqueue"
    doorbell[q] != 0
  ==>
  var lane : lane_t;
  begin
    lane := lane_of(q);
    cover "doorbell while the last grant of its QP is on its way"
      outcome[lane] = GRANTED & slot[lane].valid & slot[lane].qp = q;
    remaining[q] := remaining[q] + doorbell[q];
    doorbell[q] := 0;
    if VARIANT = 5 | !queued[q] then
      queued[q] := true;
      if list_count[lane] = 1 then joined[lane] := true; endif;
      append(lane, q);
    endif;

    -- Variant 2 lets the offer follow the doorbell, without a new tag.
    if VARIANT = 2 & slot[lane].valid then
      if slot[lane].qp = q then
        slot[lane].len := packet_length(q);
        slot[lane].blocks := wire_blocks_of(slot[lane].len);
        slot[lane].last := slot[lane].len = remaining[q];
      endif;
    endif;
  end;
end;

-- OFFER INTO AN EMPTY SLOT
-- The tag is kept, since it flips only with an outcome.
ruleset lane : lane_t do
  rule "load offer"
    !slot[lane].valid & list_count[lane] > 0 & seen(lane) & outcome[lane] = NONE
  ==>
  begin
    load_offer(lane, slot[lane].tag, true);
  end;
end;

-- CANDIDATE REGISTERED AT THE ARBITER
ruleset lane : lane_t do
  rule "register candidate"
    !seen(lane)
  ==>
  begin
    if view[lane].valid & slot[lane].valid & view[lane].tag = slot[lane].tag then
      error "frozen offer changed";
    endif;
    if masked[lane] & view[lane].tag != slot[lane].tag then
      masked[lane] := false;
    endif;
    view[lane] := slot[lane];
  end;
end;

-- ARBITER DECISION
-- Variant 4 drops the mask, so a candidate is granted again before its tag
-- flips.
ruleset lane : lane_t do
  rule "grant"
    view[lane].valid & (!masked[lane] | VARIANT = 4) & outcome[lane] = NONE
    & covered(lane, charged_blocks(view[lane].len, view[lane].blocks))
  ==>
  var q : qp_t;
  begin
    q := view[lane].qp;
    cover "grant across the credit window's wrap"
      fctbs[lane] + charged_blocks(view[lane].len, view[lane].blocks) >= WINDOW;
    cover "grant while a credit update is on its way" update_pending[lane];
    fctbs[lane] := (fctbs[lane] + charged_blocks(view[lane].len, view[lane].blocks)) % WINDOW;
    wire_blocks[lane] := wire_blocks[lane] + view[lane].blocks;
    masked[lane] := true;
    outcome[lane] := GRANTED;

    -- descriptor checks
    assert message[q] != 0 "descriptor for a QP with nothing posted";
    assert described[q] + view[lane].len <= message[q] "descriptor beyond the posted bytes";
    described[q] := described[q] + view[lane].len;
    assert view[lane].last = (described[q] = message[q]) "last flag wrong";
    if view[lane].last then
      message[q] := 0;
      described[q] := 0;
    endif;
  end;

  rule "return"
    view[lane].valid & (!masked[lane] | VARIANT = 4) & outcome[lane] = NONE
    & !covered(lane, charged_blocks(view[lane].len, view[lane].blocks))
  ==>
  begin
    cover "return while a credit update is on its way" update_pending[lane];
    masked[lane] := true;
    outcome[lane] := RETURNED;
  end;
end;

-- OUTCOME AT THE ENGINE
-- A visit that ends keeps its QP at the head when nothing can take its place
-- yet. Whether a waiting entry or a landing refill is there (ready) is the
-- pipeline's timing, so it is a free input here, and a lane with one QP never
-- has one. While other QPs wait the held visit is extended, and it ends at
-- the first grant that finds a replacement, with the deficit kept.
ruleset lane : lane_t; ready : boolean do
  rule "engine takes grant"
    outcome[lane] = GRANTED & seen(lane) & (!ready | list_count[lane] > 1)
  ==>
  var q : qp_t;
  var next_blocks : blocks_t;
  begin
    if !slot[lane].valid then
      error "grant for an empty slot";
    endif;
    if slot[lane].tag != view[lane].tag then
      error "grant for an old offer";
    endif;
    q := slot[lane].qp;
    assert list_count[lane] > 0 & list_entry[lane][0] = q "offered QP not at the head";
    assert remaining[q] >= slot[lane].len "grant charges more than remaining";
    assert deficit[q] >= slot[lane].blocks "grant charges more than the deficit";
    remaining[q] := remaining[q] - slot[lane].len;
    deficit[q] := deficit[q] - slot[lane].blocks;
    outcome[lane] := NONE;
    joined[lane] := false;
    if remaining[q] = 0 then
      pop(lane);
      queued[q] := false;
      deficit[q] := 0;
      extended[lane] := false;
      load_offer(lane, !slot[lane].tag, true);
    else
      next_blocks := wire_blocks_of(packet_length(q));
      cover "grant that keeps the head" deficit[q] >= next_blocks;
      if deficit[q] >= next_blocks & !(extended[lane] & ready) then
        load_offer(lane, !slot[lane].tag, false);
      elsif ready then
        cover "extended visit ends with its deficit covering the next packet"
          extended[lane] & deficit[q] >= next_blocks;
        rotate(lane);
        extended[lane] := false;
        load_offer(lane, !slot[lane].tag, true);
      else
        cover "granted head held while another QP waits" list_count[lane] > 1;
        extended[lane] := list_count[lane] > 1;
        load_offer(lane, !slot[lane].tag, true);
      endif;
    endif;
  end;
end;

-- A returned QP alone in its lane is held, and variant 6 re-offers it without
-- a new tag. Otherwise it is requeued behind the others, except that it may
-- stay ahead of a QP appended since its lane's last outcome (ahead), which is
-- free here because whether the append came in the two cycles before the
-- return is the pipeline's timing. That held visit is extended.
ruleset lane : lane_t; ahead : boolean do
  rule "engine takes return"
    outcome[lane] = RETURNED & seen(lane) & (!ahead | (joined[lane] & list_count[lane] > 1))
  ==>
  begin
    if !slot[lane].valid then
      error "return for an empty slot";
    endif;
    if slot[lane].tag != view[lane].tag then
      error "return for an old offer";
    endif;
    outcome[lane] := NONE;
    joined[lane] := false;
    cover "return of a QP alone in its lane" list_count[lane] = 1;
    if list_count[lane] = 1 then
      if VARIANT != 6 then
        extended[lane] := false;
        load_offer(lane, !slot[lane].tag, true);
      endif;
    elsif ahead then
      cover "return held ahead of a QP appended after the last outcome" true;
      extended[lane] := true;
      load_offer(lane, !slot[lane].tag, true);
    else
      rotate(lane);
      extended[lane] := false;
      load_offer(lane, !slot[lane].tag, true);
    endif;
  end;
end;

-- LINK
-- The receiver's limit is its blocks received plus its free buffer.  Updates
-- are coalesced, so the arbiter may see an older limit than the link's.
ruleset lane : lane_t do
  rule "packet block arrives"
    wire_blocks[lane] > 0
  ==>
  begin
    wire_blocks[lane] := wire_blocks[lane] - 1;
    rx_blocks[lane] := rx_blocks[lane] + 1;
    received[lane] := (received[lane] + 1) % WINDOW;
  end;

  rule "receiver frees a block"
    rx_blocks[lane] > 0
  ==>
  begin
    rx_blocks[lane] := rx_blocks[lane] - 1;
  end;

  rule "link sends credit update"
    (received[lane] + RX_BUFFER - rx_blocks[lane]) % WINDOW
      != (update_pending[lane] ? credit_update[lane] : fccl[lane])
  ==>
  begin
    credit_update[lane] := (received[lane] + RX_BUFFER - rx_blocks[lane]) % WINDOW;
    update_pending[lane] := true;
  end;

  rule "arbiter takes credit update"
    update_pending[lane]
  ==>
  begin
    fccl[lane] := credit_update[lane];
    update_pending[lane] := false;
    undefine credit_update[lane];
  end;
end;

startstate
begin
  for q : qp_t do
    remaining[q] := 0;
    deficit[q] := 0;
    queued[q] := false;
    doorbell[q] := 0;
    message[q] := 0;
    described[q] := 0;
  endfor;
  for lane : lane_t do
    list_count[lane] := 0;
    undefine list_entry[lane];
    undefine slot[lane];
    slot[lane].valid := false;
    slot[lane].tag := false;
    view[lane] := slot[lane];
    extended[lane] := false;
    joined[lane] := false;
    masked[lane] := false;
    fctbs[lane] := 0;
    fccl[lane] := 0;
    outcome[lane] := NONE;
    undefine credit_update[lane];
    update_pending[lane] := false;
    wire_blocks[lane] := 0;
    rx_blocks[lane] := 0;
    received[lane] := 0;
  endfor;
end;

-- OWNERSHIP
invariant "QP in at most one list place, and queued exactly when listed"
  forall q : qp_t do
    (exists l : lane_t do exists i : pos_t do i < list_count[l] & list_entry[l][i] = q endexists endexists) = queued[q]
    & forall l : lane_t do forall i : pos_t do forall j : pos_t do
        (i < j & j < list_count[l]) -> !(list_entry[l][i] = q & list_entry[l][j] = q)
      endforall endforall endforall
    & forall l : lane_t do forall i : pos_t do
        (i < list_count[l] & list_entry[l][i] = q) -> l = lane_of(q)
      endforall endforall
  endforall;

invariant "QP with bytes never lost"
  forall q : qp_t do remaining[q] > 0 -> queued[q] endforall;

invariant "listed QP has bytes"
  forall q : qp_t do
    queued[q] -> (remaining[q] > 0)
  endforall;

invariant "offer is the lane head"
  forall l : lane_t do
    slot[l].valid -> (list_count[l] > 0 & list_entry[l][0] = slot[l].qp)
  endforall;

-- DATA
invariant "bytes conserved"
  forall q : qp_t do
    message[q] - described[q] + (exists l : lane_t do outcome[l] = GRANTED & slot[l].valid & slot[l].qp = q endexists
      ? slot[lane_of(q)].len : 0)
    = remaining[q] + doorbell[q]
  endforall;

invariant "deficit below quantum plus one largest packet"
  forall q : qp_t do deficit[q] < quantum(q) + MAX_PACKET_BLOCKS endforall;

invariant "deficit covers the frozen offer"
  forall l : lane_t do slot[l].valid -> deficit[slot[l].qp] >= slot[l].blocks endforall;

-- CREDITS
invariant "receiver buffer never overdrawn"
  forall l : lane_t do wire_blocks[l] + rx_blocks[l] <= RX_BUFFER endforall;

-- DEADLOCK
liveness "every QP drains"
  forall q : qp_t do remaining[q] = 0 & doorbell[q] = 0 & message[q] = 0 endforall;
