-- Itasca-SEQ sequence recovery, message level

-- Two units share one feed port, so a record held ahead of the window also
-- blocks the other unit. The sequence space is cut to 16 and the window to 2,
-- which keeps every offset class (stored, ahead, late) reachable. Each stream
-- starts at 14 so that it wraps.
const
  UNITS: 2;
  SEQ_SPACE: 16;
  HALF: 8;
  WINDOW: 2;
  STREAM: 5;
  FIRST_SEQ: 14;
  PORT_DEPTH: 2;
  QUEUE_DEPTH: 1;

type
  unit_t: 0..UNITS-1;
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..WINDOW-1;
  index_t: 0..STREAM-1;
  position_t: 0..STREAM;
  count_t: 1..WINDOW;

  record_t: record
    unit: unit_t;
    seq: seq_t;
  end;

  request_t: record
    unit: unit_t;
    first: seq_t;
    count: count_t;
  end;

  unit_state_t: record
    synced: boolean;
    expected: seq_t;
    highest: seq_t;
    requested_to: seq_t;
    valid: array [slot_t] of boolean;
    stored: array [slot_t] of seq_t;
  end;

  observer_t: record
    started: boolean;
    next: seq_t;
    after_marker: boolean;
    delivered: array [index_t] of boolean;
    requested: array [index_t] of boolean;
  end;

var
  -- venue side
  source: array [unit_t] of position_t;
  port: array [0..PORT_DEPTH-1] of record_t;
  port_count: 0..PORT_DEPTH;
  queue: array [0..QUEUE_DEPTH-1] of request_t;
  queue_count: 0..QUEUE_DEPTH;
  engine_busy: boolean;
  engine: request_t;
  gapfill_full: boolean;
  gapfill: record_t;

  -- block
  unit: array [unit_t] of unit_state_t;

  -- checks
  observer: array [unit_t] of observer_t;

-- serial arithmetic
function offset(seq: seq_t; base: seq_t): seq_t;
begin
  return (seq + SEQ_SPACE - base) % SEQ_SPACE;
end;

function plus(seq: seq_t; step: 0..SEQ_SPACE): seq_t;
begin
  return (seq + step) % SEQ_SPACE;
end;

function stream_index(seq: seq_t): index_t;
begin
  assert offset(seq, FIRST_SEQ) < STREAM "sequence outside the stream";
  return offset(seq, FIRST_SEQ);
end;

function slot(seq: seq_t): slot_t;
begin
  return seq % WINDOW;
end;

-- port head
function held_at_port(u: unit_t): boolean;
var d: seq_t;
begin
  if port_count = 0 then
    return false;
  endif;
  if port[0].unit != u | !unit[u].synced then
    return false;
  endif;
  d := offset(port[0].seq, unit[u].expected);
  return d >= WINDOW & d < HALF;
end;

function stored_after_expected(u: unit_t): boolean;
begin
  for i: 1..WINDOW-1 do
    if unit[u].valid[slot(plus(unit[u].expected, i))] then
      return true;
    endif;
  endfor;
  return false;
end;

function waiting(u: unit_t): boolean;
begin
  return unit[u].synced
       & !unit[u].valid[slot(unit[u].expected)]
       & (stored_after_expected(u) | held_at_port(u));
end;

-- end of the run a request may cover
function request_end(u: unit_t): seq_t;
begin
  if offset(unit[u].highest, unit[u].expected) < WINDOW then
    return unit[u].highest;
  endif;
  return plus(unit[u].expected, WINDOW);
end;

-- Nothing is missing while the highest seen sequence is behind E.
function request_count(u: unit_t): 0..SEQ_SPACE-1;
var d: seq_t;
begin
  if !unit[u].synced then
    return 0;
  endif;
  if offset(unit[u].highest, unit[u].expected) >= HALF then
    return 0;
  endif;
  d := offset(request_end(u), unit[u].requested_to);
  if d > WINDOW then
    return 0;
  endif;
  return d;
end;

-- The request pointer steps over the highest seen sequence once that record
-- is stored, and never falls behind E, so each missing sequence is requested
-- at most once.
procedure settle_request_pointer(u: unit_t);
begin
  alias s: unit[u] do
    if offset(s.requested_to, s.expected) >= HALF then
      s.requested_to := s.expected;
    endif;
    if s.requested_to = s.highest & offset(s.highest, s.expected) < WINDOW then
      s.requested_to := plus(s.highest, 1);
    endif;
  endalias;
end;

procedure store(u: unit_t; seq: seq_t);
begin
  alias s: unit[u] do
    assert !s.valid[slot(seq)] "store over a valid slot";
    s.valid[slot(seq)] := true;
    s.stored[slot(seq)] := seq;
    observer[u].delivered[stream_index(seq)] := true;
  endalias;
end;

