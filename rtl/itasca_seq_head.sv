// Head of one unit: window reads, prefetch, head register and gap timeout.
// The head reads stored records in sequence order, one read per clk_m edge, and
// keeps up to six records in the prefetch banks or in flight, so a backlog refills
// the head register at every pick. While the record at E is missing and a later
// one is stored or held, a walk over the bitmap finds the next stored record, and
// on timeout the head presents one gap marker while E skips to it.

module itasca_seq_head (
  input  logic         clk_m,
  input  logic         rst_m,
  input  logic         check_cycle,
  input  logic         scan_en,
  input  logic         unit_enable,
  input  logic [19:0]  gap_timeout,

  // unit state
  input  logic         synced,
  input  logic [31:0]  expected,
  input  logic [255:0] valid,
  input  logic [8:0]   valid_count,
  input  logic         held,
  input  logic         held_here,
  input  logic [31:0]  held_seq,
  input  logic [47:0]  last_timestamp,

  // stores now, and the stores of the last mid-beat edge
  input  logic         feed_sync,
  input  logic         feed_store,
  input  logic         feed_hold,
  input  logic         gap_store,
  input  logic [31:0]  feed_seq,
  input  logic         feed_written,
  input  logic         gap_written,
  input  logic [31:0]  gap_seq,

  // window reads
  output logic         read_valid,
  output logic [7:0]   read_address,
  input  logic [127:0] read_first,
  input  logic [127:0] read_second,

  // merge
  input  logic         pick,
  input  logic         hold_any,
  input  logic [47:0]  hold_timestamp,
  input  logic         masked,
  input  logic [47:0]  masked_timestamp,
  output logic         head_valid,
  output logic         head_marker,
  output logic [127:0] head_record,
  output logic [31:0]  marker_seq,
  output logic [47:0]  next_timestamp,
  output logic         eligible,
  output logic         look_ahead,
  output logic         hold,
  output logic         wait_opening,

  // state actions
  output logic         release_head,
  output logic         skip,
  output logic         skip_to_held,
  output logic [31:0]  skip_target,
  output logic         waiting
);

  // A read issued at the beat edge goes to the first bank and one issued at the
  // mid-beat edge to the second. Each bank's credit covers its own read loop of
  // three beats from issue to the head load, so the six credits together let the
  // head take a record at every clk_m edge.
  localparam logic [1:0] BANK_CREDITS = 2'd3;
  localparam logic [8:0] NOT_FOUND = 9'd256;
  localparam logic [2:0] WALK_STEPS = 3'd5;

  logic         clear;
  logic         beat_edge;

  // wait and timeout
  logic         read_bit;
  logic         expected_present;
  logic         wait_now;
  logic [19:0]  wait_cycles;
  logic         skip_armed;
  logic [16:0]  distance_low;
  logic [15:0]  distance_high;
  logic [15:0]  distance_high_borrow;
  logic [31:0]  held_distance;
  logic [31:0]  found_target;
  logic         feed_nearer;
  logic [8:0]   skip_offset;
  logic         gap_nearer;
  logic         filled;
  logic         fill_at_expected;
  logic [31:0]  skip_count;
  logic [127:0] marker_record;

  // walk
  logic [2:0]   walk_step;
  logic [1:0]   walk_group;
  logic [63:0]  group_bits;
  logic [63:0]  above_start;
  logic [63:0]  below_start;
  logic [63:0]  walk_bits;
  logic         walk_hit;
  logic [5:0]   walk_position;
  logic [8:0]   walk_offset;
  logic [8:0]   feed_offset;
  logic [8:0]   gap_offset;
  logic [8:0]   found;
  logic [8:0]   found_next;
  logic         walk_done;
  logic         walk_result;
  logic         walk_result_hit;
  logic [8:0]   walk_result_offset;

  // reads
  logic [7:0]   read_pointer;
  logic         issue;
  logic         bank_credit;
  logic         issued_first;
  logic         issued_second;
  logic         landing_first;
  logic         landing_second;

  // prefetch banks and head register
  logic [1:0]   first_fill;
  logic [1:0]   second_fill;
  logic [127:0] first_front;
  logic [127:0] second_front;
  logic         pop_first;
  logic         pop_second;
  logic [5:0]   order;
  logic [5:0]   order_next;
  logic [2:0]   order_count;
  logic [2:0]   order_count_next;
  logic         next_in_second;
  logic         next_ready;
  logic [127:0] next_record;
  logic         take;
  logic         load;
  logic         head_valid_next;
  logic         head_clock;

  // hold and eligibility
  logic         active;
  logic         pending_after;
  logic         active_next;
  logic         new_before_limit;
  logic         current_before_limit;
  logic         beyond_head;
  logic         arriving;
  logic         arriving_not_expected;
  logic         arriving_not_next;
  logic         arriving_after_release;
  logic         arriving_after_head;

  assign clear = rst_m | ~unit_enable;
  assign beat_edge = ~check_cycle;

  // Everything from E up to the read pointer is in the head register or on its way
  // there, so one bitmap lookup at the read pointer also tells whether E is present.
  assign read_bit = valid[read_pointer];
  assign expected_present = (head_valid & ~head_marker) | (order_count != 3'd0) | read_bit;
  assign wait_now = synced & ~expected_present & ((valid_count != 9'd0) | held);

  always_ff @(posedge clk_m) begin
    if (clear | ~wait_now | skip) begin
      wait_cycles <= 20'd0;
      waiting <= 1'b0;
    end else begin
      if (wait_cycles != 20'hFFFFF) begin
        wait_cycles <= wait_cycles + 20'd1;
      end
      waiting <= 1'b1;
    end
  end

  // Walk the bitmap for the next stored record while the unit waits: the start
  // group above E, the other three groups, then the start group below E. Stores
  // during the walk are folded in, so the result is exact when the walk is done.
  assign walk_group = (walk_step == 3'd4) ? expected[7:6] : expected[7:6] + walk_step[1:0];
  assign group_bits = valid[{walk_group, 6'd0} +: 64];

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      above_start[i] = (i[5:0] > expected[5:0]);
      below_start[i] = (i[5:0] < expected[5:0]);
    end
  end

  always_comb begin
    if (walk_step == 3'd0) begin
      walk_bits = group_bits & above_start;
    end else if (walk_step == 3'd4) begin
      walk_bits = group_bits & below_start;
    end else begin
      walk_bits = group_bits;
    end
  end

  always_comb begin
    walk_hit = 1'b0;
    walk_position = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (walk_bits[i]) begin
        walk_hit = 1'b1;
        walk_position = i[5:0];
      end
    end
  end

  assign walk_offset = {1'b0, {walk_group, walk_position} - expected[7:0]};

  // each step's result is registered and folded in one cycle later
  always_ff @(posedge clk_m) begin
    if (clear | ~wait_now) begin
      walk_result <= 1'b0;
    end else begin
      walk_result <= (walk_step != WALK_STEPS);
    end
    walk_result_hit <= walk_hit;
    walk_result_offset <= walk_offset;
  end

  // Stores land at the mid-beat edge and are folded in during the next cycle, from
  // the window write requests, so the result at a beat edge includes them all.
  assign feed_offset = {1'b0, feed_seq[7:0] - expected[7:0]};
  assign gap_offset = {1'b0, gap_seq[7:0] - expected[7:0]};

  always_comb begin
    found_next = found;
    if (walk_result & walk_result_hit & (walk_result_offset < found_next)) begin
      found_next = walk_result_offset;
    end
    if (beat_edge & feed_written & (feed_offset < found_next)) begin
      found_next = feed_offset;
    end
    if (beat_edge & gap_written & (gap_offset < found_next)) begin
      found_next = gap_offset;
    end
  end

  assign walk_done = (walk_step == WALK_STEPS) & ~walk_result;

  always_ff @(posedge clk_m) begin
    if (clear | ~wait_now) begin
      walk_step <= 3'd0;
      found <= NOT_FOUND;
    end else begin
      if (walk_step != WALK_STEPS) begin
        walk_step <= walk_step + 3'd1;
      end
      found <= found_next;
    end
  end

  // The skip decision is registered at the mid-beat edge and acted on at the next
  // beat edge unless a store at that edge filled E. E and the held sequence stay
  // still while the unit waits, so their distance is subtracted in registered halves.
  always_ff @(posedge clk_m) begin
    distance_low <= {1'b0, held_seq[15:0]} - {1'b0, expected[15:0]};
    distance_high <= held_seq[31:16] - expected[31:16];
    distance_high_borrow <= held_seq[31:16] - expected[31:16] - 16'd1;
  end

  assign held_distance = {distance_low[16] ? distance_high_borrow : distance_high, distance_low[15:0]};

  assign fill_at_expected = (feed_store & (feed_seq[7:0] == expected[7:0])) | (gap_store & (gap_seq[7:0] == expected[7:0]));

  always_ff @(posedge clk_m) begin
    if (clear) begin
      filled <= 1'b0;
    end else if (check_cycle) begin
      filled <= fill_at_expected;
    end
  end

  always_ff @(posedge clk_m) begin
    if (clear | ~wait_now | beat_edge) begin
      skip_armed <= 1'b0;
    end else begin
      skip_armed <= waiting & walk_done & (wait_cycles >= gap_timeout);
    end
  end

  assign skip = beat_edge & unit_enable & skip_armed & ~filled;

  // skip target, a store of the last mid-beat edge being nearer than the walk result
  always_ff @(posedge clk_m) begin
    found_target <= expected + {23'd0, found};
  end

  assign feed_nearer = feed_written & (feed_offset < found) & (~gap_written | (feed_offset <= gap_offset));
  assign gap_nearer = gap_written & (gap_offset < found) & ~feed_nearer;
  assign skip_to_held = (found == NOT_FOUND) & ~feed_nearer & ~gap_nearer;

  always_comb begin
    if (feed_nearer) begin
      skip_target = feed_seq;
    end else if (gap_nearer) begin
      skip_target = gap_seq;
    end else if (skip_to_held) begin
      skip_target = held_seq;
    end else begin
      skip_target = found_target;
    end
  end

  always_comb begin
    if (feed_nearer) begin
      skip_offset = feed_offset;
    end else if (gap_nearer) begin
      skip_offset = gap_offset;
    end else begin
      skip_offset = found;
    end
  end

  assign skip_count = skip_to_held ? held_distance : {23'd0, skip_offset};
  assign marker_record = {8'hFF, 40'd0, skip_count, last_timestamp};

  // read issue, one per clk_m edge, against the credit of the bank it will fill
  always_comb begin
    if (beat_edge) begin
      bank_credit = ({1'b0, first_fill} + {2'd0, issued_first} + {2'd0, landing_first}) < {1'b0, BANK_CREDITS};
    end else begin
      bank_credit = ({1'b0, second_fill} + {2'd0, issued_second} + {2'd0, landing_second}) < {1'b0, BANK_CREDITS};
    end
  end

  assign issue = synced & unit_enable & ~skip & read_bit & bank_credit;

  always_ff @(posedge clk_m) begin
    if (clear) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
    read_address <= read_pointer;
  end

  always_ff @(posedge clk_m) begin
    if (feed_sync) begin
      read_pointer <= feed_seq[7:0];
    end else if (skip) begin
      read_pointer <= skip_target[7:0];
    end else if (issue) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // Reads issued at the beat edge use slot 2 and reads issued at the mid-beat edge
  // use slot 3; both land together at the next mid-beat edge.
  always_ff @(posedge clk_m) begin
    if (clear) begin
      issued_first <= 1'b0;
      issued_second <= 1'b0;
      landing_first <= 1'b0;
      landing_second <= 1'b0;
    end else if (beat_edge) begin
      issued_first <= issue;
      issued_second <= 1'b0;
      landing_first <= issued_first;
      landing_second <= issued_second;
    end else begin
      issued_second <= issue;
      landing_first <= 1'b0;
      landing_second <= 1'b0;
    end
  end

  // sequence order of the records in the banks and in flight, oldest in bit 0
  always_comb begin
    order_next = order;
    order_count_next = order_count;
    if (load) begin
      order_next = {1'b0, order[5:1]};
      order_count_next = order_count_next - 3'd1;
    end
    if (issue) begin
      order_next[order_count_next] = check_cycle;
      order_count_next = order_count_next + 3'd1;
    end
  end

  always_ff @(posedge clk_m) begin
    if (clear) begin
      order <= 6'd0;
      order_count <= 3'd0;
    end else begin
      order <= order_next;
      order_count <= order_count_next;
    end
  end

  itasca_seq_prefetch_bank u_first_bank (
    .clk_m       (clk_m),
    .clear       (clear),
    .scan_en     (scan_en),
    .push        (check_cycle & landing_first),
    .push_record (read_first),
    .pop         (pop_first),
    .fill        (first_fill),
    .front       (first_front)
  );

  itasca_seq_prefetch_bank u_second_bank (
    .clk_m       (clk_m),
    .clear       (clear),
    .scan_en     (scan_en),
    .push        (check_cycle & landing_second),
    .push_record (read_second),
    .pop         (pop_second),
    .fill        (second_fill),
    .front       (second_front)
  );

  // head register
  assign next_in_second = order[0];
  assign next_ready = (order_count != 3'd0) & (next_in_second ? (second_fill != 2'd0) : (first_fill != 2'd0));
  assign next_record = next_in_second ? second_front : first_front;

  assign release_head = pick & head_valid & ~head_marker;
  assign take = ~head_valid | pick;
  assign load = take & next_ready & ~skip;
  assign pop_first = load & ~next_in_second;
  assign pop_second = load & next_in_second;
  assign head_valid_next = skip | (take ? next_ready : head_valid);

  always_ff @(posedge clk_m) begin
    if (clear) begin
      head_valid <= 1'b0;
      head_marker <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      if (skip) begin
        head_marker <= 1'b1;
      end else if (load) begin
        head_marker <= 1'b0;
      end
    end
  end

  itasca_seq_clock_gate u_head_gate (
    .clk     (clk_m),
    .enable  (skip | load),
    .scan_en (scan_en),
    .gclk    (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_record <= skip ? marker_record : next_record;
    marker_seq <= expected;
  end

  // Records the checker takes at this edge, other than the one the head needs
  // next. Counting them here puts a new wait into the hold register at the store
  // edge itself rather than one edge later.
  assign arriving = feed_store | gap_store | feed_hold;
  assign arriving_not_expected = arriving & ~fill_at_expected;
  assign arriving_not_next = (feed_store & (feed_seq[7:0] != expected[7:0] + 8'd1)) | (gap_store & (gap_seq[7:0] != expected[7:0] + 8'd1)) | feed_hold;
  assign arriving_after_release = release_head ? arriving_not_next : arriving_not_expected;
  assign arriving_after_head = head_marker ? arriving_not_expected : arriving_not_next;

  // A stored or held record that finds E missing opens a wait. The merge blocks
  // every pick for the two edges until the hold limit includes it.
  assign wait_opening = synced & unit_enable & ~expected_present & arriving_not_expected & ~hold;

  // A unit that was presenting or waiting holds the merge while its head register
  // is empty and something is still stored or held for it. A unit that was idle
  // holds nothing while its first record is read.
  assign pending_after = (valid_count > {8'd0, release_head}) | held | held_here | arriving_after_release;
  assign active_next = synced & unit_enable & pending_after & (active | head_valid | wait_now | wait_opening);

  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      active <= 1'b0;
      hold <= 1'b0;
    end else begin
      active <= active_next;
      hold <= active_next & ~head_valid_next;
    end
  end

  // eligibility of next cycle's head against the hold limit
  assign next_timestamp = skip ? last_timestamp : next_record[47:0];
  // both limits compared side by side rather than through their minimum
  assign new_before_limit = (~hold_any | (next_timestamp < hold_timestamp)) & (~masked | (next_timestamp < masked_timestamp));
  assign current_before_limit = (~hold_any | (head_record[47:0] < hold_timestamp)) & (~masked | (head_record[47:0] < masked_timestamp));

  always_ff @(posedge clk_m) begin
    if (clear) begin
      eligible <= 1'b0;
    end else if (take | skip) begin
      eligible <= head_valid_next & new_before_limit;
    end else begin
      eligible <= head_valid_next & current_before_limit;
    end
  end

  // look-ahead: the next record is not in a bank yet although something lies beyond
  assign beyond_head = head_marker ? (valid_count != 9'd0) : (valid_count > 9'd1);
  assign look_ahead = head_valid & ~next_ready & (beyond_head | held | held_here | arriving_after_head);

endmodule
