// Sequence checker of one unit.
// At the mid-beat clk_m edge the checker classifies the multicast record and the
// gap-fill record addressed to this unit against the current expected sequence and
// valid bitmap, and the unit state applies the result at that same edge. So the
// classifying stage is also the writing stage and always sees the E that any skip
// has left, because skips only happen at the beat edge.

module itasca_seq_checker (
  input  logic         clk_m,
  input  logic         rst_m,
  input  logic         check_cycle,
  input  logic         unit_enable,

  input  logic         feed_hit,
  input  logic [31:0]  feed_seq,
  input  logic         gap_hit,
  input  logic [31:0]  gap_seq,

  input  logic         synced,
  input  logic [31:0]  expected,
  input  logic [31:0]  highest,
  input  logic [255:0] valid,

  output logic         feed_sync,
  output logic         feed_store,
  output logic         feed_hold,
  output logic         feed_late,
  output logic         feed_duplicate,
  output logic         gap_store,
  output logic         gap_late,
  output logic         gap_duplicate,
  output logic         gap_ahead,
  output logic         raise_highest,
  output logic [31:0]  new_highest,

  output logic         feed_write,
  output logic         gap_write
);

  import itasca_seq_pkg::*;

  logic [23:0] next_block;
  logic feed_in_window;
  logic feed_behind;
  logic feed_bit;
  logic gap_in_window;
  logic gap_behind;
  logic gap_bit;
  logic gap_same_as_feed;
  logic feed_raises;
  logic gap_raises;

  // The window test compares the upper bits with E's block and the next block
  // instead of subtracting, which keeps a carry chain off the store path.
  assign next_block = expected[31:8] + 24'd1;

  // multicast record
  assign feed_behind = seq_before(feed_seq, expected);
  assign feed_in_window = (feed_seq[7:0] >= expected[7:0]) ? (feed_seq[31:8] == expected[31:8]) : (feed_seq[31:8] == next_block);
  assign feed_bit = valid[feed_seq[7:0]];

  assign feed_sync = feed_hit & ~synced;
  assign feed_store = feed_hit & (~synced | (feed_in_window & ~feed_bit));
  assign feed_duplicate = feed_hit & synced & feed_in_window & feed_bit;
  assign feed_late = feed_hit & synced & feed_behind;
  assign feed_hold = feed_hit & synced & ~feed_behind & ~feed_in_window;

  // gap-fill record; the multicast copy wins a tie in the same beat
  assign gap_behind = seq_before(gap_seq, expected);
  assign gap_in_window = (gap_seq[7:0] >= expected[7:0]) ? (gap_seq[31:8] == expected[31:8]) : (gap_seq[31:8] == next_block);
  assign gap_same_as_feed = feed_store & (gap_seq[7:0] == feed_seq[7:0]);
  assign gap_bit = valid[gap_seq[7:0]] | gap_same_as_feed;

  assign gap_store = gap_hit & synced & gap_in_window & ~gap_bit;
  assign gap_duplicate = gap_hit & synced & gap_in_window & gap_bit;
  assign gap_late = gap_hit & (~synced | gap_behind);
  assign gap_ahead = gap_hit & synced & ~gap_behind & ~gap_in_window;

  // highest sequence seen, stored or held
  assign feed_raises = (feed_store | feed_hold) & synced & seq_before(highest, feed_seq);
  assign gap_raises = gap_store & seq_before(highest, gap_seq);

  always_comb begin
    raise_highest = feed_sync | feed_raises | gap_raises;
    if (feed_sync) begin
      new_highest = feed_seq;
    end else if (feed_raises & gap_raises) begin
      new_highest = seq_before(gap_seq, feed_seq) ? feed_seq : gap_seq;
    end else if (gap_raises) begin
      new_highest = gap_seq;
    end else begin
      new_highest = feed_seq;
    end
  end

  // write requests for the next beat's write slots
  always_ff @(posedge clk_m) begin
    if (rst_m | ~unit_enable) begin
      feed_write <= 1'b0;
      gap_write <= 1'b0;
    end else if (check_cycle) begin
      feed_write <= feed_store;
      gap_write <= gap_store;
    end
  end

endmodule
