-- Itasca-SEQ checker, head and merge, one rule firing per clk_m cycle

-- Two units on their own feed ports. A window of four is the smallest power of
-- two in which a record two ahead of E can be stored (finding R4). A record
-- held at the port behind a missing one needs a stream of five at that window,
-- which does not finish in five minutes, so the model also runs at a window of
-- two, where three records suffice (make substitutes the constant). Each unit
-- starts synchronized with its first record already released at timestamp 0,
-- so that it has a last released timestamp. Timestamps are 0 and 1. The TCP
-- engine may return a lost record inside its unit's window at any time once a
-- later record is stored or held, which stands in for the gap requests that the
-- message model checks. Drain is proved by the message model only, because the
-- proof does not finish here in five minutes.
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
    valid: array [slot_t] of boolean;
    window: array [slot_t] of entry_t;
    last_ts: ts_t;

    -- feed port register
    port_full: boolean;
    port_held: boolean;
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

    -- hold state
    active: boolean;
    hold_age: 0..3;
    hold_by_pick: boolean;
  end;

  observer_t: record
    next: seq_t;
    after_marker: boolean;
    delivered: array [index_t] of boolean;
  end;

var
  -- venue and the TCP engine
  sent: array [unit_t] of position_t;
  venue_ts: array [unit_t] of ts_t;
  record_ts: array [unit_t] of array [index_t] of ts_t;
  lost: array [unit_t] of array [index_t] of boolean;
  gapfill_full: boolean;
  gapfill_unit: unit_t;
  gapfill: entry_t;

  -- block
  unit: array [unit_t] of unit_state_t;
  mask_active: boolean;
  opened: 0..2;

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
  if !unit[u].port_full | !unit[u].port_held then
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

function valid_count(u: unit_t): 0..WINDOW;
var count: 0..WINDOW;
begin
  count := 0;
  for i: slot_t do
    if unit[u].valid[i] then
      count := count + 1;
    endif;
  endfor;
  return count;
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

-- A wait opened by a store reaches the limit three edges later, and a hold
-- opened by a pick two edges later through the masked timestamp.
function in_limit(w: unit_t): boolean;
begin
  return unit[w].hold_age = 3 | (unit[w].hold_by_pick & unit[w].hold_age >= 2);
end;

function eligible(u: unit_t): boolean;
begin
  if !present(u) | mask_active | opened > 0 then
    return false;
  endif;
  for w: unit_t do
    if w != u & in_limit(w) & head_ts(u) >= unit[w].last_ts then
      return false;
    endif;
  endfor;
  return true;
end;

-- One clk_m cycle. The arguments are the cycle's free inputs: what the venue
-- does on one feed port, which lost record the TCP engine returns, and which
-- waiting unit's timeout expires. Every decision reads the state at the start
-- of the cycle.
procedure cycle(venue_unit: unit_t; venue_action: 0..4; fill_unit: unit_t;
                fill_index: 0..STREAM; expire: 0..UNITS);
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
  index: index_t;
  in_flight: 0..PREFETCH+1;
  feed_stored: boolean;
  arriving_not_expected: array [unit_t] of boolean;
  arriving_not_next: array [unit_t] of boolean;
  held_now: array [unit_t] of boolean;
  release: boolean;
  pending_after: boolean;
  active_next: boolean;
  hold_next: boolean;
  wait_opening: boolean;
  opening_any: boolean;
  next_ready: boolean;
  beyond_head: boolean;
  head_valid: array [unit_t] of boolean;
  wait_now: array [unit_t] of boolean;
  held: array [unit_t] of boolean;
  stored_count: array [unit_t] of 0..WINDOW;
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

  -- Hold rule: every other unit whose hold register was set during the cycle
  -- before the pick has a later last released timestamp.
  if pick_found then
    for w: unit_t do
      if w != pick & unit[w].hold_age > 0 then
        assert pick_ts < unit[w].last_ts "record passed a holding unit";
      endif;
    endfor;
  endif;

  start := unit;
  for u: unit_t do
    head_valid[u] := present(u);
    wait_now[u] := waiting(u);
    held[u] := held_at_port(u);
    stored_count[u] := valid_count(u);
  endfor;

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
      arriving_not_expected[u] := false;
      arriving_not_next[u] := false;
      held_now[u] := false;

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
          arriving_not_expected[u] := p.feed_write.seq != p.expected;
          arriving_not_next[u] := p.feed_write.seq != plus(p.expected, 1);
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
          arriving_not_expected[u] := arriving_not_expected[u]
                                    | p.fill_write.seq != p.expected;
          arriving_not_next[u] := arriving_not_next[u]
                                | p.fill_write.seq != plus(p.expected, 1);
        endif;
        s.fill_write_full := false;
        undefine s.fill_write;
      endif;

      -- feed port to the write stage, or held
      if p.port_full then
        d := offset(p.port.seq, p.expected);
        if d >= HALF then
          error "multicast record behind the window at the port";
        elsif d < WINDOW then
          s.feed_write := p.port;
          s.feed_write_full := true;
          s.port_full := false;
          s.port_held := false;
          undefine s.port;
        else
          s.port_held := true;
          held_now[u] := true;
          arriving_not_expected[u] := true;
          arriving_not_next[u] := true;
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

  -- look-ahead flag of the picked head, with this edge's arrivals
  picked_flag := false;
  if pick_found then
    alias p: start[pick] do
      if p.marker_full then
        next_ready := p.prefetch_count >= 1;
        beyond_head := stored_count[pick] != 0;
        picked_flag := !next_ready
                     & (beyond_head | held[pick] | arriving_not_expected[pick]);
      else
        next_ready := p.prefetch_count >= 2;
        beyond_head := stored_count[pick] > 1;
        picked_flag := !next_ready
                     & (beyond_head | held[pick] | arriving_not_next[pick]);
      endif;
    endalias;
  endif;

  -- hold registers
  opening_any := false;
  for u: unit_t do
    release := pick_found & pick = u & !start[u].marker_full;
    pending_after := stored_count[u] > 0 & !(release & stored_count[u] = 1)
                   | held[u] | held_now[u];
    if release then
      pending_after := pending_after | arriving_not_next[u];
    else
      pending_after := pending_after | arriving_not_expected[u];
    endif;
    wait_opening := !start[u].valid[slot(start[u].expected)]
                  & arriving_not_expected[u] & start[u].hold_age = 0;
    active_next := pending_after
                 & (start[u].active | head_valid[u] | wait_now[u] | wait_opening);
    hold_next := active_next
               & !unit[u].marker_full & unit[u].prefetch_count = 0;
    opening_any := opening_any | wait_opening;
    unit[u].active := active_next;
    if hold_next then
      if unit[u].hold_age = 0 then
        unit[u].hold_by_pick := pick_found & pick = u;
      endif;
      if unit[u].hold_age < 3 then
        unit[u].hold_age := unit[u].hold_age + 1;
      endif;
    else
      unit[u].hold_age := 0;
      unit[u].hold_by_pick := false;
    endif;
  endfor;
  if opening_any then
    opened := 2;
  elsif opened > 0 then
    opened := opened - 1;
  endif;

  -- gap-fill port to the write stage
  if gapfill_full then
    alias p: start[gapfill_unit] do
      d := offset(gapfill.seq, p.expected);
      if d >= HALF then
        -- late, dropped
      elsif d >= WINDOW then
        -- ahead, dropped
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
  if fill_index < STREAM then
    gapfill_full := true;
    gapfill_unit := fill_unit;
    gapfill.seq := plus(FIRST_SEQ, fill_index);
    gapfill.ts := record_ts[fill_unit][fill_index];
    lost[fill_unit][fill_index] := false;
  endif;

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
        s.port_held := false;
        s.port.seq := plus(FIRST_SEQ, sent[venue_unit]);
        s.port.ts := venue_ts[venue_unit];
      else
        lost[venue_unit][sent[venue_unit]] := true;
      endif;
      sent[venue_unit] := sent[venue_unit] + 1;
    endalias;
  endif;

  mask_active := picked_flag;
