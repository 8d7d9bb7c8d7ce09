-- Itasca-SEQ checker, head and merge, one rule firing per clk_m cycle

-- Two units on their own feed ports. A window of four is the smallest power of
-- two in which a record two ahead of E can be stored (finding R4). A record
-- held at the port behind a missing one needs a stream of five at that window,
-- which does not finish in five minutes, so the model also runs at a window of
-- two, where three records suffice (make substitutes the constant). Each unit
-- starts synchronized with its first record already released at timestamp 0,
-- so that it has a last released timestamp. Timestamps are 0 and 1.
const
  UNITS: 2;
  SEQ_SPACE: 16;
  HALF: 8;
  WINDOW: 4;
  STREAM: 3;
  FIRST_SEQ: 15;
  TS_MAX: 1;
  PREFETCH: 2;

type
  unit_t: 0..UNITS-1;
  seq_t: 0..SEQ_SPACE-1;
  slot_t: 0..WINDOW-1;
  index_t: 0..STREAM-1;
  position_t: 0..STREAM;
  ts_t: 0..TS_MAX;
  depth_t: 0..PREFETCH;

  entry_t: record
    seq: seq_t;
    ts: ts_t;
  end;

  unit_state_t: record
    -- shared unit state
    expected: seq_t;
    highest: seq_t;
    requested_to: seq_t;
    valid: array [slot_t] of boolean;
    window: array [slot_t] of entry_t;
    last_ts: ts_t;

    -- feed port register
    port_full: boolean;
    port: entry_t;

    -- checker write stage
    feed_write_full: boolean;
    feed_write: entry_t;
    fill_write_full: boolean;
    fill_write: entry_t;

    -- head
    read_next: seq_t;
    read_full: boolean;
    read: entry_t;
    prefetch_count: depth_t;
    prefetch: array [0..PREFETCH-1] of entry_t;
    marker_full: boolean;
    marker_first: seq_t;
    marker_count: 1..HALF;
  end;

  observer_t: record
    seen: seq_t;
    next: seq_t;
    after_marker: boolean;
    delivered: array [index_t] of boolean;
  end;

var
  -- venue and the TCP engine
  sent: array [unit_t] of position_t;
  venue_ts: array [unit_t] of ts_t;
  record_ts: array [unit_t] of array [index_t] of ts_t;
  gapfill_full: boolean;
  gapfill_unit: unit_t;
  gapfill: entry_t;
  queue_full: boolean;
  queue_unit: unit_t;
  queue_first: seq_t;
  queue_count: 1..WINDOW;
  engine_busy: boolean;
  engine_unit: unit_t;
  engine_first: seq_t;
  engine_count: 1..WINDOW;

  -- block
  unit: array [unit_t] of unit_state_t;
  picked_last: boolean;
  picked_unit: unit_t;
  mask_active: boolean;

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

-- unit conditions, all on the state at the start of the cycle

function held_at_port(u: unit_t): boolean;
var d: seq_t;
begin
  if !unit[u].port_full then
    return false;
  endif;
  d := offset(unit[u].port.seq, unit[u].expected);
  return d >= WINDOW & d < HALF;
end;

function stored_after(u: unit_t; first: 0..WINDOW): boolean;
begin
  for i: 1..WINDOW-1 do
    if i >= first & unit[u].valid[slot(plus(unit[u].expected, i))] then
      return true;
    endif;
  endfor;
  return false;
end;

function present(u: unit_t): boolean;
begin
  return unit[u].marker_full | unit[u].prefetch_count > 0;
end;

function head_ts(u: unit_t): ts_t;
begin
  if unit[u].marker_full then
    return unit[u].last_ts;
  endif;
  return unit[u].prefetch[0].ts;
end;

function waiting(u: unit_t): boolean;
begin
  return !unit[u].marker_full
       & !unit[u].valid[slot(unit[u].expected)]
       & (stored_after(u, 1) | held_at_port(u));
end;

