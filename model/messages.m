-- Itasca-SEQ sequence recovery, message level

-- Two units share one feed port, so a record held ahead of the window also
-- blocks the other unit. The sequence space is cut to 16 and the window to 2,
-- which keeps every offset class (stored, ahead, late) reachable. Each stream
-- starts at 14 so that it wraps. The venue can delay one record at a time and
-- send it after later ones, which is the only way a record can land inside a
-- run that has been found but not yet posted.
const
  UNITS: 2;
  SEQ_SPACE: 16;
  HALF: 8;
  WINDOW: 2;
  STREAM: 4;
  FIRST_SEQ: 14;
  PORT_DEPTH: 1;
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
    delayed: boolean;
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
    cursor: seq_t;
    valid: array [slot_t] of boolean;
    stored: array [slot_t] of seq_t;
    run_pending: boolean;
    run_first: seq_t;
    run_count: count_t;
  end;

  observer_t: record
    next: seq_t;
    after_marker: boolean;
    delivered: array [index_t] of boolean;
    requested: array [index_t] of boolean;
  end;

var
  -- venue side
  source: array [unit_t] of position_t;
  delayed_full: boolean;
  delayed: record_t;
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

-- request bounds: the walker steps over stored records up to min(H + 1, E + W)
-- and ends a run no later than min(H, E + W)
function request_reach(u: unit_t): seq_t;
begin
  if offset(plus(unit[u].highest, 1), unit[u].expected) <= WINDOW then
    return plus(unit[u].highest, 1);
  endif;
  return plus(unit[u].expected, WINDOW);
end;

function request_limit(u: unit_t): seq_t;
begin
  if offset(unit[u].highest, unit[u].expected) >= HALF then
    return unit[u].expected;
  elsif offset(unit[u].highest, unit[u].expected) < WINDOW then
    return unit[u].highest;
  endif;
  return plus(unit[u].expected, WINDOW);
end;

-- The walker looks at the bitmap by address only, as the hardware does.
function stored_at(u: unit_t; seq: seq_t): boolean;
begin
  return unit[u].valid[slot(seq)];
end;

function walker_idle(u: unit_t): boolean;
begin
  return unit[u].cursor = request_reach(u)
       | (unit[u].cursor = request_limit(u) & !stored_at(u, unit[u].cursor));
end;

-- first stored or held record above the cursor, or the limit
function run_end(u: unit_t): seq_t;
var seq: seq_t;
begin
  for i: 1..WINDOW do
    seq := plus(unit[u].cursor, i);
    if offset(seq, unit[u].cursor) >= offset(request_limit(u), unit[u].cursor) then
      return request_limit(u);
    endif;
    if stored_at(u, seq) then
      return seq;
    endif;
  endfor;
  return request_limit(u);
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

procedure push_port(r: record_t);
begin
  port[port_count] := r;
  port_count := port_count + 1;
end;

procedure pop_port();
begin
  for i: 0..PORT_DEPTH-1 do
    if i + 1 < port_count then
      port[i] := port[(i + 1) % PORT_DEPTH];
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
  var r: record_t;
  begin
    r.unit := u;
    r.seq := plus(FIRST_SEQ, source[u]);
    r.delayed := false;
    push_port(r);
    source[u] := source[u] + 1;
  end;

  rule "multicast loss"
    source[u] < STREAM
  ==>
  begin
    source[u] := source[u] + 1;
  end;

  rule "multicast delay"
    source[u] < STREAM & !delayed_full
  ==>
  begin
    delayed.unit := u;
    delayed.seq := plus(FIRST_SEQ, source[u]);
    delayed.delayed := true;
    delayed_full := true;
    source[u] := source[u] + 1;
  end;
end;

rule "delayed multicast send"
  delayed_full & port_count < PORT_DEPTH
==>
begin
  push_port(delayed);
  delayed_full := false;
  undefine delayed;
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
  gapfill.delayed := false;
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

