// One sequencing unit: checker, shared state, head and reorder window

module itasca_seq_unit (
  input  logic         clk_w,
  input  logic         clk_m,
  input  logic         rst_w,
  input  logic         rst_m,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         beat_toggle,
  input  logic         check_cycle,
  input  logic         unit_enable,
  input  logic [19:0]  gap_timeout,

  // records addressed to this unit
  input  logic         feed_hit,
  input  logic [31:0]  feed_seq,
  input  logic [127:0] feed_record,
  input  logic         gap_hit,
  input  logic [31:0]  gap_seq,
  input  logic [7:0]   gap_copy_address,
  input  logic [127:0] gap_copy_record,

  // classification events
  output logic         feed_hold,
  output logic         feed_late,
  output logic         feed_duplicate,
  output logic         gap_late,
  output logic         gap_duplicate,
  output logic         gap_ahead,

  // merge
  input  logic         pick,
  input  logic         hold_any,
  input  logic [47:0]  hold_timestamp,
  input  logic         masked,
  input  logic [47:0]  masked_timestamp,
  output logic         head_valid,
  output logic         head_eligible,
  output logic         head_look_ahead,
  output logic         head_marker,
  output logic [31:0]  head_seq,
  output logic [127:0] head_record,
  output logic [47:0]  next_timestamp,
  output logic         hold,
  output logic         wait_opening,
  output logic [47:0]  last_timestamp,

  // gap request
  input  logic         request_accept,
  output logic         request_valid,
  output logic [31:0]  request_first,
  output logic [8:0]   request_count,

  // status
  output logic         synced,
  output logic         waiting,
  output logic [31:0]  expected
);

  logic         feed_sync;
  logic         feed_store;
  logic         gap_store;
  logic         raise_highest;
  logic [31:0]  new_highest;
  logic         feed_write;
  logic         gap_write;

  logic [255:0] valid;
  logic [8:0]   valid_count;
  logic [31:0]  highest;
  logic         held;
  logic         held_here;
  logic [31:0]  held_seq;

  logic         release_head;
  logic         skip;
  logic         skip_to_held;
  logic [31:0]  skip_target;
  logic [31:0]  marker_seq;

  logic         read_valid;
  logic [7:0]   read_address;
  logic [127:0] read_first;
  logic [127:0] read_second;

  itasca_seq_checker u_checker (
    .clk_m          (clk_m),
    .rst_m          (rst_m),
    .check_cycle    (check_cycle),
    .unit_enable    (unit_enable),
    .feed_hit       (feed_hit),
    .feed_seq       (feed_seq),
    .gap_hit        (gap_hit),
    .gap_seq        (gap_seq),
    .synced         (synced),
    .expected       (expected),
    .highest        (highest),
    .valid          (valid),
    .feed_sync      (feed_sync),
    .feed_store     (feed_store),
    .feed_hold      (feed_hold),
    .feed_late      (feed_late),
    .feed_duplicate (feed_duplicate),
    .gap_store      (gap_store),
    .gap_late       (gap_late),
    .gap_duplicate  (gap_duplicate),
    .gap_ahead      (gap_ahead),
    .raise_highest  (raise_highest),
    .new_highest    (new_highest),
    .feed_write     (feed_write),
    .gap_write      (gap_write)
  );

  itasca_seq_unit_state u_state (
    .clk_m             (clk_m),
    .rst_m             (rst_m),
    .check_cycle       (check_cycle),
    .scan_en           (scan_en),
    .unit_enable       (unit_enable),
    .feed_sync         (feed_sync),
    .feed_store        (feed_store),
    .feed_hold         (feed_hold),
    .feed_seq          (feed_seq),
    .gap_store         (gap_store),
    .gap_address       (gap_seq[7:0]),
    .raise_highest     (raise_highest),
    .new_highest       (new_highest),
    .release_head      (release_head),
    .release_timestamp (head_record[47:0]),
    .skip              (skip),
    .skip_to_held      (skip_to_held),
    .skip_target       (skip_target),
    .request_accept    (request_accept),
    .request_valid     (request_valid),
    .request_first     (request_first),
    .request_count     (request_count),
    .synced            (synced),
    .expected          (expected),
    .valid             (valid),
    .valid_count       (valid_count),
    .highest           (highest),
    .held              (held),
    .held_here         (held_here),
    .held_seq          (held_seq),
    .last_timestamp    (last_timestamp)
  );

  itasca_seq_head u_head (
    .clk_m           (clk_m),
    .rst_m           (rst_m),
    .check_cycle     (check_cycle),
    .scan_en         (scan_en),
    .unit_enable     (unit_enable),
    .gap_timeout     (gap_timeout),
    .synced          (synced),
    .expected        (expected),
    .valid           (valid),
    .valid_count     (valid_count),
    .held            (held),
    .held_here       (held_here),
    .held_seq        (held_seq),
    .last_timestamp  (last_timestamp),
    .feed_sync       (feed_sync),
    .feed_store      (feed_store),
    .feed_hold       (feed_hold),
    .gap_store       (gap_store),
    .feed_seq        (feed_seq),
    .feed_written    (feed_write),
    .gap_written     (gap_write),
    .gap_seq         (gap_seq),
    .read_valid      (read_valid),
    .read_address    (read_address),
    .read_first      (read_first),
    .read_second     (read_second),
    .pick             (pick),
    .hold_any         (hold_any),
    .hold_timestamp   (hold_timestamp),
    .masked           (masked),
    .masked_timestamp (masked_timestamp),
    .head_valid      (head_valid),
    .head_marker     (head_marker),
    .head_record     (head_record),
    .marker_seq      (marker_seq),
    .next_timestamp  (next_timestamp),
    .eligible        (head_eligible),
    .look_ahead      (head_look_ahead),
    .hold            (hold),
    .wait_opening    (wait_opening),
    .release_head    (release_head),
    .skip            (skip),
    .skip_to_held    (skip_to_held),
    .skip_target     (skip_target),
    .waiting         (waiting)
  );

  // a record head always sits at E
  assign head_seq = head_marker ? marker_seq : expected;

  itasca_seq_window u_window (
    .clk_w        (clk_w),
    .rst_w        (rst_w),
    .scan_mode    (scan_mode),
    .scan_en      (scan_en),
    .beat_toggle  (beat_toggle),
    .feed_write   (feed_write),
    .feed_address (feed_seq[7:0]),
    .feed_record  (feed_record),
    .gap_write    (gap_write),
    .gap_address  (gap_copy_address),
    .gap_record   (gap_copy_record),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_first   (read_first),
    .read_second  (read_second)
  );

endmodule