-- A unit holds the merge back while its head is empty and it has seen a
-- record at or beyond E: it waits on a gap, or its record at E is still on
-- its way from the port or the window. Only an idle unit holds nothing back.
function holds(u: unit_t): boolean;
begin
  return !present(u) & offset(unit[u].highest, unit[u].expected) < HALF;
end;

-- Look-ahead flag of the head: after its pick in this cycle the head would
-- be empty while the unit is not idle. The registered hold status cannot see
-- the pick, so the merge masks every other head for one cycle.
function lookahead(u: unit_t): boolean;
var loaded: boolean; after: seq_t;
begin
  if unit[u].marker_full then
    loaded := unit[u].prefetch_count > 0 | unit[u].read_full;
    after := unit[u].expected;
  else
    loaded := unit[u].prefetch_count > 1
            | (unit[u].prefetch_count = 1 & unit[u].read_full);
    after := plus(unit[u].expected, 1);
  endif;
  return !loaded & offset(unit[u].highest, after) < HALF;
end;

-- Registered hold status. A unit picked in the last cycle still counts as
-- present, because its registers were loaded before the pick was known.
function holds_registered(u: unit_t): boolean;
begin
  if picked_last & picked_unit = u then
    return false;
  endif;
  return holds(u);
end;

function eligible(u: unit_t): boolean;
begin
  if !present(u) then
    return false;
  endif;
  if mask_active & picked_unit != u then
    return false;
  endif;
  for w: unit_t do
    if w != u & holds_registered(w) & head_ts(u) >= unit[w].last_ts then
      return false;
    endif;
  endfor;
  return true;
end;

-- gap requests
function request_count(s: unit_state_t): 0..SEQ_SPACE-1;
var last: seq_t; d: seq_t;
begin
  if offset(s.highest, s.expected) >= HALF then
    return 0;
  endif;
  if offset(s.highest, s.expected) < WINDOW then
    last := s.highest;
  else
    last := plus(s.expected, WINDOW);
  endif;
  d := offset(last, s.requested_to);
  if d > WINDOW then
    return 0;
  endif;
  return d;
end;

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

-- One clk_m cycle. The arguments are the cycle's free inputs: what the venue
-- does on one feed port, what the TCP engine does, and which waiting unit's
-- timeout expires. Every decision reads the state at the start of the cycle.
procedure cycle(venue_unit: unit_t; venue_action: 0..4; engine_action: 0..2;
                expire: 0..UNITS);
var
  start: array [unit_t] of unit_state_t;
  pick_found: boolean;
  pick: unit_t;
  pick_ts: ts_t;
  picked_flag: boolean;
  target: seq_t;
  found: boolean;
  skip: 0..HALF;
  d: seq_t;
  posted: boolean;
  engine_take: boolean;
  index: index_t;
  in_flight: 0..PREFETCH+1;
  feed_stored: boolean;
