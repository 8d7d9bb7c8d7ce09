// Reference model of the sequence rules, the merge rules and the counters
package itasca_seq_ref_pkg;

  typedef bit [127:0] record_t;
  typedef bit [31:0] seq_t;
  typedef bit [47:0] stamp_t;

  // counter order follows the register map
  typedef enum int {
    COUNT_FOREIGN,
    COUNT_LATE,
    COUNT_DUPLICATE,
    COUNT_AHEAD,
    COUNT_MARKER_IN,
    COUNT_DISABLED,
    COUNT_MARKERS,
    COUNT_GAPREQS,
    COUNT_EGRESS,
    COUNT_NONE
  } count_kind_e;

  localparam int COUNT_KINDS = 10;
  localparam int DROP_KINDS = 6;

  typedef bit [COUNT_KINDS-1:0] outcome_t;

  localparam outcome_t MAY_LATE = outcome_t'(1) << COUNT_LATE;
  localparam outcome_t MAY_DUPLICATE = outcome_t'(1) << COUNT_DUPLICATE;
  localparam outcome_t MAY_AHEAD = outcome_t'(1) << COUNT_AHEAD;
  localparam outcome_t MAY_DISABLED = outcome_t'(1) << COUNT_DISABLED;
  localparam outcome_t MAY_NONE = outcome_t'(1) << COUNT_NONE;

  // serial arithmetic, mod 2^32
  function automatic bit seq_before(seq_t a, seq_t b);
    seq_t difference;
    difference = b - a;
    return difference != 0 && difference[31] == 1'b0;
  endfunction

  function automatic stamp_t stamp_of(record_t record);
    return record[47:0];
  endfunction

  function automatic bit is_marker(record_t record);
    return record[127:120] == 8'hFF;
  endfunction

  // a record held by a unit, not yet released or skipped
  typedef struct {
    record_t record;
    realtime accepted;
    bit sure;
    bit behind_held;
    outcome_t fallback;
  } entry_t;

  typedef struct {
    seq_t first;
    seq_t count;
    realtime seen;
  } request_t;

  // realtime members are filled one by one, not through an assignment pattern
  function automatic entry_t make_entry(record_t record, realtime accepted, bit sure, outcome_t fallback);
    entry_t entry;
    entry.record = record;
    entry.accepted = accepted;
    entry.sure = sure;
    entry.behind_held = 0;
    entry.fallback = fallback;
    return entry;
  endfunction

  localparam longint NO_EDGE = -(64'd1 << 40);
  localparam longint NEVER = 64'd1 << 40;
  localparam longint LONG_AGO = NO_EDGE + 1;

  // one record on its way through a followed head, in clk_m edges
  typedef struct {
    seq_t seq;
    stamp_t stamp;
    longint taken;
    longint head;
    longint picked;
    longint after;
    longint issue;
    longint id;
    bit checked;
  } stage_t;

  // edges at which a unit's hold may be in the merge's limit
  typedef struct {
    longint first;
    longint last;
    stamp_t stamp;
  } hold_window_t;

  typedef struct {
    longint at;
    stamp_t stamp;
  } stamp_change_t;

  typedef struct {
    int unit;
    int waiting_unit;
    stamp_t stamp;
    stamp_t waiting_stamp;
    seq_t seq;
    longint position;
  } suspect_t;

  typedef struct {
    realtime from_time;
    realtime done_time;
    int value;
  } timeout_step_t;

  function automatic timeout_step_t timeout_step(realtime from_time, realtime done_time, int value);
    timeout_step_t step;
    step.from_time = from_time;
    step.done_time = done_time;
    step.value = value;
    return step;
  endfunction

  class itasca_seq_ref_unit;
    int unit;
    bit enabled;
    realtime stable_from;
    bit synced;
    bit draining;
    seq_t sync_seq;
    seq_t next_release;
    stamp_t last_stamp;
    bit after_marker;
    realtime current_since;
    realtime last_egress;
    realtime last_pick;
    realtime last_activity;
    realtime last_marker;
    entry_t stored[seq_t];
    realtime presented[seq_t];
    bit has_highest;
    seq_t highest;
    bit has_request;
    seq_t request_end;
    request_t requests[$];
    int released;
    int markers;

    // head pipeline, followed edge by edge while its timing is known
    bit followed;
    stage_t stages[$];
    hold_window_t holds[$];
    stamp_change_t stamp_changes[$];
    longint bank_busy_until;
    longint linger_until;
    longint last_pick_edge;

    // Stages are counted by id, so that dropping picked stages from the front
    // moves no pointer. The last three reads of each bank are kept for the
    // free entry test.
    longint front_id;
    longint next_id;
    longint waiting_id;
    longint resolved_id;
    longint last_issue;
    longint bank_reads[2][$];

    function new(int unit);
      this.unit = unit;
      enabled = 1;
      stable_from = 0;
      last_activity = 0;
      last_marker = 0;
      forget();
    endfunction

    function void forget();
      synced = 0;
      draining = 0;
      after_marker = 0;
      has_highest = 0;
      has_request = 0;
      last_pick = 0;
      stored.delete();
      presented.delete();
      requests.delete();
      stop_following();
      holds.delete();
      stamp_changes.delete();
      last_pick_edge = NO_EDGE;
    endfunction

    function void stop_following();
      followed = 0;
      stages.delete();
      front_id = next_id;
      waiting_id = next_id;
      resolved_id = next_id;
      last_issue = NO_EDGE;
      bank_reads[0].delete();
      bank_reads[1].delete();
    endfunction

    // An empty pipeline, from a sync or once everything has left. Reads may go
    // out only once every bank entry is surely seen free, and an earlier hold
    // may stay in the limit until linger_until.
    function void start_following(longint busy_until, longint hold_until);
      stop_following();
      holds.delete();
      followed = 1;
      bank_busy_until = busy_until;
      linger_until = hold_until;
    endfunction

    // Once nothing is stored or held, the last pick had a low flag and every
    // head load came at or before it, so the head is followed again
    function void follow_again();
      if (!followed && synced && enabled && stored.size() == 0 && last_pick_edge != NO_EDGE)
        start_following(last_pick_edge + 3, last_pick_edge + 2);
    endfunction

    function int index_of(longint id);
      return int'(id - front_id);
    endfunction

    // bank 0 takes the reads issued at beat edges, bank 1 those at mid-beat edges
    function int bank_of(int index, longint k);
      return int'((k - stages[index].taken) & 1);
    endfunction

    // Timing from the specification's latency table and prefetch depth: a read
    // issued in a beat is pushed at the next beat's mid-beat edge and is loadable
    // from the beat edge after
    function longint ready_edge(int index);
      return stages[index].issue - bank_of(index, stages[index].issue) + 4;
    endfunction

    // a freed entry is seen from the next edge of its own bank after the head load
    function longint free_edge(int index);
      longint free;
      if (stages[index].head == NO_EDGE)
        return NEVER;
      free = stages[index].head + 1;
      if (bank_of(index, free) != bank_of(index, stages[index].issue))
        free++;
      return free;
    endfunction

    // A record stored in sequence behind everything the unit holds. Its head
    // load waits for the pick of the record before it, if any.
    function void append(longint k, seq_t seq, record_t record);
      stage_t stage;
      int last;
      last = stages.size() - 1;
      if (last >= 0 && stages[last].taken >= k) begin
        stop_following();
        return;
      end
      stage.seq = seq;
      stage.stamp = stamp_of(record);
      stage.taken = k;
      stage.picked = NO_EDGE;
      stage.after = last >= 0 ? stages[last].picked : (last_pick_edge == NO_EDGE ? LONG_AGO : last_pick_edge);
      stage.issue = NO_EDGE;
      stage.head = NO_EDGE;
      stage.id = next_id;
      stage.checked = 0;
      stages.push_back(stage);
      next_id++;
    endfunction

    // Edge from which a bank has a free entry, counting reads in flight. Head
    // loads come in sequence order, so the bank is full exactly while its third
    // last read still holds its entry.
    function longint bank_free(int bank);
      int index;
      if (bank_reads[bank].size() < 3)
        return LONG_AGO;
      index = index_of(bank_reads[bank][0]);
      return index < 0 ? LONG_AGO : free_edge(index);
    endfunction

    // Each read goes out at the first edge after its store and after the read
    // before it at which the bank of that edge has a free entry. An edge is
    // known once every head load that could free an entry by then is known,
    // that is before the first pick not yet seen (horizon). Reads are resolved
    // in order and once, so each call costs only the new ones.
    function bit reads_known(int index, longint horizon);
      while (index_of(resolved_id) <= index) begin
        int i;
        longint earliest;
        longint issue;
        stage_t stage;
        i = index_of(resolved_id);
        earliest = stages[i].taken + 2;
        if (last_issue >= earliest)
          earliest = last_issue + 1;
        if (bank_busy_until > earliest)
          earliest = bank_busy_until;
        issue = NEVER;
        for (int bank = 0; bank < 2; bank++) begin
          longint candidate;
          longint free;
          candidate = earliest + (bank_of(i, earliest) != bank);
          free = bank_free(bank);
          if (free > candidate)
            candidate = free;
          if (candidate < issue)
            issue = candidate;
        end
        if (issue >= horizon)
          return 0;
        stage = stages[i];
        stage.issue = issue;
        stage.checked = 1;
        stages[i] = stage;
        last_issue = issue;
        bank_reads[bank_of(i, issue)].push_back(stage.id);
        if (bank_reads[bank_of(i, issue)].size() > 3)
          void'(bank_reads[bank_of(i, issue)].pop_front());
        resolved_id++;
        set_head(i);
      end
      return 1;
    endfunction

    // Head load once the read and the pick before it are known. A hold left by
    // that pick ends with this load.
    function void set_head(int index);
      stage_t stage;
      stage = stages[index];
      if (!stage.checked || stage.after == NO_EDGE || stage.head != NO_EDGE)
        return;
      stage.head = stage.after > ready_edge(index) ? stage.after : ready_edge(index);
      stages[index] = stage;
      if (holds.size() != 0 && holds[$].last == NEVER) begin
        hold_window_t window;
        window = holds[$];
        window.last = stage.head + 2;
        holds[$] = window;
      end
    endfunction

    function int first_waiting();
      return index_of(waiting_id) < stages.size() ? index_of(waiting_id) : -1;
    endfunction

    // the head register surely holds the record at E for a pick at this edge
    function bit head_holds(longint k, output stamp_t stamp);
      int index;
      index = first_waiting();
      if (index < 0 || stages[index].seq != next_release || !reads_known(index, k))
        return 0;
      stamp = stages[index].stamp;
      return stages[index].head != NO_EDGE && stages[index].head <= k - 1;
    endfunction

    // Look-ahead flag of the stage picked at this edge, 0 low or 1 high. Other
    // records are those stored before the edge, and one stored at it unless it
    // is the next entry. A read not yet issued by the edge is not in a bank.
    // Stages are in the order taken, so the two behind the picked one decide.
    function int pick_flag(int index, longint k);
      bit other;
      other = 0;
      if (index + 1 < stages.size() && stages[index + 1].taken + 1 < k)
        other = 1;
      if (index + 2 < stages.size() && stages[index + 2].taken + 1 <= k)
        other = 1;
      if (!other)
        return 0;
      if (!reads_known(index + 1, k + 1))
        return 1;
      return ready_edge(index + 1) <= k ? 0 : 1;
    endfunction

    // A picked stage is dropped once three newer reads of its bank are known,
    // because no later read can then find its entry taken
    function void drop_picked();
      while (stages.size() != 0 && stages[0].picked != NO_EDGE && stages[0].checked) begin
        int bank;
        bank = bank_of(0, stages[0].issue);
        if (bank_reads[bank].size() != 0 && bank_reads[bank][0] <= stages[0].id)
          break;
        void'(stages.pop_front());
        front_id++;
      end
    endfunction

    // L values that the limit may hold at this edge, from picks up to four edges back
    function bit limit_floor(longint k, output stamp_t floor);
      int earlier;
      bit found;
      found = 0;
      floor = '1;
      earlier = -1;
      foreach (stamp_changes[i])
        if (stamp_changes[i].at < k - 4)
          earlier = i;
      foreach (stamp_changes[i])
        if (i >= earlier && stamp_changes[i].stamp <= floor) begin
          floor = stamp_changes[i].stamp;
          found = 1;
        end
      return found;
    endfunction

    // serial "seq is ahead of what the unit has released"
    function bit pending(seq_t seq);
      return synced && !seq_before(seq, next_release);
    endfunction

    function seq_t first_missing();
      seq_t probe;
      probe = next_release;
      while (stored.exists(probe))
        probe++;
      return probe;
    endfunction

    // earliest time a sequence after seq was offered at its feed port or stored
    function realtime first_later(seq_t seq, bit sure_only);
      realtime earliest;
      earliest = 1.0e18;
      foreach (presented[key])
        if (seq_before(seq, key) && presented[key] < earliest)
          earliest = presented[key];
      foreach (stored[key])
        if (seq_before(seq, key) && stored[key].accepted < earliest && (stored[key].sure || !sure_only))
          earliest = stored[key].accepted;
      return earliest;
    endfunction

    // Earliest handshake of a record after seq that surely reached the unit then.
    // A record taken into the skid entry behind a held one reaches the unit later,
    // so it does not count, and unknown tells that there is one.
    function realtime first_arrival(seq_t seq, output bit unknown);
      realtime earliest;
      earliest = 1.0e18;
      unknown = 0;
      foreach (stored[key])
        if (seq_before(seq, key) && stored[key].sure) begin
          if (stored[key].behind_held)
            unknown = 1;
          else if (stored[key].accepted < earliest)
            earliest = stored[key].accepted;
        end
      return earliest;
    endfunction

    // The head surely presents the record at E: nothing seen beyond the stored run,
    // which starts at E, holds no gap and was stored for sure
    function bit settled_ready();
      entry_t head;
      if (!stored.exists(next_release))
        return 0;
      head = stored[next_release];
      if (!head.sure)
        return 0;
      foreach (stored[key])
        if (key - next_release >= stored.size())
          return 0;
      return !has_highest || !seq_before(next_release + stored.size() - 1, highest);
    endfunction

    // nothing stored and nothing seen beyond E
    function bit settled_idle();
      return stored.size() == 0 && (!has_highest || !seq_before(next_release - 1, highest));
    endfunction

    function void prune();
      seq_t keys[$];
      foreach (presented[key])
        if (seq_before(key, next_release))
          keys.push_back(key);
      foreach (keys[i])
        presented.delete(keys[i]);
    endfunction

    function void note_seen(seq_t seq);
      if (!has_highest || seq_before(highest, seq)) begin
        highest = seq;
        has_highest = 1;
      end
    endfunction
  endclass

  class itasca_seq_ref;
    int num_units;
    real cycle_ns;
    int errors;
    int error_limit;
    bit core_running;
    bit in_reset;
    bit check_requests_cover_markers;
    bit check_merge_order;

    // egress_ready has been high throughout, so a record leaves two cycles after its pick
    bit exact_picks;
    int exact_hold_checks;
    int required_pick_checks;
    int settled_pick_checks;

    // clk_m edges counted from the first one seen after a core reset
    bit origin_known;
    realtime origin;
    longint openings[$];
    longint last_pick_edge;
    int last_pick_unit;
    int last_pick_flag;
    bit port_holding [5];
    itasca_seq_ref_unit units[];
    timeout_step_t timeouts[$];
    longint certain[COUNT_KINDS];
    outcome_t unresolved[$];
    suspect_t suspects[$];
    longint position;
    int hold_checks;
    int order_checks;

    // a record is picked only once the record this many places ahead has left
    int buffer_places;
    realtime recent [int];

    // picks come in egress order, so no pick is earlier than one before it
    realtime stream_floor;

    // cycles from a feed handshake until the unit surely acts on the record
    int settle_cycles;

    function new(int num_units, real cycle_ns, int timeout);
      this.num_units = num_units;
      this.cycle_ns = cycle_ns;
      error_limit = 40;
      settle_cycles = 14;
      buffer_places = 272;
      check_requests_cover_markers = 1;
      check_merge_order = 1;
      units = new[num_units];
      foreach (units[u])
        units[u] = new(u);
      exact_picks = 0;
      restart(0, (32'd1 << num_units) - 1, timeout);
    endfunction

    function void error(string text);
      errors++;
      if (errors <= error_limit)
        $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
    endfunction

    // core family reset, from its release on
    function void restart(realtime now, bit [31:0] enable, int timeout);
      in_reset = 0;
      core_running = 1;
      foreach (units[u]) begin
        units[u].forget();
        units[u].enabled = enable[u];
        units[u].stable_from = now;
      end
      foreach (certain[k])
        certain[k] = 0;
      unresolved.delete();
      suspects.delete();
      stream_floor = now;
      foreach (port_holding[p])
        port_holding[p] = 0;
      origin_known = 0;
      openings.delete();
      last_pick_edge = NO_EDGE;
      timeouts.delete();
      timeouts.push_back(timeout_step(now, now, timeout));
    endfunction

    function void reset_asserted();
      in_reset = 1;
      core_running = 0;
    endfunction

    // smallest timeout in force at any time from since to now
    function int timeout_floor(realtime since);
      int floor;
      floor = 32'h7fff_ffff;
      foreach (timeouts[i]) begin
        bit in_force;
        in_force = i + 1 == timeouts.size() || timeouts[i + 1].done_time > since;
        if (in_force && timeouts[i].value < floor)
          floor = timeouts[i].value;
      end
      return floor;
    endfunction

    // the new timeout may act from the start of its write until the write ends
    function void timeout_written(realtime started, int value);
      timeouts.push_back(timeout_step(started, 1.0e18, value));
    endfunction

    function void timeout_settled(realtime done);
      timeout_step_t step;
      step = timeouts[$];
      step.done_time = done;
      timeouts[$] = step;
    endfunction

    // the new enables may act from the start of the write; records for a
    // changing unit are not judged until the write has ended
    function void enable_written(bit [31:0] enable);
      foreach (units[u]) begin
        if (units[u].enabled != enable[u]) begin
          units[u].enabled = enable[u];
          units[u].stable_from = 1.0e18;
          units[u].stop_following();
          if (!enable[u] && units[u].synced) begin
            units[u].synced = 0;
            units[u].draining = 1;
          end
          if (enable[u]) begin
            drop_all(units[u], MAY_NONE);
            units[u].forget();
          end
        end
      end
    endfunction

    function void enable_settled(realtime done);
      foreach (units[u])
        if (units[u].stable_from > done)
          units[u].stable_from = done + settle_cycles * cycle_ns;
    endfunction

    function void drop_all(itasca_seq_ref_unit unit, outcome_t fallback);
      foreach (unit.stored[key])
        unresolved.push_back(unit.stored[key].fallback | fallback);
      unit.stored.delete();
    endfunction

    function longint edge_of(realtime now);
      if (!origin_known) begin
        origin = now;
        origin_known = 1;
      end
      return longint'($floor((now - origin) / cycle_ns + 0.5));
    endfunction

    // A record that may open a wait masks the picks two and three edges on, and
    // its unit's head is no longer followed
    function void may_open_wait(itasca_seq_ref_unit state, longint k);
      openings.push_back(k);
      state.stop_following();
    endfunction

    // the record was offered at its port for the first time
    function void offered(int port, int unit, seq_t seq, record_t record, realtime now);
      itasca_seq_ref_unit state;
      if (in_reset || port > 3 || unit >= num_units || is_marker(record) || unit % 4 != port)
        return;
      state = units[unit];
      state.last_activity = now;
      if (!state.enabled || !state.synced)
        return;
      if (!state.pending(seq))
        return;
      if (!state.presented.exists(seq))
        state.presented[seq] = now;
      state.note_seen(seq);
    endfunction

    // earliest time the unit can have started waiting at seq
    function realtime wait_start_floor(itasca_seq_ref_unit state, seq_t seq);
      realtime floor;
      floor = state.first_later(seq, 0);
      if (seq == state.next_release && state.current_since > floor)
        floor = state.current_since;
      return floor;
    endfunction

    // a skip at seq cannot have happened before now
    function bit skip_possible(itasca_seq_ref_unit state, seq_t seq, realtime now);
      realtime start;
      start = wait_start_floor(state, seq);
      if (start > now)
        return 0;
      return now + 4 * cycle_ns >= start + timeout_floor(start) * cycle_ns;
    endfunction

    function void count(count_kind_e kind);
      certain[kind]++;
    endfunction

    // one handshake on a feed port (0..3) or the gap-fill port (4)
    function void accepted(int port, int unit, seq_t seq, record_t record, realtime now);
      itasca_seq_ref_unit state;
      bit gapfill;
      seq_t missing;
      seq_t offset;
      bit skip;
      bit behind;
      bit in_order;
      longint k;

      gapfill = port == 4;
      if (in_reset)
        return;
      k = edge_of(now);

      // a feed record right behind one held ahead of its window waits in the skid entry
      behind = port_holding[port];
      port_holding[port] = 0;

      if (is_marker(record)) begin
        count(COUNT_MARKER_IN);
        return;
      end

      if (unit >= num_units || (!gapfill && unit % 4 != port)) begin
        count(COUNT_FOREIGN);
        return;
      end

      state = units[unit];
      state.last_activity = now;
      if (now < state.stable_from) begin
        error($sformatf("unit %0d: record %0d accepted while its enable changes", unit, seq));
        return;
      end

      if (!state.enabled) begin
        count(COUNT_DISABLED);
        return;
      end

      // first multicast record synchronizes
      if (!state.synced) begin
        if (gapfill) begin
          count(COUNT_LATE);
          return;
        end
        drop_all(state, MAY_NONE);
        state.forget();
        state.synced = 1;
        state.sync_seq = seq;
        state.next_release = seq;
        state.current_since = now;
        state.last_egress = now;
        state.stored[seq] = make_entry(record, now, 1'b1, MAY_LATE);
        state.note_seen(seq);
        if (!behind) begin
          state.start_following(NO_EDGE, NO_EDGE);
          state.append(k, seq, record);
        end
        return;
      end

      if (!state.pending(seq)) begin
        count(COUNT_LATE);
        return;
      end

      if (!gapfill && !state.presented.exists(seq))
        state.presented[seq] = now;
      state.note_seen(seq);

      missing = state.first_missing();
      skip = skip_possible(state, missing, now);

      // a second copy
      if (state.stored.exists(seq)) begin
        if (!skip && seq_before(missing, seq))
          count(COUNT_DUPLICATE);
        else
          unresolved.push_back(MAY_DUPLICATE | MAY_LATE);
        return;
      end

      // the unit's own E lies between next_release and missing
      offset = seq - missing;
      if (gapfill && offset >= 256) begin
        if (!skip)
          count(COUNT_AHEAD);
        else begin
          state.stored[seq] = make_entry(record, now, 1'b0, MAY_AHEAD | MAY_LATE);
          may_open_wait(state, k);
        end
        return;
      end
      if (gapfill && seq - state.next_release >= 256) begin
        state.stored[seq] = make_entry(record, now, 1'b0, MAY_AHEAD | MAY_LATE);
        may_open_wait(state, k);
        return;
      end

      // Stored right behind a gap-free run from E, so the record at E is stored
      // or is this one, and no wait opens
      in_order = !skip && seq == state.next_release + state.stored.size() && seq - state.next_release < 256;
      foreach (state.stored[key])
        if (key - state.next_release >= state.stored.size() || !state.stored[key].sure)
          in_order = 0;
      if (!in_order)
        may_open_wait(state, k);
      else if (behind)
        state.stop_following();
      else begin
        state.follow_again();
        if (state.followed)
          state.append(k, seq, record);
      end

      state.stored[seq] = make_entry(record, now, !skip, MAY_LATE);
      if (!gapfill) begin
        entry_t entry;
        entry = state.stored[seq];
        entry.behind_held = behind;
        state.stored[seq] = entry;
        port_holding[port] = seq - state.next_release >= 256;
      end
    endfunction

    function void gapreq(int unit, seq_t first, int count_value, realtime now);
      itasca_seq_ref_unit state;
      if (in_reset)
        return;
      count(COUNT_GAPREQS);
      if (unit >= num_units) begin
        error($sformatf("gap request for unit %0d", unit));
        return;
      end
      state = units[unit];
      if (count_value < 1 || count_value > 256)
        error($sformatf("gap request (%0d, %0d, %0d): count out of 1..256", unit, first, count_value));
      if (!state.synced && !state.draining) begin
        error($sformatf("gap request (%0d, %0d, %0d) from an unsynchronized unit", unit, first, count_value));
        return;
      end
      if (!state.synced)
        return;
      if (!seq_before(state.sync_seq, first))
        error($sformatf("gap request (%0d, %0d, %0d) at or before the first sequence %0d", unit, first, count_value, state.sync_seq));
      if (state.has_request && seq_before(first, state.request_end))
        error($sformatf("gap request (%0d, %0d, %0d) overlaps the previous one ending at %0d", unit, first, count_value, state.request_end));
      if (!state.has_highest || !seq_before(first + count_value - 1, state.highest))
        error($sformatf("gap request (%0d, %0d, %0d) reaches past the highest sequence seen", unit, first, count_value));
      check_request_run(state, first, count_value);
      state.has_request = 1;
      state.request_end = first + count_value;
      begin
        request_t request;
        request.first = first;
        request.count = count_value;
        request.seen = now;
        state.requests.push_back(request);
      end
    endfunction

    // The run was found after some record at or beyond its end had arrived, and
    // nothing in it was stored or held then.
    function void check_request_run(itasca_seq_ref_unit state, seq_t first, int count_value);
      realtime found_after;
      seq_t run_end;
      run_end = first + count_value;
      found_after = 1.0e18;
      foreach (state.stored[key])
        if (!seq_before(key, run_end) && state.stored[key].accepted < found_after)
          found_after = state.stored[key].accepted;
      foreach (state.presented[key])
        if (!seq_before(key, run_end) && state.presented[key] < found_after)
          found_after = state.presented[key];
      foreach (state.stored[key])
        if (key - first < count_value && state.stored[key].sure &&
            state.stored[key].accepted + settle_cycles * cycle_ns < found_after)
          error($sformatf("gap request (%0d, %0d, %0d) covers %0d, stored at %0.3f ns before the run could be found",
                          state.unit, first, count_value, key, state.stored[key].accepted));
    endfunction

    function bit was_requested(itasca_seq_ref_unit state, seq_t seq);
      foreach (state.requests[i])
        if (seq - state.requests[i].first < state.requests[i].count)
          return 1;
      return 0;
    endfunction

    // one transfer on egress
    function void egress(int unit, seq_t seq, record_t record, realtime now);
      itasca_seq_ref_unit state;
      if (in_reset)
        return;
      position++;
      recent[position % 512] = now;
      count(COUNT_EGRESS);
      if (unit >= num_units) begin
        error($sformatf("egress from unit %0d", unit));
        return;
      end
      state = units[unit];
      if (exact_picks)
        follow_pick(state, seq, record, edge_of(now) - 2);
      resolve_suspects(unit, is_marker(record));
      if (exact_picks && check_merge_order)
        check_hold_exact(unit, record, now - 2 * cycle_ns);
      if (is_marker(record)) begin
        state.last_marker = now - 2 * cycle_ns;
        egress_marker(state, seq, record, now);
      end else
        egress_record(state, seq, record, now);
      state.last_egress = now;
      state.last_pick = now - 2 * cycle_ns;
    endfunction

    // The pick of a followed record sets its flag, the next head load and any
    // hold it leaves
    function void follow_pick(itasca_seq_ref_unit state, seq_t seq, record_t record, longint k);
      int index;
      int flag;
      stage_t next;
      last_pick_edge = k;
      last_pick_unit = state.unit;
      last_pick_flag = 2;
      state.last_pick_edge = k;
      if (!is_marker(record)) begin
        stamp_change_t change;
        change.at = k;
        change.stamp = stamp_of(record);
        state.stamp_changes.push_back(change);
        while (state.stamp_changes.size() > 1 && state.stamp_changes[1].at < k - 8)
          void'(state.stamp_changes.pop_front());
      end
      while (state.holds.size() != 0 && state.holds[0].last < k - 8)
        void'(state.holds.pop_front());
      if (!state.followed)
        return;

      index = state.first_waiting();
      if (is_marker(record) || index < 0 || state.stages[index].seq != seq) begin
        state.stop_following();
        return;
      end
      if (!state.reads_known(index, k + 1) || state.stages[index].head == NO_EDGE || state.stages[index].head > k - 1) begin
        error($sformatf("unit %0d record %0d picked at %0.3f ns, before the specified pipeline could load it into the head",
                        state.unit, seq, origin + k * cycle_ns));
        state.stop_following();
        return;
      end
      flag = state.pick_flag(index, k);
      last_pick_flag = flag;
      begin
        stage_t picked;
        picked = state.stages[index];
        picked.picked = k;
        state.stages[index] = picked;
        state.waiting_id = picked.id + 1;
      end
      if (index + 1 < state.stages.size()) begin
        next = state.stages[index + 1];
        next.after = k;
        state.stages[index + 1] = next;
        state.set_head(index + 1);
        if (flag == 1) begin
          hold_window_t window;
          window.first = k + 2;
          window.last = state.stages[index + 1].head == NO_EDGE ? NEVER : state.stages[index + 1].head + 2;
          window.stamp = stamp_of(record);
          state.holds.push_back(window);
        end
      end

      state.drop_picked();
    endfunction

    // A pick is required at every clk_m edge at which the egress has room, a head
    // is eligible and no rule stops it. Called at every clk_m edge while
    // egress_ready has stayed high; a transfer at now was picked two edges before.
    // Edges are judged in two ways, and the counts are of edges at which a pick
    // was required.
    function void merge_edge(realtime now, bit transfer);
      realtime picked;
      longint k;
      int unit;
      stamp_t stamp;
      string judged;
      if (!exact_picks || !check_merge_order || in_reset || !core_running)
        return;
      picked = now - 2 * cycle_ns;
      k = edge_of(now) - 2;
      foreach (units[u])
        if (units[u].stable_from > picked - settle_cycles * cycle_ns || units[u].draining)
          return;
      while (openings.size() != 0 && openings[0] < k - 8)
        void'(openings.pop_front());

      unit = settled_pick(picked);
      if (unit >= 0) begin
        settled_pick_checks++;
        stamp = stamp_of(units[unit].stored[units[unit].next_release].record);
        judged = "every unit settled";
      end else begin
        unit = followed_pick(k, picked, stamp);
        judged = "followed edge by edge";
      end
      if (unit < 0)
        return;
      required_pick_checks++;
      if (!transfer)
        error($sformatf("no pick at the clk_m edge at %0.3f ns, with unit %0d's record %0d (timestamp %0d) in its head, eligible and not masked (%s)",
                        picked, unit, units[unit].next_release, stamp, judged));
    endfunction

    // At transaction level a pick is sure once no unit has had a record offered
    // or taken, a marker picked or an enable change for the settle time, and each
    // unit is either idle or has a gap-free stored run from E. No unit then waits
    // or holds, and a unit with a backlog reads one record a cycle ahead of its
    // head, so its look-ahead flag stays low.
    function int settled_pick(realtime picked);
      realtime settled;
      int ready_unit;
      settled = picked - settle_cycles * cycle_ns;
      ready_unit = -1;
      foreach (units[u]) begin
        itasca_seq_ref_unit state;
        state = units[u];
        if (!state.enabled || !state.synced)
          continue;
        if (state.last_activity > settled || state.last_marker > settled)
          return -1;
        if (state.settled_ready()) begin
          if (ready_unit < 0)
            ready_unit = u;
        end else if (!state.settled_idle())
          return -1;
      end
      return ready_unit;
    endfunction

    // Edge by edge while units are busy. A followed unit's head and flag come
    // from the pipeline model, a settled unit's head from its stored run, and a
    // unit followed by neither may hold with any L it had up to four edges back.
    // A head is surely eligible when its timestamp is below every L that the
    // limit may hold. The masks of rules 1 and 2 take out the edges two and
    // three after a record that may open a wait and the edge after a pick whose
    // flag is high or not known.
    function int followed_pick(longint k, realtime picked, output stamp_t stamp);
      realtime settled;
      stamp_t limit;
      int best;
      settled = picked - settle_cycles * cycle_ns;
      foreach (openings[i])
        if (openings[i] + 2 == k || openings[i] + 3 == k)
          return -1;
      // The flag is low for a settled unit, whose next record is read or which
      // has none, and for a unit with no record stored or held by the pick edge
      if (last_pick_edge == k - 1 && last_pick_flag != 0) begin
        itasca_seq_ref_unit last;
        bit alone;
        last = units[last_pick_unit];
        alone = 1;
        foreach (last.stored[key])
          if (edge_of(last.stored[key].accepted) < k - 1)
            alone = 0;
        if (last_pick_flag == 1 || !(alone || (last.last_activity <= settled && last.last_marker <= settled &&
                                               (last.settled_ready() || last.settled_idle()))))
          return -1;
      end

      limit = '1;
      best = -1;
      foreach (units[u]) begin
        itasca_seq_ref_unit state;
        stamp_t head_stamp;
        bit quiet;
        state = units[u];
        if (!state.enabled || !state.synced)
          continue;

        state.follow_again();
        quiet = state.last_activity <= settled && state.last_marker <= settled;
        if (quiet && state.settled_idle())
          continue;
        if (quiet && state.settled_ready()) begin
          head_stamp = stamp_of(state.stored[state.next_release].record);
          if (best < 0 || head_stamp < stamp) begin
            best = u;
            stamp = head_stamp;
          end
        end else if (state.followed) begin
          if (state.head_holds(k, head_stamp) && (best < 0 || head_stamp < stamp)) begin
            best = u;
            stamp = head_stamp;
          end
          foreach (state.holds[i])
            if (state.holds[i].first <= k && k <= state.holds[i].last && state.holds[i].stamp < limit)
              limit = state.holds[i].stamp;
          if (k <= state.linger_until) begin
            stamp_t floor;
            if (state.limit_floor(k, floor) && floor < limit)
              limit = floor;
          end
        end else begin
          stamp_t floor;
          if (state.limit_floor(k, floor) && floor < limit)
            limit = floor;
        end
      end
      if (best >= 0 && stamp < limit)
        return best;
      return -1;
    endfunction

    // The hold rule at the pick edge itself. A wait opened by a record taken at
    // edge t stops every pick at t + 2 and t + 3 and limits other units from t + 2.
    // A pick at edge k after which its unit waits stops the pick at k + 1 and
    // limits other units from k + 1.
    function void check_hold_exact(int unit, record_t record, realtime picked);
      foreach (units[u]) begin
        itasca_seq_ref_unit other;
        realtime arrival;
        realtime start;
        bit unknown;
        bit after_pick;
        int edges;
        other = units[u];
        if (u == unit || !other.synced || !other.enabled)
          continue;
        arrival = other.first_arrival(other.next_release, unknown);
        if (arrival > 1.0e17 || other.stable_from > arrival)
          continue;

        // a gap filled two edges before the pick may have ended the wait
        if (other.stored.exists(other.next_release))
          if (other.stored[other.next_release].accepted + 1.5 * cycle_ns < picked)
            continue;

        after_pick = arrival < other.last_pick - 0.5 * cycle_ns;
        start = after_pick ? other.last_pick : arrival;
        edges = $rtoi((picked - start) / cycle_ns + (picked > start ? 0.5 : -0.5));

        // the timeout may have run out, which ends the wait
        if (picked >= start + (timeout_floor(start - 2 * cycle_ns) - 2) * cycle_ns)
          continue;

        exact_hold_checks++;
        if (after_pick && edges == 1)
          error($sformatf("unit %0d picked the edge after unit %0d's record with timestamp %0d, which left it waiting at %0d",
                          unit, u, other.last_stamp, other.next_release));
        else if (!after_pick && !unknown && (edges == 2 || edges == 3))
          error($sformatf("unit %0d picked %0d edges after a record of unit %0d that opened a wait at %0d",
                          unit, edges, u, other.next_release));
        else if (edges >= (after_pick ? 1 : 2) && stamp_of(record) >= other.last_stamp)
          error($sformatf("unit %0d timestamp %0d picked %0d edges into unit %0d's wait at %0d with timestamp %0d",
                          unit, stamp_of(record), edges, u, other.next_release, other.last_stamp));
      end
    endfunction

    function void egress_marker(itasca_seq_ref_unit state, seq_t first, record_t record, realtime now);
      seq_t skipped;
      realtime start;
      int timeout;
      seq_t keys[$];

      count(COUNT_MARKERS);
      skipped = record[79:48];
      if (record[119:80] != 0)
        error($sformatf("unit %0d marker %0d: reserved bits %h", state.unit, first, record[119:80]));
      if (!state.synced) begin
        if (!state.draining)
          error($sformatf("unit %0d: marker %0d from an unsynchronized unit", state.unit, first));
        return;
      end
      if (first != state.next_release)
        error($sformatf("unit %0d: marker for %0d, expected the next sequence %0d", state.unit, first, state.next_release));
      if (skipped == 0 || skipped[31])
        error($sformatf("unit %0d: marker for %0d with count %0d", state.unit, first, skipped));
      if (record[47:0] != state.last_stamp)
        error($sformatf("unit %0d: marker timestamp %0d, last released %0d", state.unit, record[47:0], state.last_stamp));
      if (state.after_marker)
        error($sformatf("unit %0d: two markers in a row at %0d", state.unit, first));

      // no marker before the timeout can have run out
      start = wait_start_floor(state, state.next_release);
      timeout = timeout_floor(start);
      if (now + 2 * cycle_ns < start + timeout * cycle_ns)
        error($sformatf("unit %0d: marker for %0d at %0.3f ns, the wait began at %0.3f ns at the earliest with timeout %0d",
                        state.unit, first, now, start, timeout));
      if (check_requests_cover_markers && !was_requested(state, first))
        error($sformatf("unit %0d: marker for %0d, which was never requested", state.unit, first));

      // what it skips must not have been stored in time
      foreach (state.stored[key])
        if (key - first < skipped)
          keys.push_back(key);
      foreach (keys[i]) begin
        entry_t entry;
        entry = state.stored[keys[i]];
        if (entry.accepted + settle_cycles * cycle_ns < start + timeout * cycle_ns - 2 * cycle_ns)
          error($sformatf("unit %0d: marker (%0d, %0d) skips %0d, accepted at %0.3f ns", state.unit, first, skipped,
                          keys[i], entry.accepted));
        unresolved.push_back(entry.fallback);
        state.stored.delete(keys[i]);
      end

      if (start + (timeout - 3) * cycle_ns > stream_floor && start + timeout * cycle_ns < now)
        stream_floor = start + (timeout - 3) * cycle_ns;
      state.markers++;
      state.next_release = first + skipped;
      state.current_since = start + timeout * cycle_ns;
      state.after_marker = 1;
      state.prune();
    endfunction

    function void egress_record(itasca_seq_ref_unit state, seq_t seq, record_t record, realtime now);
      entry_t entry;

      if (!state.synced && state.draining) begin
        if (state.stored.exists(seq) && seq == state.next_release && state.stored[seq].record == record) begin
          state.stored.delete(seq);
          state.next_release++;
          state.last_stamp = stamp_of(record);
          return;
        end
        error($sformatf("unit %0d: record %0d leaves after the unit was disabled", state.unit, seq));
        return;
      end
      if (!state.synced) begin
        error($sformatf("unit %0d: record %0d from an unsynchronized unit", state.unit, seq));
        return;
      end
      if (seq != state.next_release) begin
        error($sformatf("unit %0d: record %0d, expected %0d", state.unit, seq, state.next_release));
        state.next_release = seq;
      end
      if (!state.stored.exists(seq)) begin
        error($sformatf("unit %0d: record %0d was never stored", state.unit, seq));
        state.next_release = seq + 1;
        state.last_stamp = stamp_of(record);
        return;
      end
      entry = state.stored[seq];
      if (entry.record != record)
        error($sformatf("unit %0d: record %0d is %h, expected %h", state.unit, seq, record, entry.record));

      if (check_merge_order) begin
        check_hold(state, entry, record, now);
        check_oldest(state, entry, record, now);
      end
      stream_floor = pick_floor(entry);

      state.stored.delete(seq);
      state.released++;
      state.next_release = seq + 1;
      state.last_stamp = stamp_of(record);
      state.current_since = entry.accepted;
      state.after_marker = 0;
      state.prune();
    endfunction

    // earliest time the merge can have picked the record at this position
    function realtime pick_floor(entry_t entry);
      realtime floor;
      floor = entry.accepted + 2 * cycle_ns;
      if (position > buffer_places && recent.exists((position - buffer_places) % 512))
        if (recent[(position - buffer_places) % 512] > floor)
          floor = recent[(position - buffer_places) % 512];
      if (stream_floor > floor)
        floor = stream_floor;
      return floor;
    endfunction

    // the hold rule against every unit that surely waits
    function void check_hold(itasca_seq_ref_unit state, entry_t entry, record_t record, realtime now);
      realtime picked;
      picked = pick_floor(entry);
      foreach (units[u]) begin
        itasca_seq_ref_unit other;
        realtime start;
        other = units[u];
        if (u == state.unit || !other.synced || !other.enabled || other.stable_from > picked)
          continue;
        if (other.stored.exists(other.next_release))
          continue;
        hold_checks++;
        if (stamp_of(record) < other.last_stamp)
          continue;
        start = other.first_later(other.next_release, 1);
        if (start + settle_cycles * cycle_ns > picked)
          continue;
        suspects.push_back('{state.unit, u, stamp_of(record), other.last_stamp, other.next_release, position});
      end
    endfunction

    // a marker right behind settles a suspect, since the wait had ended
    function void resolve_suspects(int unit, bit marker);
      suspect_t keep[$];
      foreach (suspects[i]) begin
        if (marker && suspects[i].waiting_unit == unit)
          continue;
        if (position - suspects[i].position > 3) begin
          error($sformatf("unit %0d record with timestamp %0d passed while unit %0d waited at %0d with timestamp %0d",
                          suspects[i].unit, suspects[i].stamp, suspects[i].waiting_unit, suspects[i].seq,
                          suspects[i].waiting_stamp));
          continue;
        end
        keep.push_back(suspects[i]);
      end
      suspects = keep;
    endfunction

    // an older head that surely stood ready must go first
    function void check_oldest(itasca_seq_ref_unit state, entry_t entry, record_t record, realtime now);
      realtime picked;
      picked = pick_floor(entry);
      foreach (units[u]) begin
        itasca_seq_ref_unit other;
        entry_t head;
        other = units[u];
        if (u == state.unit || !other.synced || !other.enabled || other.stable_from > picked)
          continue;
        if (!other.stored.exists(other.next_release))
          continue;
        head = other.stored[other.next_release];
        if (!head.sure || head.accepted + settle_cycles * cycle_ns > picked)
          continue;
        order_checks++;
        if (stamp_of(head.record) < stamp_of(record) || (stamp_of(head.record) == stamp_of(record) && u < state.unit))
          error($sformatf("unit %0d record %0d (timestamp %0d) passed unit %0d record %0d (timestamp %0d)",
                          state.unit, state.next_release, stamp_of(record), u, other.next_release,
                          stamp_of(head.record)));
      end
    endfunction

    // everything stored must be out once the bench has drained
    function int outstanding();
      int total;
      total = 0;
      foreach (units[u])
        if (units[u].synced)
          total += units[u].stored.size();
      return total;
    endfunction

    function void finish_checks();
      foreach (units[u])
        if (units[u].draining)
          drop_all(units[u], MAY_NONE);
      resolve_suspects(-1, 0);
      foreach (suspects[i])
        error($sformatf("unit %0d record with timestamp %0d passed while unit %0d waited at %0d",
                        suspects[i].unit, suspects[i].stamp, suspects[i].waiting_unit, suspects[i].seq));
      suspects.delete();
      foreach (units[u])
        if (units[u].synced)
          foreach (units[u].stored[key])
            error($sformatf("unit %0d: record %0d accepted at %0.3f ns never left", u, key, units[u].stored[key].accepted));
    endfunction

    // expected range of one counter after draining
    function void expected(count_kind_e kind, output longint low, output longint high);
      low = certain[kind];
      high = certain[kind];
      foreach (unresolved[i])
        if (unresolved[i][kind])
          high++;
    endfunction

    // the drop counters together account for every unresolved arrival
    function void expected_drops(output longint low, output longint high);
      low = 0;
      for (int k = 0; k < DROP_KINDS; k++)
        low += certain[k];
      high = low;
      foreach (unresolved[i]) begin
        high++;
        if (!unresolved[i][COUNT_NONE])
          low++;
      end
    endfunction
  endclass

endpackage
