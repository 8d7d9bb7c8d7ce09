// Shared state of one unit: expected sequence E, valid bitmap, highest seen H,
// next unrequested R, the record held at the feed port and the last released
// timestamp. The checker and the head both read these registers, and every change
// to them is made here, so neither side ever decides on a stale copy. Stores land
// at the mid-beat clk_m edge, skips and request posts at the beat edge, releases
// at any edge.

module itasca_seq_unit_state (
  input  logic         clk_m,
  input  logic         rst_m,
  input  logic         check_cycle,
  input  logic         scan_en,
  input  logic         unit_enable,

  // checker results
  input  logic         feed_sync,
  input  logic         feed_store,
  input  logic         feed_hold,
  input  logic [31:0]  feed_seq,
  input  logic         gap_store,
  input  logic [7:0]   gap_address,
  input  logic         raise_highest,
  input  logic [31:0]  new_highest,

  // head actions
  input  logic         release_head,
  input  logic [47:0]  release_timestamp,
  input  logic         skip,
  input  logic         skip_to_held,
  input  logic [31:0]  skip_target,

  // gap request
  input  logic         request_accept,
  output logic         request_valid,
  output logic [31:0]  request_first,
  output logic [8:0]   request_count,

  output logic         synced,
  output logic [31:0]  expected,
  output logic [255:0] valid,
  output logic [8:0]   valid_count,
  output logic [31:0]  highest,
  output logic         held,
  output logic         held_here,
  output logic [31:0]  held_seq,
  output logic [47:0]  last_timestamp
);

  import itasca_seq_pkg::*;

  logic        clear;
  logic [31:0] window_end;
  logic [31:0] request_limit;
  logic [31:0] request_reach;
  logic [31:0] cursor;
  logic [31:0] cursor_base;
  logic        settle;
  logic        run_passed;
  logic        cursor_passed;
  logic        overtaken;
  logic        realign;
  logic [31:0] expected_after;
  logic        in_run;
  logic        request_pending;
  logic        request_counted;
  logic [31:0] run_start;
  logic [8:0]  run_end;
  logic [31:0] cursor_group;
  logic        cursor_stored;
  logic        over_stored;
  logic [31:0] above_cursor;
  logic [31:0] search_bits;
  logic        search_hit;
  logic [4:0]  search_position;
  logic [5:0]  limit_position;
  logic [5:0]  reach_position;
  logic        at_reach;
  logic        at_limit;
  logic        walk_idle;
  logic [5:0]  found_position;
  logic [5:0]  bound_position;
  logic [5:0]  stop_position;
  logic [26:0] cursor_next_group;
  logic [31:0] stop_seq;
  logic        run_ends;
  logic        walk_step;
  logic [8:0]  count_up;
  logic [8:0]  count_down;
  logic        held_clock;
  logic        release_clock;

  assign clear = rst_m | ~unit_enable;

  // expected sequence and synchronization
  always_ff @(posedge clk_m) begin
    if (clear) begin
      synced <= 1'b0;
      expected <= 32'd0;
    end else if (feed_sync) begin
      synced <= 1'b1;
      expected <= feed_seq;
    end else if (skip) begin
      expected <= skip_target;
    end else if (release_head) begin
      expected <= expected + 32'd1;
    end
  end

  // valid bitmap
  always_ff @(posedge clk_m) begin
    for (int i = 0; i < 256; i++) begin
      if (clear) begin
        valid[i] <= 1'b0;
      end else if ((feed_store & (feed_seq[7:0] == i[7:0])) | (gap_store & (gap_address == i[7:0]))) begin
        valid[i] <= 1'b1;
      end else if (release_head & (expected[7:0] == i[7:0])) begin
        valid[i] <= 1'b0;
      end
    end
  end

  // stored record count
  assign count_up = {8'd0, feed_store} + {8'd0, gap_store};
  assign count_down = {8'd0, release_head};

  always_ff @(posedge clk_m) begin
    if (clear) begin
      valid_count <= 9'd0;
    end else begin
      valid_count <= valid_count + count_up - count_down;
    end
  end

  // highest seen
  always_ff @(posedge clk_m) begin
    if (clear) begin
      highest <= 32'd0;
    end else if (raise_highest) begin
      highest <= new_highest;
    end
  end

  // record held ahead of the window at the feed port
  always_ff @(posedge clk_m) begin
    if (clear) begin
      held <= 1'b0;
      held_here <= 1'b0;
    end else if (check_cycle) begin
      held <= feed_hold;
      held_here <= 1'b0;
    end else if (skip & skip_to_held) begin
      held <= 1'b0;
      held_here <= 1'b1;
    end
  end

  itasca_seq_clock_gate u_held_gate (
    .clk     (clk_m),
    .enable  (feed_hold),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_seq <= feed_seq;
  end

  // last released timestamp
  itasca_seq_clock_gate u_release_gate (
    .clk     (clk_m),
    .enable  (release_head | clear),
    .scan_en (scan_en),
    .gclk    (release_clock)
  );

  always_ff @(posedge release_clock) begin
    if (clear) begin
      last_timestamp <= 48'd0;
    end else begin
      last_timestamp <= release_timestamp;
    end
  end

  // Request bounds, one edge old when used. The run end may not pass
  // min(H, E + 256), and the cursor may not pass min(H + 1, E + 256). Both only
  // grow between a sync or skip and the next, so an old value is never too far.
  assign window_end = {expected[31:8] + 24'd1, expected[7:0]};

  always_ff @(posedge clk_m) begin
    request_limit <= seq_before(window_end, highest) ? window_end : highest;
    request_reach <= seq_before(highest, window_end) ? highest + 32'd1 : window_end;
  end

  // Request walker. The cursor R is the first sequence that is neither requested
  // nor known to be stored. Each step looks at the rest of the cursor's 32-bit
  // group of the bitmap: over stored records it moves to the first clear bit, and
  // from a missing record it finds the first stored one, which ends the run. A run
  // that reaches the group end goes on in the next group.
  assign cursor_group = valid[{cursor[7:5], 5'd0} +: 32];
  assign cursor_stored = cursor_group[cursor[4:0]];
  assign over_stored = ~in_run & cursor_stored;
  assign search_bits = (over_stored ? ~cursor_group : cursor_group) & above_cursor;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      above_cursor[i] = (i[4:0] >= cursor[4:0]);
    end
  end

  always_comb begin
    search_hit = 1'b0;
    search_position = 5'd0;
    for (int i = 31; i >= 0; i--) begin
      if (search_bits[i]) begin
        search_hit = 1'b1;
        search_position = i[4:0];
      end
    end
  end

  // bounds as positions in the cursor's group, 32 meaning a later group
  assign limit_position = (request_limit[31:5] == cursor[31:5]) ? {1'b0, request_limit[4:0]} : 6'd32;
  assign reach_position = (request_reach[31:5] == cursor[31:5]) ? {1'b0, request_reach[4:0]} : 6'd32;
  assign at_reach = (reach_position[4:0] == cursor[4:0]) & ~reach_position[5];
  assign at_limit = (limit_position[4:0] == cursor[4:0]) & ~limit_position[5];

  assign found_position = search_hit ? {1'b0, search_position} : 6'd32;
  assign bound_position = over_stored ? reach_position : limit_position;
  assign stop_position = (found_position < bound_position) ? found_position : bound_position;
  assign cursor_next_group = cursor[31:5] + 27'd1;
  assign stop_seq = {stop_position[5] ? cursor_next_group : cursor[31:5], stop_position[4:0]};
  assign run_ends = ~over_stored & ~stop_position[5];

  // E ahead of the cursor or of an unposted run
  assign cursor_base = in_run ? run_start : cursor;
  assign run_passed = seq_before(run_start, expected);
  assign cursor_passed = seq_before(cursor_base, expected);
  assign overtaken = cursor_passed | (request_pending & run_passed);
  assign realign = settle | overtaken;
  assign expected_after = release_head ? expected + 32'd1 : expected;

  // Idle when nothing is known beyond the cursor, or when the cursor stands on the
  // record held at the port that a skip has just made E.
  assign walk_idle = ~in_run & (at_reach | (at_limit & ~cursor_stored));
  assign walk_step = synced & ~realign & ~request_pending & ~walk_idle;

  // After a sync or a skip the walk waits one edge for the bounds. A record stored
  // inside a waiting run can be released before the queue takes the run, so E can
  // pass the run's start at any edge. The run is then withdrawn and the cursor is
  // set to E as it stands after that edge, and the walker finds again whatever part
  // of the run is still missing. Nothing is offered or found while E is ahead.

  always_ff @(posedge clk_m) begin
    if (clear) begin
      settle <= 1'b0;
      in_run <= 1'b0;
      request_pending <= 1'b0;
      cursor <= 32'd0;
    end else if (feed_sync) begin
      settle <= 1'b1;
      in_run <= 1'b0;
      request_pending <= 1'b0;
      cursor <= feed_seq;
    end else if (skip) begin
      settle <= 1'b1;
    end else if (realign) begin
      settle <= 1'b0;
      in_run <= 1'b0;
      cursor <= overtaken ? expected_after : cursor_base;
      if (run_passed) begin
        request_pending <= 1'b0;
      end
    end else if (request_pending) begin
      if (request_accept) begin
        request_pending <= 1'b0;
      end
    end else if (walk_step) begin
      cursor <= stop_seq;
      if (~over_stored) begin
        in_run <= ~run_ends;
        request_pending <= run_ends;
      end
    end
  end

  always_ff @(posedge clk_m) begin
    if (walk_step & ~in_run & ~over_stored & ~settle & ~skip & ~feed_sync) begin
      run_start <= cursor;
    end
  end

  always_ff @(posedge clk_m) begin
    if (walk_step & run_ends & ~settle & ~skip & ~feed_sync) begin
      run_end <= stop_seq[8:0];
    end
  end

  // The count is taken from registers one edge after the run is found, which keeps
  // the subtraction off the walker's path. A skip withdraws the request at its edge.
  always_ff @(posedge clk_m) begin
    if (clear) begin
      request_counted <= 1'b0;
    end else begin
      request_counted <= request_pending & ~request_accept;
    end
    request_count <= run_end - run_start[8:0];
  end

  assign request_valid = request_pending & request_counted & ~skip & ~realign;
  assign request_first = run_start;

endmodule