begin
  -- merge pick
  pick_found := false;
  for u: unit_t do
    if eligible(u) then
      if !pick_found | head_ts(u) < pick_ts then
        pick := u;
        pick_ts := head_ts(u);
        pick_found := true;
      endif;
    endif;
  endfor;
  picked_flag := false;
  if pick_found then
    picked_flag := lookahead(pick);
  endif;

  -- The hold rule is checked on what each unit had seen at the start of the
  -- previous cycle, which is as fresh as registered eligibility can be.
  if pick_found then
    for w: unit_t do
      if w != pick & !present(w)
         & offset(observer[w].seen, unit[w].expected) < HALF then
        assert pick_ts < unit[w].last_ts "record passed a holding unit";
      endif;
    endfor;
  endif;

  start := unit;
  engine_take := !engine_busy & queue_full;

  -- release
  if pick_found then
    alias s: unit[pick] do
      if start[pick].marker_full then
        assert !observer[pick].after_marker "two markers in a row";
        assert start[pick].marker_first = observer[pick].next
               "marker does not start at the next sequence";
        for i: 0..HALF-1 do
          if i < start[pick].marker_count then
            assert !observer[pick].delivered[stream_index(plus(start[pick].marker_first, i))]
                   "marker skips a stored record";
          endif;
        endfor;
        observer[pick].next := plus(start[pick].marker_first, start[pick].marker_count);
        observer[pick].after_marker := true;
        s.marker_full := false;
        undefine s.marker_first;
        undefine s.marker_count;
      else
        assert start[pick].prefetch[0].seq = start[pick].expected
               "head record is not the one at E";
        assert start[pick].prefetch[0].seq = observer[pick].next
               "record released out of order";
        index := stream_index(start[pick].prefetch[0].seq);
        assert start[pick].prefetch[0].ts = record_ts[pick][index]
               "released record is not the one stored";
        observer[pick].next := plus(start[pick].prefetch[0].seq, 1);
        observer[pick].after_marker := false;
        s.last_ts := start[pick].prefetch[0].ts;
        s.valid[slot(start[pick].expected)] := false;
        undefine s.window[slot(start[pick].expected)];
        s.expected := plus(start[pick].expected, 1);
        for i: 0..PREFETCH-2 do
          if i + 1 < start[pick].prefetch_count then
            s.prefetch[i] := start[pick].prefetch[i + 1];
          endif;
        endfor;
        undefine s.prefetch[start[pick].prefetch_count - 1];
        s.prefetch_count := start[pick].prefetch_count - 1;
      endif;
    endalias;
  endif;

  for u: unit_t do
    alias s: unit[u]; p: start[u] do

      -- read data into the prefetch
      if p.read_full then
        s.prefetch[s.prefetch_count] := p.read;
        s.prefetch_count := s.prefetch_count + 1;
        s.read_full := false;
        undefine s.read;
      endif;

      -- read issue
      if p.read_full then
        in_flight := p.prefetch_count + 1;
      else
        in_flight := p.prefetch_count;
      endif;
      if p.valid[slot(p.read_next)]
         & offset(p.read_next, p.expected) < WINDOW
         & in_flight < PREFETCH then
        assert p.window[slot(p.read_next)].seq = p.read_next
               "window slot holds another sequence";
        s.read := p.window[slot(p.read_next)];
        s.read_full := true;
        s.read_next := plus(p.read_next, 1);
      endif;

      -- write stage, multicast first
      feed_stored := false;
      if p.feed_write_full then
        d := offset(p.feed_write.seq, p.expected);
        if d >= HALF then
          -- late, dropped: a skip passed it on its way from the port
        elsif d >= WINDOW then
          error "multicast record ahead at the write stage";
        elsif p.valid[slot(p.feed_write.seq)] then
          error "multicast record duplicates a stored one";
        else
          s.valid[slot(p.feed_write.seq)] := true;
          s.window[slot(p.feed_write.seq)] := p.feed_write;
          feed_stored := true;
          observer[u].delivered[stream_index(p.feed_write.seq)] := true;
        endif;
        s.feed_write_full := false;
        undefine s.feed_write;
      endif;

      if p.fill_write_full then
        d := offset(p.fill_write.seq, p.expected);
        if d >= HALF then
          -- late, dropped
        elsif d >= WINDOW then
          error "gap fill ahead at the write stage";
        elsif p.valid[slot(p.fill_write.seq)]
              | (feed_stored & p.feed_write.seq = p.fill_write.seq) then
          -- duplicate, dropped
        else
          s.valid[slot(p.fill_write.seq)] := true;
          s.window[slot(p.fill_write.seq)] := p.fill_write;
          observer[u].delivered[stream_index(p.fill_write.seq)] := true;
        endif;
        s.fill_write_full := false;
        undefine s.fill_write;
      endif;

      -- feed port to the write stage
      if p.port_full then
        d := offset(p.port.seq, p.expected);
        if d >= HALF then
          error "multicast record behind the window at the port";
        elsif d < WINDOW then
          s.feed_write := p.port;
          s.feed_write_full := true;
          s.port_full := false;
          undefine s.port;
        endif;
      endif;

      -- The skip runs after the stores of this cycle, so it clears a bit that
      -- a write stage sets in the same cycle, and that store counts as late.
      if expire = u then
        found := false;
        for i: 1..WINDOW-1 do
          if !found & p.valid[slot(plus(p.expected, i))] then
            target := plus(p.expected, i);
            found := true;
          endif;
        endfor;
        if !found then
          target := p.port.seq;
        endif;
        skip := offset(target, p.expected);
        for i: 0..HALF-1 do
          if i < skip & i < WINDOW then
            s.valid[slot(plus(p.expected, i))] := false;
            undefine s.window[slot(plus(p.expected, i))];
          endif;
        endfor;
        for i: 0..HALF-1 do
          if i < skip then
            assert i >= WINDOW | !p.valid[slot(plus(p.expected, i))]
                   "skip passes a stored record";
            observer[u].delivered[stream_index(plus(p.expected, i))] := false;
          endif;
        endfor;
        s.marker_full := true;
        s.marker_first := p.expected;
        s.marker_count := skip;
        s.expected := target;
        s.read_next := target;
      endif;
    endalias;
  endfor;

  -- gap-fill port to the write stage
  if gapfill_full then
    alias p: start[gapfill_unit] do
      d := offset(gapfill.seq, p.expected);
      if d >= HALF then
        -- late, dropped
      elsif d >= WINDOW then
        error "gap fill ahead of the window";
      else
        unit[gapfill_unit].fill_write := gapfill;
        unit[gapfill_unit].fill_write_full := true;
      endif;
    endalias;
    gapfill_full := false;
    undefine gapfill_unit;
    undefine gapfill;
  endif;

  -- TCP engine
  if engine_busy & engine_action != 0 then
    if engine_action = 1 then
      gapfill_full := true;
      gapfill_unit := engine_unit;
      gapfill.seq := engine_first;
      gapfill.ts := record_ts[engine_unit][stream_index(engine_first)];
    endif;
    if engine_count = 1 then
      engine_busy := false;
      undefine engine_unit;
      undefine engine_first;
      undefine engine_count;
    else
      engine_first := plus(engine_first, 1);
      engine_count := engine_count - 1;
    endif;
  endif;
  if engine_take then
    engine_busy := true;
    engine_unit := queue_unit;
    engine_first := queue_first;
    engine_count := queue_count;
    queue_full := false;
    undefine queue_unit;
    undefine queue_first;
    undefine queue_count;
  endif;

  -- gap request, lower unit first
  posted := false;
  for u: unit_t do
    if !posted & !queue_full & request_count(start[u]) > 0 then
      queue_full := true;
      queue_unit := u;
      queue_first := start[u].requested_to;
      queue_count := request_count(start[u]);
      unit[u].requested_to := plus(start[u].requested_to, request_count(start[u]));
      posted := true;
    endif;
  endfor;

  -- venue
  if venue_action != 0 then
    alias s: unit[venue_unit] do
      if venue_action = 2 | venue_action = 4 then
        if venue_ts[venue_unit] < TS_MAX then
          venue_ts[venue_unit] := venue_ts[venue_unit] + 1;
        endif;
      endif;
      record_ts[venue_unit][sent[venue_unit]] := venue_ts[venue_unit];
      if venue_action <= 2 then
        s.port_full := true;
        s.port.seq := plus(FIRST_SEQ, sent[venue_unit]);
        s.port.ts := venue_ts[venue_unit];
        s.highest := s.port.seq;
      endif;
      sent[venue_unit] := sent[venue_unit] + 1;
    endalias;
  endif;

  for u: unit_t do
    settle_request_pointer(u);
  endfor;

  for u: unit_t do
    observer[u].seen := start[u].highest;
  endfor;

  -- merge registers
  picked_last := pick_found;
  if pick_found then
    picked_unit := pick;
  else
    undefine picked_unit;
  endif;
  mask_active := picked_flag;