end;

ruleset venue_unit: unit_t; venue_action: 0..4; fill_unit: unit_t;
        fill_index: 0..STREAM; expire: 0..UNITS do
  rule "clock"
    (venue_action = 0 -> venue_unit = 0)
    & (venue_action != 0 -> sent[venue_unit] < STREAM)
    & (venue_action = 1 | venue_action = 2 ->
       !unit[venue_unit].port_full
       | offset(unit[venue_unit].port.seq, unit[venue_unit].expected) < WINDOW)
    & (fill_index = STREAM -> fill_unit = 0)
    & (fill_index < STREAM ->
       !gapfill_full & lost[fill_unit][fill_index]
       & offset(plus(FIRST_SEQ, fill_index), unit[fill_unit].expected) < WINDOW
       & (stored_after(fill_unit, 1) | held_at_port(fill_unit)))
    & (expire < UNITS -> waiting(expire))
  ==>
  begin
    cycle(venue_unit, venue_action, fill_unit, fill_index, expire);
  end;
end;

startstate
begin
  for u: unit_t do
    sent[u] := 0;
    venue_ts[u] := 0;
    undefine record_ts[u];
    for k: index_t do
      lost[u][k] := false;
    endfor;
    alias s: unit[u] do
      s.expected := FIRST_SEQ;
      for i: slot_t do
        s.valid[i] := false;
      endfor;
      undefine s.window;
      s.last_ts := 0;
      s.port_full := false;
      s.port_held := false;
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
      s.active := false;
      s.hold_age := 0;
      s.hold_by_pick := false;
    endalias;
    observer[u].next := FIRST_SEQ;
    observer[u].after_marker := false;
    for k: index_t do
      observer[u].delivered[k] := false;
    endfor;
  endfor;
  gapfill_full := false;
  undefine gapfill_unit;
  undefine gapfill;
  mask_active := false;
  opened := 0;
end;

-- Checks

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

cover "look-ahead mask after a pick"
  mask_active;

cover "picks blocked after a wait opened by a store"
  opened = 2;

cover "unit holds after a pick while its next record is read"
  exists u: unit_t do
    unit[u].hold_by_pick & unit[u].valid[slot(unit[u].expected)]
  endexists;

cover "idle unit reads its first record without holding"
  exists u: unit_t do
    !unit[u].active & unit[u].valid[slot(unit[u].expected)] & !present(u)
  endexists;

cover "gap fill written in the cycle its unit skips"
  exists u: unit_t do
    unit[u].fill_write_full & waiting(u)
    & offset(unit[u].fill_write.seq, unit[u].expected) < WINDOW
  endexists;

cover "waiting unit holds with its last released timestamp"
  exists u: unit_t do
    waiting(u) & unit[u].hold_age = 3
  endexists;