-- Only a delayed record may arrive late or as a duplicate of its gap-fill copy.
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
      s.cursor := seq;
      for i: slot_t do
        s.valid[i] := false;
      endfor;
      observer[u].next := seq;
      observer[u].after_marker := false;
      store(u, seq);
    else
      d := offset(seq, s.expected);
      if d >= HALF then
        assert port[0].delayed "multicast record behind the window";
      elsif s.valid[slot(seq)] then
        assert port[0].delayed "multicast record duplicates a stored one";
      else
        assert port[0].delayed | offset(seq, s.highest) < HALF
               "multicast record below the highest seen";
        if offset(seq, s.highest) < HALF then
          s.highest := seq;
        endif;
        store(u, seq);
      endif;
    endif;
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
  if offset(port[0].seq, unit[port[0].unit].highest) < HALF then
    unit[port[0].unit].highest := port[0].seq;
  endif;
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
    endif;
  endalias;
  gapfill_full := false;
  undefine gapfill;
end;

-- Gap requests

ruleset u: unit_t do
  rule "request walker steps over stored records"
    unit[u].synced & !unit[u].run_pending & !walker_idle(u)
    & stored_at(u, unit[u].cursor)
  ==>
  var seq: seq_t; found: boolean;
  begin
    alias s: unit[u] do
      found := false;
      for i: 1..WINDOW do
        seq := plus(s.cursor, i);
        if !found & (seq = request_reach(u) | !stored_at(u, seq)) then
          s.cursor := seq;
          found := true;
        endif;
      endfor;
      assert found "request walker found no end";
    endalias;
  end;

  -- A run ends at the first stored or held record above it, or at the window
  -- end. Only sequences that were lost or delayed can be in it.
  rule "request walker finds a run"
    unit[u].synced & !unit[u].run_pending & !walker_idle(u)
    & !stored_at(u, unit[u].cursor)
  ==>
  var count: seq_t;
  begin
    alias s: unit[u] do
      count := offset(run_end(u), s.cursor);
      assert count >= 1 & count <= WINDOW "request count out of range";
      for i: 0..WINDOW-1 do
        if i < count then
          assert offset(plus(s.cursor, i), s.expected) < WINDOW
                 "request run covers a released sequence";
          assert !observer[u].delivered[stream_index(plus(s.cursor, i))]
                 "request run covers a stored sequence";
          assert !observer[u].requested[stream_index(plus(s.cursor, i))]
                 "request run covers a requested sequence";
        endif;
      endfor;
      s.run_pending := true;
      s.run_first := s.cursor;
      s.run_count := count;
      s.cursor := run_end(u);
    endalias;
  end;

  rule "gap request posted"
    unit[u].run_pending & queue_count < QUEUE_DEPTH
  ==>
  begin
    alias s: unit[u] do
      for i: 0..WINDOW-1 do
        if i < s.run_count then
          assert !observer[u].requested[stream_index(plus(s.run_first, i))]
                 "sequence requested twice";
          observer[u].requested[stream_index(plus(s.run_first, i))] := true;
        endif;
      endfor;
      queue[queue_count].unit := u;
      queue[queue_count].first := s.run_first;
      queue[queue_count].count := s.run_count;
      queue_count := queue_count + 1;
      s.run_pending := false;
      undefine s.run_first;
      undefine s.run_count;
    endalias;
  end;
end;

-- Head

-- After a skip the cursor comes up to E, and a run found below E is withdrawn.
procedure follow_expected(u: unit_t);
begin
  alias s: unit[u] do
    if s.run_pending & offset(s.run_first, s.expected) >= HALF then
      s.run_pending := false;
      s.cursor := s.expected;
      undefine s.run_first;
      undefine s.run_count;
    endif;
    if offset(s.cursor, s.expected) >= HALF then
      s.cursor := s.expected;
    endif;
  endalias;
end;