end;

ruleset venue_unit: unit_t; venue_action: 0..4; engine_action: 0..2;
        expire: 0..UNITS do
  rule "clock"
    (venue_action = 0 -> venue_unit = 0)
    & (venue_action != 0 -> sent[venue_unit] < STREAM)
    & (venue_action = 1 | venue_action = 2 ->
       !unit[venue_unit].port_full
       | offset(unit[venue_unit].port.seq, unit[venue_unit].expected) < WINDOW)
    & (engine_action != 0 -> engine_busy)
    & (expire < UNITS -> waiting(expire))
  ==>
  begin
    cycle(venue_unit, venue_action, engine_action, expire);
  end;
end;

startstate
begin
  for u: unit_t do
    sent[u] := 0;
    venue_ts[u] := 0;
    undefine record_ts[u];
    alias s: unit[u] do
      s.expected := FIRST_SEQ;
      s.highest := plus(FIRST_SEQ, SEQ_SPACE - 1);
      s.requested_to := FIRST_SEQ;
      for i: slot_t do
        s.valid[i] := false;
      endfor;
      undefine s.window;
      s.last_ts := 0;
      s.port_full := false;
      undefine s.port;
      s.feed_write_full := false;
      undefine s.feed_write;
      s.fill_write_full := false;
      undefine s.fill_write;
      s.read_next := FIRST_SEQ;
      s.read_full := false;
      undefine s.read;
      s.prefetch_count := 0;
      undefine s.prefetch;
      s.marker_full := false;
      undefine s.marker_first;
      undefine s.marker_count;
    endalias;
    observer[u].seen := unit[u].highest;
    observer[u].next := FIRST_SEQ;
    observer[u].after_marker := false;
    for k: index_t do
      observer[u].delivered[k] := false;
    endfor;
  endfor;
  gapfill_full := false;
  undefine gapfill_unit;
  undefine gapfill;
  queue_full := false;
  undefine queue_unit;
  undefine queue_first;
  undefine queue_count;
  engine_busy := false;
  undefine engine_unit;
  undefine engine_first;
  undefine engine_count;
  picked_last := false;
  undefine picked_unit;
  mask_active := false;