procedure pop_port();
begin
  for i: 0..PORT_DEPTH-2 do
    if i + 1 < port_count then
      port[i] := port[i + 1];
    endif;
  endfor;
  undefine port[port_count - 1];
  port_count := port_count - 1;
end;

-- Venue

ruleset u: unit_t do
  rule "multicast send"
    source[u] < STREAM & port_count < PORT_DEPTH
  ==>
  begin
    port[port_count].unit := u;
    port[port_count].seq := plus(FIRST_SEQ, source[u]);
    port_count := port_count + 1;
    source[u] := source[u] + 1;
  end;

  rule "multicast loss"
    source[u] < STREAM
  ==>
  begin
    source[u] := source[u] + 1;
  end;
end;

rule "engine takes request"
  !engine_busy & queue_count > 0
==>
begin
  engine := queue[0];
  engine_busy := true;
  for i: 0..QUEUE_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

-- The engine answers a requested sequence or finds it unavailable.
rule "engine sends gap fill"
  engine_busy & !gapfill_full
==>
begin
  gapfill.unit := engine.unit;
  gapfill.seq := engine.first;
  gapfill_full := true;
  if engine.count = 1 then
    engine_busy := false;
    undefine engine;
  else
    engine.first := plus(engine.first, 1);
    engine.count := engine.count - 1;
  endif;
end;

rule "engine cannot answer"
  engine_busy
==>
begin
  if engine.count = 1 then
    engine_busy := false;
    undefine engine;
  else
    engine.first := plus(engine.first, 1);
    engine.count := engine.count - 1;
  endif;
end;

-- Feed port

rule "feed record"
  port_count > 0 & !held_at_port(port[0].unit)
==>
var u: unit_t; seq: seq_t; d: seq_t;
begin
  u := port[0].unit;
  seq := port[0].seq;
  alias s: unit[u] do
    if !s.synced then
      s.synced := true;
      s.expected := seq;
      s.highest := seq;
      s.requested_to := seq;
      for i: slot_t do
        s.valid[i] := false;
      endfor;
      observer[u].started := true;
      observer[u].next := seq;
      observer[u].after_marker := false;
      store(u, seq);
    else
      d := offset(seq, s.expected);
      if d >= HALF then
        error "multicast record behind the window";
      elsif s.valid[slot(seq)] then
        error "multicast record duplicates a stored one";
      else
        assert offset(seq, s.highest) < HALF "multicast record below the highest seen";
        s.highest := seq;
        store(u, seq);
      endif;
    endif;
    settle_request_pointer(u);
  endalias;
  pop_port();
end;

-- A record ahead of the window stays at the port with ready low, but it is
-- seen: it becomes the highest sequence, which opens the wait and the request.
rule "feed record held"
  port_count > 0 & held_at_port(port[0].unit)
  & unit[port[0].unit].highest != port[0].seq
==>
begin
  assert offset(port[0].seq, unit[port[0].unit].highest) < HALF
         "held record below the highest seen";
  unit[port[0].unit].highest := port[0].seq;
end;

-- Gap-fill port

rule "gap fill record"
  gapfill_full
==>
var u: unit_t; seq: seq_t; d: seq_t;
begin
  u := gapfill.unit;
  seq := gapfill.seq;
  alias s: unit[u] do
    if !s.synced then
      error "gap fill for an unsynchronized unit";
    endif;
    d := offset(seq, s.expected);
    if d >= HALF then
      -- late, dropped
    elsif d >= WINDOW then
      error "gap fill ahead of the window";
    elsif s.valid[slot(seq)] then
      -- duplicate, dropped
      assert s.stored[slot(seq)] = seq "duplicate of a different sequence";
    else
      store(u, seq);
      settle_request_pointer(u);
    endif;
  endalias;
  gapfill_full := false;
  undefine gapfill;
end;

-- Gap requests

ruleset u: unit_t do
  rule "gap request posted"
    request_count(u) > 0 & queue_count < QUEUE_DEPTH
  ==>
  var count: count_t; first: seq_t;
  begin
    first := unit[u].requested_to;
    count := request_count(u);
    for i: 0..WINDOW-1 do
      if i < count then
        assert !observer[u].requested[stream_index(plus(first, i))]
               "sequence requested twice";
        observer[u].requested[stream_index(plus(first, i))] := true;
      endif;
    endfor;
    queue[queue_count].unit := u;
    queue[queue_count].first := first;
    queue[queue_count].count := count;
    queue_count := queue_count + 1;
    unit[u].requested_to := plus(first, count);
    settle_request_pointer(u);
  end;
end;

-- Head

