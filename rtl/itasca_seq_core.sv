// Sequencing core: feed and gap-fill ports, the units, the gap request queue and
// the timestamp merge. Each port register is classified once per clk_i beat at the
// mid-beat clk_m edge; records that no unit may take are dropped and counted there,
// and the rest go to the checker of their unit. The units release records in
// sequence order, and the merge passes them on in timestamp order.

module itasca_seq_core #(
  parameter int NUM_UNITS = 8
) (
  input  logic clk_w,
  input  logic clk_m,
  input  logic clk_i,
  input  logic rst_w,
  input  logic rst_m,
  input  logic rst_i,
  input  logic ports_enable,
  input  logic scan_mode,
  input  logic scan_en,

  input  logic [3:0]                  feed_valid,
  output logic [3:0]                  feed_ready,
  input  logic [3:0][3:0]             feed_unit,
  input  logic [3:0][31:0]            feed_seq,
  input  logic [3:0][127:0]           feed_record,
  input  logic                        gapfill_valid,
  output logic                        gapfill_ready,
  input  logic [3:0]                  gapfill_unit,
  input  logic [31:0]                 gapfill_seq,
  input  logic [127:0]                gapfill_record,
  output logic                        gapreq_valid,
  input  logic                        gapreq_ready,
  output logic [3:0]                  gapreq_unit,
  output logic [31:0]                 gapreq_first,
  output logic [8:0]                  gapreq_count,

  output logic                        merge_valid,
  input  logic                        merge_ready,
  output logic [3:0]                  merge_unit,
  output logic [31:0]                 merge_seq,
  output logic [127:0]                merge_record,

  input  logic                        cfg_done,
  input  logic [NUM_UNITS-1:0]        cfg_unit_enable,
  input  logic [19:0]                 cfg_gap_timeout,

  output logic [NUM_UNITS-1:0]        stat_synced,
  output logic [NUM_UNITS-1:0]        stat_waiting,
  output logic [NUM_UNITS-1:0][31:0]  stat_expected,
  output logic [31:0]                 cnt_foreign,
  output logic [31:0]                 cnt_late,
  output logic [31:0]                 cnt_duplicate,
  output logic [31:0]                 cnt_ahead,
  output logic [31:0]                 cnt_marker_in,
  output logic [31:0]                 cnt_disabled,
  output logic [31:0]                 cnt_markers,
  output logic [31:0]                 cnt_gapreqs
);

  import itasca_seq_pkg::*;

  logic                        beat_toggle;
  logic                        check_cycle;
  logic                        accept_enable;
  logic [15:0]                 enable_by_unit;

  // ports
  logic [3:0]                  feed_consume;
  logic [3:0]                  feed_main_valid;
  logic [3:0][3:0]             feed_main_unit;
  logic [3:0][31:0]            feed_main_seq;
  logic [3:0][127:0]           feed_main_record;
  logic [3:0]                  feed_check;
  logic [3:0]                  feed_foreign;
  logic [3:0]                  feed_marker;
  logic [3:0]                  feed_disabled;
  logic [3:0]                  feed_held;

  logic                        gap_port_valid;
  logic [3:0]                  gap_port_unit;
  logic [31:0]                 gap_port_seq;
  logic [127:0]                gap_port_record;
  logic                        gap_check;
  logic                        gap_foreign;
  logic                        gap_marker;
  logic                        gap_disabled;
  logic [7:0]                  gap_copy_address;
  logic [127:0]                gap_copy_record;

  // units
  logic [NUM_UNITS-1:0]        feed_hit;
  logic [NUM_UNITS-1:0]        gap_hit;
  logic [NUM_UNITS-1:0]        feed_hold;
  logic [NUM_UNITS-1:0]        feed_late;
  logic [NUM_UNITS-1:0]        feed_duplicate;
  logic [NUM_UNITS-1:0]        gap_late;
  logic [NUM_UNITS-1:0]        gap_duplicate;
  logic [NUM_UNITS-1:0]        gap_ahead;
  logic [NUM_UNITS-1:0]        pick;
  logic                        hold_any;
  logic [47:0]                 hold_timestamp;
  logic                        masked;
  logic [47:0]                 masked_timestamp;
  logic [NUM_UNITS-1:0]        head_valid;
  logic [NUM_UNITS-1:0]        head_eligible;
  logic [NUM_UNITS-1:0]        head_look_ahead;
  logic [NUM_UNITS-1:0]        head_marker;
  logic [NUM_UNITS-1:0][31:0]  head_seq;
  logic [NUM_UNITS-1:0][127:0] head_record;
  logic [NUM_UNITS-1:0][47:0]  next_timestamp;
  logic [NUM_UNITS-1:0]        hold;
  logic [NUM_UNITS-1:0]        wait_opening;
  logic [NUM_UNITS-1:0][47:0]  last_timestamp;
  logic [NUM_UNITS-1:0]        request_accept;
  logic [NUM_UNITS-1:0]        request_valid;
  logic [NUM_UNITS-1:0][31:0]  request_first;
  logic [NUM_UNITS-1:0][8:0]   request_count;
  logic                        marker_picked;
  logic                        request_sent;

  itasca_seq_beat_phase u_beat_phase (
    .clk_w       (clk_w),
    .clk_m       (clk_m),
    .clk_i       (clk_i),
    .rst_w       (rst_w),
    .rst_m       (rst_m),
    .rst_i       (rst_i),
    .beat_toggle (beat_toggle),
    .check_cycle (check_cycle)
  );

  // no port handshake while closed, unconfigured or behind a reset
  assign accept_enable = ports_enable & cfg_done & ~rst_m;
  assign enable_by_unit = 16'(cfg_unit_enable);

  // feed ports
  for (genvar p = 0; p < FEED_PORTS; p++) begin : g_feed
    itasca_seq_feed_port u_port (
      .clk_i         (clk_i),
      .rst_i         (rst_i),
      .scan_en       (scan_en),
      .accept_enable (accept_enable),
      .in_valid      (feed_valid[p]),
      .in_ready      (feed_ready[p]),
      .in_unit       (feed_unit[p]),
      .in_seq        (feed_seq[p]),
      .in_record     (feed_record[p]),
      .consume       (feed_consume[p]),
      .main_valid    (feed_main_valid[p]),
      .main_unit     (feed_main_unit[p]),
      .main_seq      (feed_main_seq[p]),
      .main_record   (feed_main_record[p])
    );

    // drops decided at the port: foreign, then marker type, then disabled unit
    assign feed_check[p] = check_cycle & feed_main_valid[p];
    assign feed_foreign[p] = (feed_main_unit[p][1:0] != 2'(p)) | (int'(feed_main_unit[p]) >= NUM_UNITS);
    assign feed_marker[p] = ~feed_foreign[p] & (feed_main_record[p][127:120] == TYPE_GAP_MARKER);
    assign feed_disabled[p] = ~feed_foreign[p] & ~feed_marker[p] & ~enable_by_unit[feed_main_unit[p]];

    always_comb begin
      feed_held[p] = 1'b0;
      for (int u = p; u < NUM_UNITS; u += FEED_PORTS) begin
        feed_held[p] = feed_held[p] | feed_hold[u];
      end
    end

    // consume only changes at the mid-beat edge, where the port does not sample it
    always_ff @(posedge clk_m) begin
      if (rst_m) begin
        feed_consume[p] <= 1'b0;
      end else if (check_cycle) begin
        feed_consume[p] <= feed_main_valid[p] & ~feed_held[p];
      end
    end
  end

  // gap-fill port
  itasca_seq_gap_port u_gap_port (
    .clk_i         (clk_i),
    .rst_i         (rst_i),
    .scan_en       (scan_en),
    .accept_enable (accept_enable),
    .in_valid      (gapfill_valid),
    .in_ready      (gapfill_ready),
    .in_unit       (gapfill_unit),
    .in_seq        (gapfill_seq),
    .in_record     (gapfill_record),
    .out_valid     (gap_port_valid),
    .out_unit      (gap_port_unit),
    .out_seq       (gap_port_seq),
    .out_record    (gap_port_record)
  );

  assign gap_check = check_cycle & gap_port_valid;
  assign gap_foreign = (int'(gap_port_unit) >= NUM_UNITS);
  assign gap_marker = ~gap_foreign & (gap_port_record[127:120] == TYPE_GAP_MARKER);
  assign gap_disabled = ~gap_foreign & ~gap_marker & ~enable_by_unit[gap_port_unit];

  // The gap-fill write slot comes after the port register has moved on, so the
  // record is kept in a clk_m copy until then.
  always_ff @(posedge clk_m) begin
    if (check_cycle) begin
      gap_copy_address <= gap_port_seq[7:0];
      gap_copy_record <= gap_port_record;
    end
  end

  // units
  for (genvar u = 0; u < NUM_UNITS; u++) begin : g_unit
    localparam int PORT = u % FEED_PORTS;

    assign feed_hit[u] = feed_check[PORT] & ~feed_foreign[PORT] & ~feed_marker[PORT] & ~feed_disabled[PORT]
                         & (feed_main_unit[PORT] == 4'(u));
    assign gap_hit[u] = gap_check & ~gap_foreign & ~gap_marker & ~gap_disabled & (gap_port_unit == 4'(u));

    itasca_seq_unit u_unit (
      .clk_w            (clk_w),
      .clk_m            (clk_m),
      .rst_w            (rst_w),
      .rst_m            (rst_m),
      .scan_mode        (scan_mode),
      .scan_en          (scan_en),
      .beat_toggle      (beat_toggle),
      .check_cycle      (check_cycle),
      .unit_enable      (cfg_unit_enable[u]),
      .gap_timeout      (cfg_gap_timeout),
      .feed_hit         (feed_hit[u]),
      .feed_seq         (feed_main_seq[PORT]),
      .feed_record      (feed_main_record[PORT]),
      .gap_hit          (gap_hit[u]),
      .gap_seq          (gap_port_seq),
      .gap_copy_address (gap_copy_address),
      .gap_copy_record  (gap_copy_record),
      .feed_hold        (feed_hold[u]),
      .feed_late        (feed_late[u]),
      .feed_duplicate   (feed_duplicate[u]),
      .gap_late         (gap_late[u]),
      .gap_duplicate    (gap_duplicate[u]),
      .gap_ahead        (gap_ahead[u]),
      .pick             (pick[u]),
      .hold_any         (hold_any),
      .hold_timestamp   (hold_timestamp),
      .masked           (masked),
      .masked_timestamp (masked_timestamp),
      .head_valid       (head_valid[u]),
      .head_eligible    (head_eligible[u]),
      .head_look_ahead  (head_look_ahead[u]),
      .head_marker      (head_marker[u]),
      .head_seq         (head_seq[u]),
      .head_record      (head_record[u]),
      .next_timestamp   (next_timestamp[u]),
      .hold             (hold[u]),
      .wait_opening     (wait_opening[u]),
      .last_timestamp   (last_timestamp[u]),
      .request_accept   (request_accept[u]),
      .request_valid    (request_valid[u]),
      .request_first    (request_first[u]),
      .request_count    (request_count[u]),
      .synced           (stat_synced[u]),
      .waiting          (stat_waiting[u]),
      .expected         (stat_expected[u])
    );
  end

  itasca_seq_merge #(
    .NUM_UNITS (NUM_UNITS)
  ) u_merge (
    .clk_m           (clk_m),
    .rst_m           (rst_m),
    .head_valid      (head_valid),
    .head_eligible   (head_eligible),
    .head_look_ahead (head_look_ahead),
    .head_marker     (head_marker),
    .head_seq        (head_seq),
    .head_record     (head_record),
    .next_timestamp  (next_timestamp),
    .hold            (hold),
    .wait_opening    (wait_opening),
    .last_timestamp  (last_timestamp),
    .pick            (pick),
    .hold_any        (hold_any),
    .hold_timestamp  (hold_timestamp),
    .masked          (masked),
    .masked_timestamp (masked_timestamp),
    .marker_picked   (marker_picked),
    .merge_valid     (merge_valid),
    .merge_ready     (merge_ready),
    .merge_unit      (merge_unit),
    .merge_seq       (merge_seq),
    .merge_record    (merge_record)
  );

  itasca_seq_gap_queue #(
    .NUM_UNITS (NUM_UNITS)
  ) u_gap_queue (
    .clk_m          (clk_m),
    .clk_i          (clk_i),
    .rst_m          (rst_m),
    .rst_i          (rst_i),
    .scan_en        (scan_en),
    .check_cycle    (check_cycle),
    .ports_enable   (ports_enable),
    .request_valid  (request_valid),
    .request_first  (request_first),
    .request_count  (request_count),
    .request_accept (request_accept),
    .gapreq_valid   (gapreq_valid),
    .gapreq_ready   (gapreq_ready),
    .gapreq_unit    (gapreq_unit),
    .gapreq_first   (gapreq_first),
    .gapreq_count   (gapreq_count),
    .request_sent   (request_sent)
  );

  // counters
  itasca_seq_event_counter #(.EVENTS(5)) u_count_foreign (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events ({gap_check & gap_foreign, feed_check & feed_foreign}),
    .count  (cnt_foreign)
  );

  itasca_seq_event_counter #(.EVENTS(5)) u_count_marker_in (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events ({gap_check & gap_marker, feed_check & feed_marker}),
    .count  (cnt_marker_in)
  );

  itasca_seq_event_counter #(.EVENTS(5)) u_count_disabled (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events ({gap_check & gap_disabled, feed_check & feed_disabled}),
    .count  (cnt_disabled)
  );

  itasca_seq_event_counter #(.EVENTS(2 * NUM_UNITS)) u_count_late (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events ({gap_late, feed_late}),
    .count  (cnt_late)
  );

  itasca_seq_event_counter #(.EVENTS(2 * NUM_UNITS)) u_count_duplicate (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events ({gap_duplicate, feed_duplicate}),
    .count  (cnt_duplicate)
  );

  itasca_seq_event_counter #(.EVENTS(NUM_UNITS)) u_count_ahead (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events (gap_ahead),
    .count  (cnt_ahead)
  );

  itasca_seq_event_counter #(.EVENTS(1)) u_count_markers (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events (marker_picked),
    .count  (cnt_markers)
  );

  itasca_seq_event_counter #(.EVENTS(1)) u_count_gapreqs (
    .clk_m  (clk_m),
    .rst_m  (rst_m),
    .events (request_sent),
    .count  (cnt_gapreqs)
  );

endmodule