ruleset u: unit_t do
  -- The walker needs one edge to step over a stored record and the head at
  -- least four to read and release it, so a release never overtakes a walker
  -- that is free to step.
  rule "head releases record"
    unit[u].synced & unit[u].valid[slot(unit[u].expected)]
    & (unit[u].cursor = unit[u].expected -> unit[u].run_pending)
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
      follow_expected(u);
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
      follow_expected(u);
    endalias;
  end;
end;

-- End of traffic
function drained(): boolean;
begin
  return forall u: unit_t do source[u] = STREAM endforall
       & !delayed_full & port_count = 0 & queue_count = 0 & !engine_busy
       & !gapfill_full
       & forall u: unit_t do
           !unit[u].run_pending
           & forall i: slot_t do !unit[u].valid[i] endforall
         endforall;
end;

rule "quiescent"
  drained()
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
    undefine unit[u].cursor;
    for i: slot_t do
      unit[u].valid[i] := false;
      undefine unit[u].stored[i];
    endfor;
    unit[u].run_pending := false;
    undefine unit[u].run_first;
    undefine unit[u].run_count;
    undefine observer[u].next;
    observer[u].after_marker := false;
    for k: index_t do
      observer[u].delivered[k] := false;
      observer[u].requested[k] := false;
    endfor;
  endfor;
  delayed_full := false;
  undefine delayed;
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

invariant "request pointer never below E"
  forall u: unit_t do
    unit[u].synced -> offset(unit[u].cursor, unit[u].expected) <= WINDOW
  endforall;

-- A record stored after its run was found is still covered by the request,
-- but E may not pass the start of a run that has not been posted.
invariant "pending request covers no released sequence"
  forall u: unit_t do
    unit[u].run_pending ->
      offset(unit[u].run_first, unit[u].expected) < WINDOW
  endforall;

-- Never drop a request: every sequence between E and the request pointer
-- has been requested, lies in the pending run, has arrived, or waits at the
-- port.
invariant "missing sequences below the request pointer were requested"
  forall u: unit_t do
    unit[u].synced ->
      forall i: 0..HALF-1 do
        i < offset(unit[u].cursor, unit[u].expected)
        & offset(unit[u].cursor, unit[u].expected) <= WINDOW
        & offset(plus(unit[u].expected, i), FIRST_SEQ) < STREAM
        ->
        observer[u].requested[stream_index(plus(unit[u].expected, i))]
        | observer[u].delivered[stream_index(plus(unit[u].expected, i))]
        | (unit[u].run_pending
           & offset(plus(unit[u].expected, i), unit[u].run_first)
             < unit[u].run_count)
        | (port_count > 0 & port[0].unit = u
           & port[0].seq = plus(unit[u].expected, i))
      endforall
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
  drained();

cover "record held over an empty window"
  exists u: unit_t do
    held_at_port(u) & !stored_after_expected(u)
    & !unit[u].valid[slot(unit[u].expected)]
  endexists;

cover "record stored inside a run not yet posted"
  exists u: unit_t do
    unit[u].run_pending
    & exists i: slot_t do
        i < unit[u].run_count & unit[u].valid[slot(plus(unit[u].run_first, i))]
      endexists
  endexists;

cover "gap fill duplicates a stored record"
  gapfill_full & unit[gapfill.unit].synced
  & offset(gapfill.seq, unit[gapfill.unit].expected) < WINDOW
  & unit[gapfill.unit].valid[slot(gapfill.seq)];

cover "gap fill arrives late"
  gapfill_full & unit[gapfill.unit].synced
  & offset(gapfill.seq, unit[gapfill.unit].expected) >= HALF;

cover "request waits for a full queue"
  exists u: unit_t do
    unit[u].run_pending & queue_count = QUEUE_DEPTH
  endexists;

cover "delayed record arrives behind the window"
  port_count > 0 & port[0].delayed & unit[port[0].unit].synced
  & offset(port[0].seq, unit[port[0].unit].expected) >= HALF;

cover "marker skips past a held record's gap"
  exists u: unit_t do waiting(u) & held_at_port(u) endexists;