end;

-- Checks

invariant "request pointer stays within reach"
  forall u: unit_t do
    offset(unit[u].requested_to, unit[u].expected) <= WINDOW
  endforall;

invariant "window holds only its own sequences"
  forall u: unit_t do
    forall i: slot_t do
      unit[u].valid[i] ->
        offset(unit[u].window[i].seq, unit[u].expected) < WINDOW
        & slot(unit[u].window[i].seq) = i
    endforall
  endforall;

invariant "head reads stay inside the window"
  forall u: unit_t do
    offset(unit[u].read_next, unit[u].expected) <= WINDOW
  endforall;

liveness "traffic can always drain"
  forall u: unit_t do
    sent[u] = STREAM & !unit[u].port_full & !unit[u].feed_write_full
    & !unit[u].fill_write_full & !unit[u].read_full
    & unit[u].prefetch_count = 0 & !unit[u].marker_full
    & forall i: slot_t do !unit[u].valid[i] endforall
  endforall
  & !gapfill_full & !queue_full & !engine_busy;

cover "look-ahead mask after a pick"
  mask_active;

cover "head with a gap behind it"
  exists u: unit_t do
    present(u) & !unit[u].marker_full
    & !unit[u].valid[slot(plus(unit[u].expected, 1))]
    & offset(unit[u].highest, unit[u].expected) > 1
    & offset(unit[u].highest, unit[u].expected) < HALF
  endexists;

cover "gap fill written in the cycle its unit skips"
  exists u: unit_t do
    unit[u].fill_write_full & waiting(u)
    & offset(unit[u].fill_write.seq, unit[u].expected) < WINDOW
  endexists;

cover "unit holds while its record at E is read"
  exists u: unit_t do
    holds(u) & unit[u].valid[slot(unit[u].expected)]
  endexists;

cover "unit holds while its record at E is in the write stage"
  exists u: unit_t do
    holds(u) & unit[u].feed_write_full
    & unit[u].feed_write.seq = unit[u].expected
  endexists;