ruleset u: unit_t do
  rule "head releases record"
    unit[u].synced & unit[u].valid[slot(unit[u].expected)]
  ==>
  var seq: seq_t;
  begin
    alias s: unit[u] do
      seq := s.stored[slot(s.expected)];
      assert seq = s.expected "released record is not the one stored for E";
      assert seq = observer[u].next "record released out of order";
      observer[u].next := plus(seq, 1);
      observer[u].after_marker := false;
      s.valid[slot(seq)] := false;
      undefine s.stored[slot(seq)];
      s.expected := plus(seq, 1);
      settle_request_pointer(u);
    endalias;
  end;

  -- The timer itself is not modelled: expiry can happen at any time in a wait.
  rule "gap timeout expires"
    waiting(u)
  ==>
  var target: seq_t; found: boolean; count: seq_t;
  begin
    alias s: unit[u] do
      found := false;
      for i: 1..WINDOW-1 do
        if !found & s.valid[slot(plus(s.expected, i))] then
          target := plus(s.expected, i);
          found := true;
        endif;
      endfor;
      if !found then
        target := port[0].seq;
      endif;
      count := offset(target, s.expected);

      -- marker checks
      assert !observer[u].after_marker "two markers in a row";
      assert s.expected = observer[u].next "marker does not start at the next sequence";
      assert count >= 1 "marker with no skipped sequence";
      for i: 0..HALF-1 do
        if i < count then
          assert !observer[u].delivered[stream_index(plus(s.expected, i))]
                 "marker skips a stored record";
        endif;
      endfor;
      observer[u].next := target;
      observer[u].after_marker := true;

      for i: 0..HALF-1 do
        if i < count & i < WINDOW then
          s.valid[slot(plus(s.expected, i))] := false;
          undefine s.stored[slot(plus(s.expected, i))];
        endif;
      endfor;
      s.expected := target;
      settle_request_pointer(u);
    endalias;
  end;
end;

-- End of traffic
rule "quiescent"
  forall u: unit_t do source[u] = STREAM endforall
  & port_count = 0 & queue_count = 0 & !engine_busy & !gapfill_full
  & forall u: unit_t do
      forall i: slot_t do !unit[u].valid[i] endforall
    endforall
==>
begin
end;

startstate
begin
  for u: unit_t do
    source[u] := 0;
    unit[u].synced := false;
    undefine unit[u].expected;
    undefine unit[u].highest;
    undefine unit[u].requested_to;
    for i: slot_t do
      unit[u].valid[i] := false;
      undefine unit[u].stored[i];
    endfor;
    observer[u].started := false;
    undefine observer[u].next;
    observer[u].after_marker := false;
    for k: index_t do
      observer[u].delivered[k] := false;
      observer[u].requested[k] := false;
    endfor;
  endfor;
  undefine port;
  port_count := 0;
  undefine queue;
  queue_count := 0;
  engine_busy := false;
  undefine engine;
  gapfill_full := false;
  undefine gapfill;
end;

-- Checks

-- Never drop a request: every sequence between E and the request pointer
-- has been requested, has arrived, or waits at the port.
invariant "missing sequences below the request pointer were requested"
  forall u: unit_t do
    unit[u].synced ->
      forall i: 0..HALF-1 do
        i < offset(unit[u].requested_to, unit[u].expected)
        & offset(plus(unit[u].expected, i), FIRST_SEQ) < STREAM
        ->
        observer[u].requested[stream_index(plus(unit[u].expected, i))]
        | observer[u].delivered[stream_index(plus(unit[u].expected, i))]
        | (port_count > 0 & port[0].unit = u
           & port[0].seq = plus(unit[u].expected, i))
      endforall
  endforall;

invariant "request pointer stays within reach"
  forall u: unit_t do
    unit[u].synced -> offset(unit[u].requested_to, unit[u].expected) <= WINDOW
  endforall;

invariant "window holds only its own sequences"
  forall u: unit_t do
    forall i: slot_t do
      unit[u].valid[i] ->
        offset(unit[u].stored[i], unit[u].expected) < WINDOW
        & slot(unit[u].stored[i]) = i
    endforall
  endforall;

liveness "traffic can always drain"
  forall u: unit_t do source[u] = STREAM endforall
  & port_count = 0 & queue_count = 0 & !engine_busy & !gapfill_full
  & forall u: unit_t do
      forall i: slot_t do !unit[u].valid[i] endforall
    endforall;

cover "record held over an empty window"
  exists u: unit_t do
    held_at_port(u) & !stored_after_expected(u)
    & !unit[u].valid[slot(unit[u].expected)]
  endexists;

cover "gap fill duplicates a stored record"
  gapfill_full & unit[gapfill.unit].synced
  & offset(gapfill.seq, unit[gapfill.unit].expected) < WINDOW
  & unit[gapfill.unit].valid[slot(gapfill.seq)];

cover "gap fill arrives late"
  gapfill_full & unit[gapfill.unit].synced
  & offset(gapfill.seq, unit[gapfill.unit].expected) >= HALF;

cover "request refused by a full queue"
  exists u: unit_t do
    request_count(u) > 0 & queue_count = QUEUE_DEPTH
  endexists;

cover "marker skips past a held record's gap"
  exists u: unit_t do waiting(u) & held_at_port(u) endexists;
