// Itasca-SEQ top-level testbench, checked against the reference model

module itasca_seq_tb;

  import itasca_seq_ref_pkg::*;

  localparam int MAX_UNITS = 16;
  localparam int PORTS = 5;
  localparam int GAPFILL = 4;

  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_UNIT_ENABLE = 12'h010;
  localparam bit [11:0] ADDR_GAP_TIMEOUT = 12'h014;
  localparam bit [11:0] ADDR_EXPECTED = 12'h100;
  localparam bit [11:0] ADDR_UNIT_STATE = 12'h180;
  localparam bit [11:0] ADDR_COUNTERS = 12'h200;

  localparam bit [23:0] ID_PREFIX = 24'h15C0_01;
  localparam int TIMEOUT_RESET = 4096;
  localparam int BUS_WAIT_LIMIT = 400;

  // the unit count comes from the ID register
  int num_units;
  bit [31:0] enable_all;

  // run settings
  string test_name;
  int seed;
  real period_ns;
  real cycle_ns;
  real port_cycle_ns;
  real drive_ns;
  int records_per_unit;
  bit verbose;
  realtime run_limit_ns;

  // clocks and resets
  logic clk_w;
  logic hclk;
  logic rst_n;
  logic hresetn;
  logic scan_clk;
  logic scan_mode;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  wire clk_i_out_west;
  wire clk_i_out_east;
  wire clk_m_out;

  // feed ports 0..3, gap-fill as port 4
  logic [PORTS-1:0] port_valid;
  logic [3:0] port_unit [PORTS];
  logic [31:0] port_seq [PORTS];
  logic [127:0] port_record [PORTS];
  wire [PORTS-1:0] port_ready;

  wire gapreq_valid;
  logic gapreq_ready;
  wire [3:0] gapreq_unit;
  wire [31:0] gapreq_first;
  wire [8:0] gapreq_count;

  wire egress_valid;
  logic egress_ready;
  wire [3:0] egress_unit;
  wire [31:0] egress_seq;
  wire [127:0] egress_record;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  // one slave on the bus
  assign hready = hreadyout;

  itasca_seq dut (
    .clk_w          (clk_w),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .clk_i_out_west (clk_i_out_west),
    .clk_i_out_east (clk_i_out_east),
    .clk_m_out      (clk_m_out),
    .feed0_valid    (port_valid[0]),
    .feed0_ready    (port_ready[0]),
    .feed0_unit     (port_unit[0]),
    .feed0_seq      (port_seq[0]),
    .feed0_record   (port_record[0]),
    .feed1_valid    (port_valid[1]),
    .feed1_ready    (port_ready[1]),
    .feed1_unit     (port_unit[1]),
    .feed1_seq      (port_seq[1]),
    .feed1_record   (port_record[1]),
    .feed2_valid    (port_valid[2]),
    .feed2_ready    (port_ready[2]),
    .feed2_unit     (port_unit[2]),
    .feed2_seq      (port_seq[2]),
    .feed2_record   (port_record[2]),
    .feed3_valid    (port_valid[3]),
    .feed3_ready    (port_ready[3]),
    .feed3_unit     (port_unit[3]),
    .feed3_seq      (port_seq[3]),
    .feed3_record   (port_record[3]),
    .gapfill_valid  (port_valid[4]),
    .gapfill_ready  (port_ready[4]),
    .gapfill_unit   (port_unit[4]),
    .gapfill_seq    (port_seq[4]),
    .gapfill_record (port_record[4]),
    .gapreq_valid   (gapreq_valid),
    .gapreq_ready   (gapreq_ready),
    .gapreq_unit    (gapreq_unit),
    .gapreq_first   (gapreq_first),
    .gapreq_count   (gapreq_count),
    .egress_valid   (egress_valid),
    .egress_ready   (egress_ready),
    .egress_unit    (egress_unit),
    .egress_seq     (egress_seq),
    .egress_record  (egress_record),
    .hsel           (hsel),
    .haddr          (haddr),
    .htrans         (htrans),
    .hwrite         (hwrite),
    .hsize          (hsize),
    .hwdata         (hwdata),
    .hready         (hready),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata)
  );

  itasca_seq_ref model;

  // ---------------------------------------------------------------------------
  // clocks

  initial begin
    clk_w = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
`ifdef POWER_UP_RANDOM
    // stopped from power-up, first rising edge at 0.8 ns
    #(0.8 - period_ns / 2.0);
`endif
    forever #(period_ns / 2.0) clk_w = ~clk_w;
  end

  // hclk keeps a phase that never meets a clk_w edge
  initial begin
    hclk = 1'b0;
    #(1.337);
    forever #(2.5) hclk = ~hclk;
  end

  // ---------------------------------------------------------------------------
  // bench state

  int errors;
  bit checks_on;
  longint reset_epoch;
  realtime closed_from;
  realtime closed_until;
  bit closing_active;
  bit [31:0] config_enable;
  int config_timeout;
  bit core_expected_running;
  bit power_up_hold;

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("BENCH ERROR %0.3f ns: %s", $realtime, text);
  endfunction

  function automatic bit ports_closed();
    return $realtime > closed_from && $realtime < closed_until;
  endfunction

  // record contents follow from unit, sequence and timestamp
  function automatic record_t make_record(int unit, seq_t seq, stamp_t stamp);
    record_t record;
    record[47:0] = stamp;
    record[79:48] = seq ^ 32'h5A5A_0F0F;
    record[111:80] = {seq[15:0], 8'(unit), 8'(seq[31:24])} ^ 32'hC3A5_9617;
    record[119:112] = 8'(unit * 37) ^ seq[7:0];
    record[127:120] = 8'h20 + 8'(unit << 3) + 8'(seq[2:0]);
    return record;
  endfunction

  function automatic bit [35:0] key_of(int unit, seq_t seq);
    return {4'(unit), seq};
  endfunction

  // ---------------------------------------------------------------------------
  // feed and gap-fill drivers, on the forwarded west clock

  typedef struct {
    int unit;
    seq_t seq;
    record_t record;
    longint not_before;
  } offer_t;

  // One queue object per port. Queue methods go through a plain handle, because
  // a simulator was seen to change a copy when the handle is indexed in place.
  class offer_queue;
    offer_t items[$];
  endclass

  offer_queue port_queue [PORTS];
  offer_t port_offer [PORTS];
  bit [PORTS-1:0] port_busy;
  bit [PORTS-1:0] ready_seen;
  longint port_cycle;
  realtime port_edge;
  realtime offer_time [PORTS];
  longint handshakes [PORTS];
  realtime last_handshake;

  typedef struct {
    int port;
    int unit;
    seq_t seq;
    record_t record;
    realtime at;
  } handshake_t;

  handshake_t handshake_log[$];
  realtime accept_time [bit [35:0]];
  realtime gapfill_time [bit [35:0]];

  // archive of every record published, for gap-fill answers
  record_t archive [bit [35:0]];
  bit unrecoverable [bit [35:0]];
  bit fill_auto;
  int fill_delay;
  int fill_spread;

  function automatic void offer(int port, int unit, seq_t seq, record_t record, longint not_before);
    offer_t item;
    offer_queue queue;
    item.unit = unit;
    item.seq = seq;
    item.record = record;
    item.not_before = not_before;
    queue = port_queue[port];
    queue.items.push_back(item);
  endfunction

  function automatic void handshake(int port, offer_t item);
    if (power_up_hold) begin
      error($sformatf("power-up: port %0d took a record before the ports opened, rst_n %b", port, rst_n));
      return;
    end
    if (ports_closed())
      error($sformatf("port %0d: handshake for unit %0d seq %0d while the core is in reset", port, item.unit, item.seq));
    handshakes[port]++;
    if (verbose)
      $display("%0.3f ns: port %0d takes unit %0d seq %0d type %h stamp %0d", $realtime, port, item.unit, item.seq,
               item.record[127:120], item.record[47:0]);
    last_handshake = $realtime;
    begin
      handshake_t entry;
      entry.port = port;
      entry.unit = item.unit;
      entry.seq = item.seq;
      entry.record = item.record;
      entry.at = $realtime;
      handshake_log.push_back(entry);
    end
    if (port == GAPFILL)
      gapfill_time[key_of(item.unit, item.seq)] = $realtime;
    else
      accept_time[key_of(item.unit, item.seq)] = $realtime;
    model.accepted(port, item.unit, item.seq, item.record, $realtime);
  endfunction

  always @(negedge clk_i_out_west)
    ready_seen = port_ready;

  // A forwarded clock can stop low with a pulse behind it, and the outputs may then change before
  // its next rising edge. The neighbour takes the value just before that edge, so the sample
  // follows every change while the clock is low.
  initial forever begin
    @(port_ready);
    if (clk_i_out_west === 1'b0)
      ready_seen = port_ready;
  end

  always @(posedge clk_i_out_west) begin
    port_cycle++;
    port_edge = $realtime;
    for (int p = 0; p < PORTS; p++)
      if (port_valid[p] && ready_seen[p]) begin
        port_busy[p] = 1'b0;
        handshake(p, port_offer[p]);
      end
    ready_seen = '0;

    #(drive_ns);
    for (int p = 0; p < PORTS; p++) begin
      offer_queue queue;
      queue = port_queue[p];
      if (!port_busy[p] && queue.items.size() != 0 && queue.items[0].not_before <= port_cycle) begin
        port_offer[p] = queue.items.pop_front();
        port_busy[p] = 1'b1;
        offer_time[p] = port_edge;
        model.offered(p, port_offer[p].unit, port_offer[p].seq, port_offer[p].record, port_edge);
      end
      port_valid[p] = port_busy[p] || power_up_hold;
      port_unit[p] = 4'(port_offer[p].unit);
      port_seq[p] = port_offer[p].seq;
      port_record[p] = port_offer[p].record;
    end
  end

  function automatic bit ports_idle();
    for (int p = 0; p < PORTS; p++)
      if (port_busy[p] || port_queue[p].items.size() != 0)
        return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // gap requests, on the forwarded east clock

  typedef struct {
    int unit;
    seq_t first;
    int count;
    realtime at;
  } request_t;

  request_t request_log[$];
  int gapreq_duty;
  bit gapreq_stall;
  bit request_seen_valid;
  bit request_seen_ready;
  bit [3:0] request_seen_unit;
  bit [31:0] request_seen_first;
  bit [8:0] request_seen_count;
  bit request_hold;
  longint request_hold_epoch;
  bit [44:0] request_held;
  realtime east_edge;

  always @(negedge clk_i_out_east) begin
    request_seen_valid = gapreq_valid;
    request_seen_ready = gapreq_ready;
    request_seen_unit = gapreq_unit;
    request_seen_first = gapreq_first;
    request_seen_count = gapreq_count;
    if (checks_on && request_hold && request_hold_epoch == reset_epoch && rst_n)
      if (!gapreq_valid || {gapreq_unit, gapreq_first, gapreq_count} != request_held)
        error("gapreq_valid fell or its data changed before the request was taken");
  end

  initial forever begin
    @(gapreq_valid or gapreq_ready or gapreq_unit or gapreq_first or gapreq_count);
    if (clk_i_out_east === 1'b0) begin
      request_seen_valid = gapreq_valid;
      request_seen_ready = gapreq_ready;
      request_seen_unit = gapreq_unit;
      request_seen_first = gapreq_first;
      request_seen_count = gapreq_count;
    end
  end

  always @(posedge clk_i_out_east) begin
    east_edge = $realtime;
    request_hold = 1'b0;
    if (request_seen_valid && request_seen_ready)
      request_taken(request_seen_unit, request_seen_first, request_seen_count);
    else if (request_seen_valid) begin
      request_hold = 1'b1;
      request_hold_epoch = reset_epoch;
      request_held = {request_seen_unit, request_seen_first, request_seen_count};
    end
    request_seen_valid = 1'b0;

    #(drive_ns);
    gapreq_ready = power_up_hold || (checks_on && !gapreq_stall && ($urandom_range(99) < gapreq_duty));
  end

  function automatic void request_taken(int unit, seq_t first, int count);
    if (power_up_hold) begin
      error($sformatf("power-up: gap request taken before the ports opened, rst_n %b", rst_n));
      return;
    end
    if (ports_closed())
      error($sformatf("gap request (%0d, %0d, %0d) taken while the core is in reset", unit, first, count));
    begin
      request_t entry;
      entry.unit = unit;
      entry.first = first;
      entry.count = count;
      entry.at = $realtime;
      request_log.push_back(entry);
    end
    if (verbose)
      $display("%0.3f ns: gap request (%0d, %0d, %0d)", $realtime, unit, first, count);
    model.gapreq(unit, first, count, $realtime);
    if (fill_auto)
      for (int i = 0; i < count && i < 256; i++) begin
        bit [35:0] key;
        key = key_of(unit, first + i);
        if (archive.exists(key) && !unrecoverable.exists(key))
          offer(GAPFILL, unit, first + i, archive[key], port_cycle + fill_delay + $urandom_range(fill_spread));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // egress, on the forwarded clk_m

  typedef struct {
    int unit;
    seq_t seq;
    record_t record;
    realtime at;
  } egress_t;

  egress_t egress_log[$];
  int egress_at [bit [35:0]];
  realtime shown_at [bit [35:0]];
  int egress_duty;
  bit egress_stall;
  longint m_cycle;
  realtime m_edge;
  bit egress_seen_valid;
  bit egress_seen_ready;
  bit [3:0] egress_seen_unit;
  bit [31:0] egress_seen_seq;
  bit [127:0] egress_seen_record;
  bit egress_shown;
  bit [35:0] egress_shown_key;
  bit egress_hold;
  longint egress_hold_epoch;
  bit [163:0] egress_held;
  bit measuring;
  longint measured_cycles;
  longint measured_transfers;
  realtime last_egress;

  always @(negedge clk_m_out) begin
    egress_seen_valid = egress_valid;
    egress_seen_ready = egress_ready;
    egress_seen_unit = egress_unit;
    egress_seen_seq = egress_seq;
    egress_seen_record = egress_record;
    if (egress_valid === 1'b1) begin
      bit [35:0] key;
      key = key_of(egress_unit, egress_seq);
      if (!egress_shown || key != egress_shown_key)
        if (!shown_at.exists(key))
          shown_at[key] = m_edge;
      egress_shown = 1'b1;
      egress_shown_key = key;
    end
    if (checks_on && egress_hold && egress_hold_epoch == reset_epoch && rst_n)
      if (!egress_valid || {egress_unit, egress_seq, egress_record} != egress_held)
        error("egress_valid fell or its data changed before the transfer");
  end

  initial forever begin
    @(egress_valid or egress_ready or egress_unit or egress_seq or egress_record);
    if (clk_m_out === 1'b0) begin
      egress_seen_valid = egress_valid;
      egress_seen_ready = egress_ready;
      egress_seen_unit = egress_unit;
      egress_seen_seq = egress_seq;
      egress_seen_record = egress_record;
    end
  end

  always @(posedge clk_m_out) begin
    m_cycle++;
    m_edge = $realtime;
    egress_hold = 1'b0;
    if (measuring)
      measured_cycles++;
    if (checks_on && rst_n)
      model.merge_edge($realtime, egress_seen_valid && egress_seen_ready);
    if (egress_seen_valid && egress_seen_ready) begin
      egress_shown = 1'b0;
      egress_taken(egress_seen_unit, egress_seen_seq, egress_seen_record);
    end else if (egress_seen_valid) begin
      egress_hold = 1'b1;
      egress_hold_epoch = reset_epoch;
      egress_held = {egress_seen_unit, egress_seen_seq, egress_seen_record};
    end
    egress_seen_valid = 1'b0;

    #(drive_ns);
    egress_ready = power_up_hold || (checks_on && !egress_stall && ($urandom_range(99) < egress_duty));
    if (checks_on && !egress_ready)
      model.exact_picks = 0;
  end

  function automatic void egress_taken(int unit, seq_t seq, record_t record);
    if (power_up_hold) begin
      error($sformatf("power-up: egress record taken before the ports opened, rst_n %b", rst_n));
      return;
    end
    if (ports_closed())
      error($sformatf("egress transfer (unit %0d seq %0d) while the core is in reset", unit, seq));
    if (measuring)
      measured_transfers++;
    if (verbose)
      $display("%0.3f ns: egress unit %0d seq %0d type %h stamp %0d count %0d", $realtime, unit, seq,
               record[127:120], record[47:0], record[79:48]);
    last_egress = $realtime;
    egress_at[key_of(unit, seq)] = egress_log.size();
    begin
      egress_t entry;
      entry.unit = unit;
      entry.seq = seq;
      entry.record = record;
      entry.at = $realtime;
      egress_log.push_back(entry);
    end
    model.egress(unit, seq, record, $realtime);
  endfunction

  // ---------------------------------------------------------------------------
  // port gate
  // The constraints give the paths from ports_open to the ready and valid outputs a setup check a
  // port clock cycle late. That holds only if ports_open changes while the divided clocks have
  // been stopped for two clk_w edges, or while every register behind the AND is low. The check
  // reaches inside the design, so only a build that defines PORT_GATE_CHECK has it, and the
  // reset-offset and random power-up checks build it so.
`ifdef PORT_GATE_CHECK

  // No divided edge comes before the first clk_w edge, so the clocks count as stopped from time 0.
  bit port_gate_last;
  bit [1:0] divider_stopped = 2'b11;
  int port_gate_changes;

  always @(posedge clk_w) begin
    #0.001;
    if (dut.u_reset_ctrl.ports_open !== port_gate_last && !$isunknown(dut.u_reset_ctrl.ports_open)
        && !$isunknown(port_gate_last)) begin
      port_gate_changes++;
      if (divider_stopped != 2'b11
          && {dut.feed_ready, dut.gapfill_ready_q, dut.gapreq_valid_q, dut.egress_valid_q} !== '0)
        error($sformatf("ports_open changed to %b with the divided clocks running and ready or valid registers %b high",
                        dut.u_reset_ctrl.ports_open,
                        {dut.feed_ready, dut.gapfill_ready_q, dut.gapreq_valid_q, dut.egress_valid_q}));
    end
    port_gate_last = dut.u_reset_ctrl.ports_open;
    divider_stopped = {divider_stopped[0], dut.divider_run === 1'b0};
  end
`endif

  // ---------------------------------------------------------------------------
  // handshake outputs change only at their own clock edges

  realtime west_change;
  realtime east_change;
  realtime egress_change;
  realtime west_rise;
  realtime east_rise;
  realtime egress_rise;
  longint west_rises;
  longint east_rises;
  longint egress_rises;

  // Changes away from a rising edge of their clock, the last one since that edge
  bit west_between;
  bit east_between;
  bit egress_between;
  realtime west_between_last;
  realtime east_between_last;
  realtime egress_between_last;

  // A ready or valid output changes at a rising edge of its forwarded clock, or while that clock
  // is stopped, and then with no rising edge of it within a clk_w cycle before or after. The
  // stop is only ever for a reset, so a change away from an edge must also find the clock low
  // and the next edge later than a whole period of the running clock.
  function automatic void change_away(string name, string clock, logic clock_level, realtime rise,
                                      ref bit between, ref realtime between_last);
    if ($realtime == rise)
      return;
    if (checks_on && (clock_level !== 1'b0 || $realtime - rise < period_ns))
      error($sformatf("%s changed %0.3f ns after a %s rising edge, with the clock %b", name, $realtime - rise, clock,
                      clock_level));
    between = 1'b1;
    between_last = $realtime;
  endfunction

  function automatic void edge_after_change(string name, string clock, int clock_cycles, realtime rise,
                                            ref bit between, ref realtime between_last);
    if (checks_on && between && between_last != $realtime) begin
      if ($realtime - rise <= clock_cycles * period_ns + period_ns / 8)
        error($sformatf("%s changed between %s edges while %s ran", name, clock, clock));
      else if ($realtime - between_last < period_ns)
        error($sformatf("%s changed %0.3f ns before a %s rising edge", name, $realtime - between_last, clock));
    end
    between = 1'b0;
  endfunction

  // Event loops rather than always blocks: one simulator takes an always block
  // that only reads $realtime for combinational logic and never runs it again.
  initial forever begin
    @(port_ready);
    west_change = $realtime;
    change_away("feed or gap-fill ready", "clk_i", clk_i_out_west, west_rise, west_between, west_between_last);
  end

  initial forever begin
    @(gapreq_valid);
    east_change = $realtime;
    change_away("gapreq_valid", "clk_i", clk_i_out_east, east_rise, east_between, east_between_last);
  end

  initial forever begin
    @(egress_valid);
    egress_change = $realtime;
    change_away("egress_valid", "clk_m", clk_m_out, egress_rise, egress_between, egress_between_last);
  end

  always @(posedge clk_i_out_west) begin
    edge_after_change("feed or gap-fill ready", "clk_i", 4, west_rise, west_between, west_between_last);
    west_rise = $realtime;
    west_rises++;
  end

  always @(negedge clk_i_out_west)
    if (checks_on && west_change > west_rise)
      error("feed or gap-fill ready changed after a clk_i edge");

  always @(posedge clk_i_out_east) begin
    edge_after_change("gapreq_valid", "clk_i", 4, east_rise, east_between, east_between_last);
    east_rise = $realtime;
    east_rises++;
  end

  always @(negedge clk_i_out_east)
    if (checks_on && east_change > east_rise)
      error("gapreq_valid changed after a clk_i edge");

  always @(posedge clk_m_out) begin
    edge_after_change("egress_valid", "clk_m", 2, egress_rise, egress_between, egress_between_last);
    egress_rise = $realtime;
    egress_rises++;
  end

  always @(negedge clk_m_out)
    if (checks_on && egress_change > egress_rise)
      error("egress_valid changed after a clk_m edge");

  realtime bus_change;
  realtime bus_rise;
  realtime bus_reset_change;

  initial forever begin
    @(hreadyout or hresp or hrdata);
    bus_change = $realtime;
  end

  initial forever begin
    @(hresetn);
    bus_reset_change = $realtime;
  end

  always @(posedge hclk) begin
    if (checks_on && bus_change > bus_rise && bus_change != $realtime && bus_reset_change < bus_rise)
      error("AHB outputs changed between hclk rising edges");
    bus_rise = $realtime;
  end

  // no control output unknown once the resets have acted
  always @(negedge clk_w)
    if (checks_on)
      if ($isunknown({port_ready, gapreq_valid, egress_valid, hreadyout, hresp,
                      clk_i_out_west, clk_i_out_east, clk_m_out}))
        error($sformatf("unknown control output: ready %b gapreq_valid %b egress_valid %b hreadyout %b hresp %b clocks %b%b%b",
                        port_ready, gapreq_valid, egress_valid, hreadyout, hresp,
                        clk_i_out_west, clk_i_out_east, clk_m_out));

  // ---------------------------------------------------------------------------
  // AHB-Lite master

  bit bus_busy;
  bit bus_error;
  bit bus_aborted;
  int bus_waits;
  realtime bus_started;
  realtime bus_done;

  task automatic bus_access(input bit write, input bit [11:0] address, input bit [31:0] data_out,
                            input bit [2:0] size, input bit at_once, output bit [31:0] data_in);
    bit ready;
    bit response;
    bit first_error;
    int waits;

    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
    bus_aborted = 1'b0;
    if (!at_once) begin
      @(posedge hclk);
      #(1.0);
    end
    bus_started = $realtime;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = write;
    hsize = size;
    waits = 0;
    data_in = '0;

    // address phase
    forever begin
      @(negedge hclk);
      ready = hreadyout;
      @(posedge hclk);
      if (!hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (ready === 1'b1)
        break;
      waits++;
      if (waits > BUS_WAIT_LIMIT) begin
        error($sformatf("AHB address phase at %h stalled", address));
        break;
      end
    end
    #(1.0);
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hwdata = data_out;

    // data phase
    first_error = 1'b0;
    response = 1'b0;
    while (!bus_aborted) begin
      @(negedge hclk);
      ready = hreadyout;
      response = hresp;
      data_in = hrdata;
      @(posedge hclk);
      if (!hresetn) begin
        bus_aborted = 1'b1;
        break;
      end
      if (ready === 1'b1)
        break;
      if (response)
        first_error = 1'b1;
      else if (first_error)
        error($sformatf("AHB access at %h: ERROR withdrawn before its second cycle", address));
      waits++;
      if (waits > BUS_WAIT_LIMIT) begin
        error($sformatf("AHB access at %h stalled", address));
        break;
      end
    end
    if (!bus_aborted && response && !first_error)
      error($sformatf("AHB access at %h: one-cycle ERROR response", address));
    if (!bus_aborted && !response && first_error)
      error($sformatf("AHB access at %h: ERROR first cycle ended with OKAY", address));
    bus_error = response;
    bus_waits = waits;
    bus_done = $realtime;
    bus_busy = 1'b0;
  endtask

  task automatic reg_read(input bit [11:0] address, output bit [31:0] value);
    bus_access(1'b0, address, '0, 3'd2, 1'b0, value);
    if (bus_error)
      error($sformatf("AHB read at %h answered ERROR", address));
  endtask

  task automatic reg_write(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] ignored;
    bus_access(1'b1, address, value, 3'd2, 1'b0, ignored);
    if (bus_error)
      error($sformatf("AHB write at %h answered ERROR", address));
  endtask

  task automatic reg_check(input bit [11:0] address, input bit [31:0] expected, input string name);
    bit [31:0] value;
    reg_read(address, value);
    if (!bus_error && value !== expected)
      error($sformatf("%s reads %h, expected %h", name, value, expected));
  endtask

  task automatic reg_refused(input bit write, input bit [11:0] address, input bit [2:0] size);
    bit [31:0] value;
    bus_access(write, address, 32'hFFFF_FFFF, size, 1'b0, value);
    if (!bus_error)
      error($sformatf("AHB %s at %h size %0d was not refused", write ? "write" : "read", address, size));
  endtask

  task automatic set_timeout(int value);
    if (core_expected_running)
      model.timeout_written($realtime, value);
    reg_write(ADDR_GAP_TIMEOUT, value);
    config_timeout = value;
    if (core_expected_running)
      model.timeout_settled(bus_done);
  endtask

  task automatic set_enable(bit [31:0] mask);
    if (core_expected_running)
      model.enable_written(mask);
    reg_write(ADDR_UNIT_ENABLE, mask);
    config_enable = mask;
    if (core_expected_running)
      model.enable_settled(bus_done);
  endtask

  // every unit synchronizes again on its next record
  task automatic resync_all();
    set_enable(32'h0);
    wait_cycles(40);
    set_enable(enable_all);
    wait_cycles(40);
  endtask

  // where a quiet unit goes on from
  function automatic seq_t next_of(int unit, seq_t fresh);
    if (model.units[unit].synced)
      return model.units[unit].next_release;
    return fresh;
  endfunction

  // ---------------------------------------------------------------------------
  // resets

  task automatic wait_ns(real time_ns);
    #(time_ns);
  endtask

  task automatic wait_cycles(int cycles);
    #(cycles * cycle_ns);
  endtask

  // rst_n falls at an odd phase, and no handshake finishes from then on
  task automatic core_reset_assert();
    rst_n = 1'b0;
    reset_epoch++;
    closed_from = $realtime;
    closed_until = 1.0e18;
    core_expected_running = 0;
    model.reset_asserted();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    // The closing check sets the end once the clocks restart.
    closed_until = closing_active ? 1.0e18 : $realtime + 4 * port_cycle_ns;
    core_expected_running = 1;
    model.restart($realtime, config_enable, config_timeout);
  endtask

  task automatic bus_reset_assert();
    @(posedge hclk);
    #(1.1);
    hresetn = 1'b0;
    hsel = 1'b0;
    htrans = 2'b00;
    config_enable = enable_all;
    config_timeout = TIMEOUT_RESET;
  endtask

  // hresetn leaves reset just after an hclk edge, as a synchronized system reset does
  task automatic bus_reset_release();
    @(posedge hclk);
    #(0.2);
    hresetn = 1'b1;
  endtask

  // the slave's synchronizer lets it take its first address phase at the third edge
  task automatic first_bus_cycle();
    repeat (2) @(posedge hclk);
    #(1.0);
  endtask

  task automatic wait_running(int limit_ns);
    bit [31:0] status;
    realtime start;
    start = $realtime;
    forever begin
      bus_access(1'b0, ADDR_STATUS, '0, 3'd2, 1'b0, status);
      if (!bus_error && status[0])
        break;
      if ($realtime - start > limit_ns) begin
        error($sformatf("core not running %0d ns after reset, STATUS %h", limit_ns, status));
        break;
      end
      wait_ns(20.0);
    end
  endtask

`ifdef POWER_UP_ACKNOWLEDGE
  // R22 from its own power-up state, in the both_resets run alone. The core's
  // acknowledge powers up at 1 and the reset thermometer full, so the dividers
  // stay stopped while rst_n is low and no core clock edge can clear the
  // acknowledge. These deposits reach inside the design, so only a build that
  // defines POWER_UP_ACKNOWLEDGE has them; the sign-off bench does not.
  bit power_up_acknowledge;

  initial begin
    power_up_acknowledge = $test$plusargs("test=both_resets");
    if (power_up_acknowledge) begin
      dut.u_reset_ctrl.stage = '1;
      dut.u_regs.u_config.acknowledge = 1'b1;
    end
  end
`endif

  task automatic power_on();
    bit [31:0] id;
    rst_n = 1'b0;
    hresetn = 1'b0;
    wait_ns(64 * period_ns);

    // R22 at power-up: the core's clocks have not run, so its acknowledge may hold
    // any value. The first address phase after hresetn, at the third edge, is
    // answered at once, STATUS shows the core in reset alone, and a core register
    // read answers ERROR within two wait states.
    bus_reset_release();
    first_bus_cycle();
`ifdef POWER_UP_ACKNOWLEDGE
    if (power_up_acknowledge) begin
      if (dut.u_regs.acknowledge_hclk !== 1'b1 || dut.u_regs.core_reset_hclk !== 1'b1 || dut.u_regs.u_config.acknowledge !== 1'b1)
        error($sformatf("power-up case not reached: acknowledge %b, at hclk %b, core reset at hclk %b",
                        dut.u_regs.u_config.acknowledge, dut.u_regs.acknowledge_hclk, dut.u_regs.core_reset_hclk));
      else
        $display("power-up: first access after hresetn with the acknowledge at 1 and rst_n low");
    end
`endif
    bus_access(1'b0, ADDR_ID, '0, 3'd2, 1'b1, id);
    if (bus_error || bus_waits > 2)
      error($sformatf("ID read at the first edge after hresetn at power-up: error %b after %0d wait states", bus_error,
                      bus_waits));
    begin
      bit [31:0] value;
      bus_access(1'b0, ADDR_STATUS, '0, 3'd2, 1'b1, value);
      if (bus_error || value != 32'h4)
        error($sformatf("STATUS %h (error %b) at power-up with rst_n low, expected 4", value, bus_error));
      bus_access(1'b0, ADDR_COUNTERS + 12'h020, '0, 3'd2, 1'b1, value);
      if (!bus_error || bus_waits > 2)
        error($sformatf("core read at power-up with rst_n low: error %b after %0d wait states", bus_error, bus_waits));
      $display("power-up with rst_n low: core read answered ERROR after %0d wait states", bus_waits);
    end
    num_units = id[7:0];
    if (id[31:8] != ID_PREFIX || num_units < 6 || num_units > 10) begin
      error($sformatf("ID reads %h", id));
      num_units = 6;
    end
    enable_all = (32'd1 << num_units) - 1;
    config_enable = enable_all;
    model = new(num_units, cycle_ns, TIMEOUT_RESET);
    wait_ns(23.3);
    core_reset_release();
    wait_running(3000);
    checks_on = 1'b1;
    model.exact_picks = 1;
  endtask

  // units on a feed port take turns
  function automatic int unit_on_port(int port, int turn);
    int count;
    count = (num_units - port + 3) / 4;
    return port + 4 * (turn % count);
  endfunction

  function automatic bit [31:0] without(int unit);
    return enable_all & ~(32'd1 << unit);
  endfunction

  // ---------------------------------------------------------------------------
  // common test steps

  function automatic record_t publish(int unit, seq_t seq, stamp_t stamp);
    record_t record;
    record = make_record(unit, seq, stamp);
    archive[key_of(unit, seq)] = record;
    return record;
  endfunction

  // queue one record on the unit's own feed port
  function automatic void send(int unit, seq_t seq, stamp_t stamp, longint not_before = 0);
    offer(unit % 4, unit, seq, publish(unit, seq, stamp), not_before);
  endfunction

  function automatic void send_range(int unit, seq_t first, int count, stamp_t stamp, int step);
    for (int i = 0; i < count; i++)
      send(unit, first + i, stamp + i * step);
  endfunction

  function automatic void fill(int unit, seq_t seq, longint not_before = 0);
    offer(GAPFILL, unit, seq, archive[key_of(unit, seq)], not_before);
  endfunction

  function automatic bit released(int unit, seq_t seq);
    return egress_at.exists(key_of(unit, seq));
  endfunction

  task automatic wait_egress(int unit, seq_t seq, int limit_cycles, output realtime at);
    realtime start;
    start = $realtime;
    while (!released(unit, seq)) begin
      #(cycle_ns);
      if ($realtime - start > limit_cycles * cycle_ns) begin
        error($sformatf("unit %0d seq %0d did not reach egress in %0d cycles", unit, seq, limit_cycles));
        at = -1;
        return;
      end
    end
    at = egress_log[egress_at[key_of(unit, seq)]].at;
  endtask

  task automatic wait_accepted(int unit, seq_t seq);
    realtime start;
    start = $realtime;
    while (!accept_time.exists(key_of(unit, seq))) begin
      #(cycle_ns);
      if ($realtime - start > 20000 * cycle_ns) begin
        error($sformatf("unit %0d seq %0d never taken from its feed port", unit, seq));
        return;
      end
    end
  endtask

  task automatic wait_ports_idle();
    while (!ports_idle())
      #(cycle_ns);
  endtask

  task automatic wait_requests(int total, int limit_cycles);
    realtime start;
    start = $realtime;
    while (request_log.size() < total) begin
      #(cycle_ns);
      if ($realtime - start > limit_cycles * cycle_ns) begin
        error($sformatf("%0d gap requests seen, expected %0d", request_log.size(), total));
        return;
      end
    end
  endtask

  function automatic void expect_request(int index, int unit, seq_t first, int count);
    if (index >= request_log.size())
      error($sformatf("gap request %0d (%0d, %0d, %0d) missing", index, unit, first, count));
    else if (request_log[index].unit != unit || request_log[index].first != first || request_log[index].count != count)
      error($sformatf("gap request %0d is (%0d, %0d, %0d), expected (%0d, %0d, %0d)", index,
                      request_log[index].unit, request_log[index].first, request_log[index].count, unit, first, count));
  endfunction

  // egress entries from index on must come in this order of (unit, seq)
  function automatic void expect_order(int from, int units[$], seq_t seqs[$]);
    int position;
    position = from;
    foreach (units[i]) begin
      while (position < egress_log.size() && record_type(egress_log[position].record) == 8'hFF)
        position++;
      if (position >= egress_log.size()) begin
        error($sformatf("egress ended before unit %0d seq %0d", units[i], seqs[i]));
        return;
      end
      if (egress_log[position].unit != units[i] || egress_log[position].seq != seqs[i])
        error($sformatf("egress %0d is unit %0d seq %0d, expected unit %0d seq %0d", position,
                        egress_log[position].unit, egress_log[position].seq, units[i], seqs[i]));
      position++;
    end
  endfunction

  function automatic bit [7:0] record_type(record_t record);
    return record[127:120];
  endfunction

  // index of the marker for (unit, first), or -1
  function automatic int marker_index(int unit, seq_t first);
    if (!egress_at.exists(key_of(unit, first)))
      return -1;
    if (record_type(egress_log[egress_at[key_of(unit, first)]].record) != 8'hFF)
      return -1;
    return egress_at[key_of(unit, first)];
  endfunction

  task automatic wait_marker(int unit, seq_t first, int count, int limit_cycles, output realtime at);
    record_t record;
    wait_egress(unit, first, limit_cycles, at);
    if (at < 0)
      return;
    record = egress_log[egress_at[key_of(unit, first)]].record;
    if (record_type(record) != 8'hFF)
      error($sformatf("unit %0d seq %0d left as a record, expected a marker", unit, first));
    else if (record[79:48] != count)
      error($sformatf("unit %0d marker at %0d counts %0d, expected %0d", unit, first, record[79:48], count));
  endtask

  // everything offered is taken and everything stored has left
  task automatic drain(int limit_cycles);
    realtime start;
    int quiet;
    start = $realtime;
    quiet = 0;
    forever begin
      #(cycle_ns);
      if (ports_idle() && model.outstanding() == 0 && !egress_valid && !gapreq_valid)
        quiet++;
      else
        quiet = 0;
      if (quiet >= 64)
        break;
      if ($realtime - start > limit_cycles * cycle_ns) begin
        error($sformatf("not drained after %0d cycles: %0d records outstanding, ports idle %0d",
                        limit_cycles, model.outstanding(), ports_idle()));
        break;
      end
    end
  endtask

  task automatic check_counters(string where);
    string names [9] = '{"CNT_FOREIGN", "CNT_LATE", "CNT_DUPLICATE", "CNT_AHEAD", "CNT_MARKER_IN",
                         "CNT_DISABLED", "CNT_MARKERS", "CNT_GAPREQS", "CNT_EGRESS"};
    longint low;
    longint high;
    longint drops;
    bit [31:0] value;
    drops = 0;
    for (int k = 0; k < 9; k++) begin
      reg_read(ADDR_COUNTERS + 12'(4 * k), value);
      model.expected(count_kind_e'(k), low, high);
      if (k < DROP_KINDS)
        drops += value;
      if (value < low || value > high)
        error($sformatf("%s: %s reads %0d, expected %0d..%0d", where, names[k], value, low, high));
    end
    model.expected_drops(low, high);
    if (drops < low || drops > high)
      error($sformatf("%s: drop counters add up to %0d, expected %0d..%0d", where, drops, low, high));
  endtask

  // only meaningful once drained
  task automatic check_unit_registers(string where);
    bit [31:0] state;
    bit [31:0] expected;
    reg_read(ADDR_UNIT_STATE, state);
    for (int u = 0; u < num_units; u++) begin
      bit synced;
      synced = model.units[u].synced && model.units[u].enabled;
      if (state[u] != synced)
        error($sformatf("%s: UNIT_STATE synchronized bit %0d is %b, expected %b", where, u, state[u], synced));
      if (state[16 + u])
        error($sformatf("%s: UNIT_STATE shows unit %0d waiting after drain", where, u));
      reg_read(ADDR_EXPECTED + 12'(4 * u), expected);
      if (expected != (synced ? model.units[u].next_release : 0))
        error($sformatf("%s: UNIT_EXPECTED[%0d] reads %0d, expected %0d", where, u, expected,
                        synced ? model.units[u].next_release : 0));
    end
    if ((state & ~({enable_all[15:0], 16'h0} | enable_all)) != 0)
      error($sformatf("%s: UNIT_STATE reserved bits set, %h", where, state));
  endtask

  // handshakes on one port after a time and before another
  function automatic int handshakes_between(int port, realtime from_time, realtime to_time);
    int total;
    total = 0;
    foreach (handshake_log[i])
      if (handshake_log[i].port == port && handshake_log[i].at > from_time && handshake_log[i].at < to_time)
        total++;
    return total;
  endfunction

  function automatic int cycles_between(realtime first, realtime last);
    return $rtoi((last - first) / cycle_ns + 0.5);
  endfunction

  // ---------------------------------------------------------------------------
  // the forwarded clocks stop with rst_n, and the ports close behind them

  // rst_n clears the root catch register, which stops the divider at once, so no forwarded clock
  // rises from the fall until the root sequencer restarts all three together, RESTART_EDGES clk_w
  // edges after rst_n rises (one edge fewer or more with the root sequencer a cycle apart). A pulse
  // that is high at the fall ends as usual. While the clocks stand, ready and valid fall together
  // once and stay low, and every one of them is low before the first edge of the restart. No
  // transfer completes from the fall until PORTS_OPEN_EDGES clk_w edges after the restart, the
  // earliest edge at which the ports can open again. A fall on a clk_w edge would leave the counts
  // open by one edge, so the bench never lets rst_n fall there.
  localparam int RESTART_EDGES = 45;
  localparam int PORTS_OPEN_EDGES = 32;
  localparam int RESTART_LIMIT = 20000;

  int closings_busy;
  realtime w_edge;
  longint w_edges;
  longint w_edges_at_rise;

  always @(posedge clk_w) begin
    w_edge = $realtime;
    w_edges++;
  end

  initial forever begin
    @(posedge rst_n);
    w_edges_at_rise = w_edges;
  end

  initial forever begin
    @(negedge rst_n);
    if (checks_on && !closing_active) begin
      closing_active = 1'b1;
      fork
        check_closing();
      join_none
    end
  end

  task automatic check_closing();
    realtime fall;
    realtime restart_time;
    realtime opening;
    longint west_at_fall;
    longint east_at_fall;
    longint egress_at_fall;
    bit [PORTS-1:0] ready_before;
    bit gapreq_before;
    bit egress_before;
    bit [PORTS-1:0] ready_last;
    bit gapreq_last;
    bit egress_last;
    bit offered;
    bit closed_seen;
    int closed_edge;
    int n;
    longint restart;

    fall = $realtime;
    west_at_fall = west_rises;
    east_at_fall = east_rises;
    egress_at_fall = egress_rises;
    ready_before = port_ready;
    gapreq_before = gapreq_valid;
    egress_before = egress_valid;
    offered = (port_valid & port_ready) != '0 || (gapreq_valid && gapreq_ready) || (egress_valid && egress_ready);
    closed_seen = 0;
    closed_edge = -1;

    // clk_w edges until the first forwarded rising edge
    n = 0;
    forever begin
      ready_last = port_ready;
      gapreq_last = gapreq_valid;
      egress_last = egress_valid;
      @(posedge clk_w);
      n++;
      if (n == 1 && ($realtime == fall || w_edge == fall)) begin
        error($sformatf("rst_n fell on a clk_w edge at %0.3f ns, which leaves the closing edges open by one", fall));
        closing_active = 1'b0;
        return;
      end
      #(period_ns / 4);
      if (west_rises != west_at_fall || east_rises != east_at_fall || egress_rises != egress_at_fall)
        break;
      if (!closed_seen && (port_ready !== ready_before || gapreq_valid !== gapreq_before || egress_valid !== egress_before)) begin
        closed_seen = 1;
        closed_edge = n;
        if (port_ready !== '0 || gapreq_valid !== 1'b0 || egress_valid !== 1'b0)
          error($sformatf("ready %b gapreq_valid %b egress_valid %b at clk_w edge %0d after rst_n fell, not all low at once",
                          port_ready, gapreq_valid, egress_valid, n));
      end else if (closed_seen && (port_ready !== '0 || gapreq_valid !== 1'b0 || egress_valid !== 1'b0))
        error($sformatf("ready %b gapreq_valid %b egress_valid %b at clk_w edge %0d after rst_n fell, after they fell",
                        port_ready, gapreq_valid, egress_valid, n));
      if (n > RESTART_LIMIT) begin
        error($sformatf("no forwarded clock edge within %0d clk_w edges after rst_n fell at %0.3f ns", RESTART_LIMIT, fall));
        closing_active = 1'b0;
        return;
      end
    end

    // the restart
    restart_time = $realtime - period_ns / 4;
    restart = w_edges - w_edges_at_rise;
    if (rst_n !== 1'b1)
      error($sformatf("forwarded clock edge at clk_w edge %0d after rst_n fell at %0.3f ns, with rst_n low", n, fall));
    else if (restart < RESTART_EDGES - 1 || restart > RESTART_EDGES + 1)
      error($sformatf("forwarded clocks restarted %0d clk_w edges after rst_n rose, expected %0d or one apart", restart,
                      RESTART_EDGES));
    if (west_rises - west_at_fall != 1 || east_rises - east_at_fall != 1 || egress_rises - egress_at_fall != 1)
      error($sformatf("forwarded clocks restarted apart: %0d clk_i west, %0d clk_i east and %0d clk_m rising edges",
                      west_rises - west_at_fall, east_rises - east_at_fall, egress_rises - egress_at_fall));
    if (ready_last !== '0 || gapreq_last !== 1'b0 || egress_last !== 1'b0)
      error($sformatf("ready %b gapreq_valid %b egress_valid %b before the first forwarded edge after rst_n",
                      ready_last, gapreq_last, egress_last));

    // handshakes stay refused until the ports can open
    opening = restart_time + (PORTS_OPEN_EDGES + 0.5) * period_ns;
    if (rst_n === 1'b1 && (closed_until == 1.0e18 || closed_until < opening))
      closed_until = opening;

    if (offered)
      closings_busy++;
    $display("rst_n fell at %0.3f ns: ready and valid low at clk_w edge %0d, clocks restarted %0d clk_w edges after rst_n rose, transfers offered at the fall %b",
             fall, closed_edge, restart, offered);
    closing_active = 1'b0;
  endtask


`ifdef POWER_UP_RANDOM
  // Power-up from a random state, drawn by the simulator over the whole design. The neighbours
  // offer from power-up on: every feed and the gap-fill port hold a record with valid high, and
  // gapreq_ready and egress_ready are high. No forwarded clock may rise while rst_n is low, the
  // first rising edge after the release is the common restart of all three with every ready and
  // valid low before it, and no transfer completes until the ports can open. The neighbours
  // withdraw four clk_w edges before that, and the run then goes on as usual.
  localparam int POWER_UP_WITHDRAW_EDGES = PORTS_OPEN_EDGES - 4;

  task automatic power_up_offers();
    power_up_hold = 1'b1;
    port_valid = '1;
    for (int p = 0; p < PORTS; p++) begin
      port_unit[p] = 4'(p);
      port_seq[p] = 32'd1000 + p;
      port_record[p] = make_record(p, 32'd1000 + p, 48'h0000_0100_0000);
    end
    gapreq_ready = 1'b1;
    egress_ready = 1'b1;
  endtask

  // The catch registers, the root's run permit and the hresetn synchronizer clear asynchronously,
  // so with rst_n and hresetn low from power-up they hold 0 whatever they powered up with. Their
  // flops act on the falling edge alone, and the draw comes with no edge, so the bench applies
  // that level once the state is drawn.
  initial begin
    #(0.001);
    dut.u_reset_ctrl.u_root_catch.first = 1'b0;
    dut.u_reset_ctrl.u_root_catch.second = 1'b0;
    dut.u_reset_ctrl.permit_first = 1'b0;
    dut.u_reset_ctrl.run_permit = 1'b0;
    dut.u_reset_ctrl.u_rst_catch.first = 1'b0;
    dut.u_reset_ctrl.u_rst_catch.second = 1'b0;
    dut.u_regs.u_hreset_sync.first = 1'b0;
    dut.u_regs.u_hreset_sync.second = 1'b0;
    $display("power-up state: stage %h fill %0d, domain stage %h fill %0d, release delay %h, divider count %0d, rst_w %b rst_m %b rst_i %b, ready %b gapreq_valid %b egress_valid %b",
             dut.u_reset_ctrl.stage, dut.u_reset_ctrl.fill_count, dut.u_reset_ctrl.domain_stage,
             dut.u_reset_ctrl.domain_fill_count, dut.u_reset_ctrl.release_delay, dut.u_clock_root.divider_count,
             dut.u_reset_ctrl.rst_w, dut.u_reset_ctrl.rst_m, dut.u_reset_ctrl.rst_i, port_ready, gapreq_valid,
             egress_valid);
  end

  initial begin
    longint restart;
    bit [PORTS-1:0] ready_last;
    bit gapreq_last;
    bit egress_last;

    // clocks stand while rst_n is low
    @(posedge rst_n);
    if (west_rises != 0 || east_rises != 0 || egress_rises != 0)
      error($sformatf("power-up: forwarded clock edges with rst_n low: %0d clk_i west, %0d clk_i east, %0d clk_m",
                      west_rises, east_rises, egress_rises));

    // the restart
    forever begin
      ready_last = port_ready;
      gapreq_last = gapreq_valid;
      egress_last = egress_valid;
      @(posedge clk_w);
      #(period_ns / 4);
      if (west_rises != 0 || east_rises != 0 || egress_rises != 0)
        break;
    end
    restart = w_edges - w_edges_at_rise;
    if (rst_n !== 1'b1 || restart < RESTART_EDGES - 1 || restart > RESTART_EDGES + 1)
      error($sformatf("power-up: forwarded clocks started %0d clk_w edges after rst_n rose, rst_n %b, expected %0d or one apart",
                      restart, rst_n, RESTART_EDGES));
    if (west_rises != 1 || east_rises != 1 || egress_rises != 1)
      error($sformatf("power-up: forwarded clocks started apart: %0d clk_i west, %0d clk_i east, %0d clk_m rising edges",
                      west_rises, east_rises, egress_rises));
    if (ready_last !== '0 || gapreq_last !== 1'b0 || egress_last !== 1'b0)
      error($sformatf("power-up: ready %b gapreq_valid %b egress_valid %b before the first forwarded edge",
                      ready_last, gapreq_last, egress_last));
    closed_until = $realtime - period_ns / 4 + (PORTS_OPEN_EDGES + 0.5) * period_ns;
    $display("power-up: forwarded clocks started %0d clk_w edges after rst_n rose", restart);

    // the neighbours withdraw before the ports can open
    repeat (POWER_UP_WITHDRAW_EDGES)
      @(posedge clk_w);
    #(drive_ns);
    power_up_hold = 1'b0;
    port_valid = port_busy;
    gapreq_ready = 1'b0;
    egress_ready = 1'b0;
    $display("power-up: neighbours withdrew %0d clk_w edges after the restart", POWER_UP_WITHDRAW_EDGES);
  end
`endif

  // ---------------------------------------------------------------------------
  // reset ends and shift mode

  realtime open_time [PORTS];
  bit [PORTS-1:0] open_seen;
  bit [PORTS-1:0] open_next;
  bit track_open;

  always @(negedge clk_i_out_west)
    if (track_open)
      for (int p = 0; p < PORTS; p++)
        if (!open_seen[p] && port_ready[p] === 1'b1)
          open_next[p] = 1'b1;

  always @(posedge clk_i_out_west)
    for (int p = 0; p < PORTS; p++)
      if (open_next[p]) begin
        open_next[p] = 1'b0;
        open_seen[p] = 1'b1;
        open_time[p] = $realtime;
      end

  // clk_w and hclk repeat together after this time
  function automatic real common_period();
    for (int k = 1; k <= 400; k++)
      if (k * period_ns / 5.0 - $rtoi(k * period_ns / 5.0 + 0.5) < 1.0e-6 && $rtoi(k * period_ns / 5.0 + 0.5) - k * period_ns / 5.0 < 1.0e-6)
        return k * period_ns;
    return 0;
  endfunction

  task automatic wait_phase(real period);
    realtime next;
    next = ($rtoi($realtime / period) + 1) * period + 0.3;
    #(next - $realtime);
  endtask

  // STATUS read back to back from the current hclk edge on; address[i] is the edge,
  // counted from the current one, that took the read whose data phase returned
  // values[i], and waited[i] tells that the read had wait states
  task automatic poll_status(int edges, output int address[$], output bit [31:0] values[$], output bit waited[$]);
    bit ready;
    bit pending;
    int pending_edge;
    bit [31:0] data;
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
    address.delete();
    values.delete();
    waited.delete();
    #(1.0);
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = ADDR_STATUS;
    hwrite = 1'b0;
    hsize = 3'd2;
    ready = hreadyout;
    pending = 1'b0;
    for (int i = 1; i <= edges + 1; i++) begin
      @(posedge hclk);
      if (ready === 1'b1) begin
        if (pending) begin
          address.push_back(pending_edge);
          values.push_back(data);
          waited.push_back(i != pending_edge + 1);
        end
        pending = i <= edges;
        pending_edge = i;
      end
      #(1.0);
      if (i == edges) begin
        hsel = 1'b0;
        htrans = 2'b00;
      end
      @(negedge hclk);
      ready = hreadyout;
      data = hrdata;
      if (hresp !== 1'b0)
        error($sformatf("STATUS read around edge %0d after the reset answered ERROR", i));
    end
    bus_busy = 1'b0;
  endtask

  // The cycle in which rst_n ends at the ports. Three resets released at one phase
  // of clk_w and hclk behave alike. The first finds the hclk edge after which STATUS
  // first shows CORE_RUNNING, the second puts a core read at the next edge and the
  // third at that edge, with one allowed outcome each. Every round offers a record
  // on every port from the first clk_i cycle, which each port must take at the one
  // edge at which all ready outputs rise.
  task automatic test_reset_end();
    bit [31:0] status [$];
    int status_edge [$];
    bit status_waited [$];
    bit [31:0] value;
    real period;
    realtime released_at;
    realtime left_at;
    realtime opened [3];
    int running_at;
    int clear_at;
    seq_t first [4];

    period = common_period();
    if (period == 0) begin
      error("no common period of clk_w and hclk for the reset-end rounds");
      return;
    end
    fill_auto = 1'b0;
    running_at = -1;
    clear_at = -1;
    for (int round = 0; round < 3; round++) begin
      wait_ports_idle();
      drain(3000);
      wait_phase(period);
      core_reset_assert();
      #(8 * period);
      core_reset_release();
      released_at = $realtime;

      // one record per port, offered from the first clk_i cycle on
      open_seen = '0;
      open_next = '0;
      track_open = 1'b1;
      first = '{32'd81000, 32'd85000, 32'd82000, 32'd83000};
      for (int p = 0; p < 4; p++) begin
        int unit;
        unit = p == 1 ? 5 : p;
        first[p] += 10 * round;
        send(unit, first[p], 48'h0000_F000_0000 + 100 * round + p, port_cycle);
      end
      publish(1, 90000 + round, 48'h0000_F000_0000);
      fill(1, 90000 + round, port_cycle);

      @(posedge hclk);
      if (round == 0) begin
        poll_status(100, status_edge, status, status_waited);
        foreach (status[i]) begin
          if (clear_at < 0 && status[i][2] == 1'b0)
            clear_at = status_edge[i];
          if (running_at < 0 && status[i][0] == 1'b1) begin
            running_at = status_edge[i];
            if (status_waited[i] || i == 0 || status_edge[i - 1] != running_at - 1 || status_waited[i - 1])
              error("the STATUS reads around the edge at which CORE_RUNNING rose were not back to back");
          end
        end
        foreach (status[i]) begin
          bit [31:0] expected;
          expected = (clear_at < 0 || status_edge[i] < clear_at) ? 32'h4 :
                     (running_at < 0 || status_edge[i] < running_at) ? 32'h0 : 32'h1;
          if (status[i] != expected) begin
            error($sformatf("STATUS %h at edge %0d after rst_n rose, expected %h (clear at %0d, running at %0d)",
                            status[i], status_edge[i], expected, clear_at, running_at));
            break;
          end
        end
        $display("rst_n end: CORE_RESET clear at hclk edge %0d, CORE_RUNNING at edge %0d after release", clear_at,
                 running_at);
        if (running_at < 0) begin
          error("CORE_RUNNING never read 1 within 100 hclk cycles of the rst_n release");
          return;
        end
      end else begin
        // core read with its address phase at the edge after, then at the edge itself
        repeat (round == 1 ? running_at : running_at - 1)
          @(posedge hclk);
        #(1.0);
        bus_access(1'b0, ADDR_COUNTERS + 12'h00C, '0, 3'd2, 1'b1, value);
        if (round == 1 && (bus_error || value != 0))
          error($sformatf("core read at the edge after CORE_RUNNING rose: error %b value %0d, expected OKAY 0", bus_error,
                          value));
        if (round == 2 && !bus_error)
          error("core read at the edge at which CORE_RUNNING rose did not answer ERROR");
      end

      // the ports open together and take their records at that edge
      wait_ports_idle();
      track_open = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        realtime taken;
        if (!open_seen[p]) begin
          error($sformatf("port %0d ready never rose after rst_n", p));
          continue;
        end
        if (open_time[p] != open_time[0])
          error($sformatf("port %0d ready rose at %0.3f ns, port 0 at %0.3f ns", p, open_time[p], open_time[0]));
        taken = p == GAPFILL ? gapfill_time[key_of(1, 90000 + round)] : accept_time[key_of(p == 1 ? 5 : p, first[p])];
        if (taken != open_time[p])
          error($sformatf("port %0d took its first record at %0.3f ns, its ready rose at %0.3f ns", p, taken, open_time[p]));
      end
      opened[round] = open_time[0] - released_at;
      if (round > 0 && opened[round] != opened[0])
        error($sformatf("ready rose %0.3f ns after the rst_n release, in the first round %0.3f ns", opened[round], opened[0]));
      if (round == 0)
        $display("rst_n end: ready rose %0.3f ns (%0d clk_w cycles) after rst_n rose", opened[0], $rtoi(opened[0] / period_ns));
      for (int p = 0; p < 4; p++)
        wait_egress(p == 1 ? 5 : p, first[p], 200, left_at);
    end
  endtask

  // Shift mode holds the dividers. scan_mode rises in the clk_w low phase once the
  // count stands at held, stays high for 4k + 1 clk_w edges with scan_clk low, and
  // falls in a low phase. The count resumes where it was held, so the first clk_i
  // edge comes (4 - held) mod 4 clk_w edges and the first clk_m edge held mod 2
  // edges after the first clk_w edge of functional mode.
  task automatic scan_hold(int held, int edges);
    realtime resume;
    realtime first_i;
    realtime first_m;

    @(posedge clk_i_out_west);
    repeat ((held + 3) % 4)
      @(posedge clk_w);
    @(negedge clk_w);
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (edges)
      @(posedge clk_w);
    @(negedge clk_w);
    #(period_ns / 8);
    scan_mode = 1'b0;
    scan_en = 1'b0;
    resume = $realtime - period_ns / 8 + period_ns / 2;
    fork
      begin
        @(posedge clk_i_out_west);
        first_i = $realtime;
      end
      begin
        @(posedge clk_m_out);
        first_m = $realtime;
      end
    join
    if (first_i - (resume + ((4 - held) % 4) * period_ns) > 0.001 || resume + ((4 - held) % 4) * period_ns - first_i > 0.001)
      error($sformatf("count held at %0d over %0d clk_w edges: first clk_i edge %0.3f ns after resuming, expected %0.3f",
                      held, edges, first_i - resume, ((4 - held) % 4) * period_ns));
    if (first_m - (resume + (held % 2) * period_ns) > 0.001 || resume + (held % 2) * period_ns - first_m > 0.001)
      error($sformatf("count held at %0d over %0d clk_w edges: first clk_m edge %0.3f ns after resuming, expected %0.3f",
                      held, edges, first_m - resume, (held % 2) * period_ns));
  endtask

  task automatic test_scan_hold();
    realtime at;
    seq_t next;

    wait_ports_idle();
    drain(3000);
    for (int held = 0; held < 4; held++)
      scan_hold(held, 4 * (25 + 10 * held) + 1);

    // both resets before functional use, then traffic again
    wait_ns(0.3 * period_ns);
    core_reset_assert();
    bus_reset_assert();
    wait_ns(100.0);
    bus_reset_release();
    wait_ns(20.0);
    core_reset_release();
    wait_running(3000);
    for (int u = 0; u < num_units; u++)
      send_range(u, 95000 + 100 * u, 3, 48'h0000_F800_0000 + u, 8);
    for (int u = 0; u < num_units; u++)
      wait_egress(u, 95000 + 100 * u + 2, 300, at);
  endtask

  // ---------------------------------------------------------------------------
  // workload: one record every second clk_i cycle on every feed port

  task automatic test_workload();
    seq_t base [MAX_UNITS];
    stamp_t last [MAX_UNITS];
    longint start;
    int per_port;
    stamp_t epoch;
    longint per_kcycle;
    seq_t next [MAX_UNITS];

    base = '{32'd17, 32'h0001_0000, 32'h7FFF_FF80, 32'hFFFF_FC00, 32'd900_000, 32'hFFFF_FFF0, 32'h1234_5678, 32'd4096,
             32'd5, 32'd6, 32'd7, 32'd8, 32'd9, 32'd10, 32'd11, 32'd12};
    epoch = 48'h1D2C_3B4A_0000;
    start = port_cycle + 4;
    per_port = 2 * records_per_unit;
    foreach (next[u])
      next[u] = base[u];
    foreach (last[u])
      last[u] = epoch;

    // units alternate on each port; stamps rise per port with venue jitter
    for (int k = 0; k < per_port; k++)
      for (int p = 0; p < 4; p++) begin
        int unit;
        stamp_t stamp;
        unit = unit_on_port(p, k);
        stamp = epoch + k * 6 + $urandom_range(4) + p;
        if (stamp <= last[unit])
          stamp = last[unit] + 1;
        last[unit] = stamp;
        offer(p, unit, next[unit], publish(unit, next[unit], stamp), start + 2 * k);
        next[unit]++;
      end

    // steady state from the 400th transfer until the feeds run dry
    while (egress_log.size() < 400)
      #(cycle_ns);
    measuring = 1'b1;
    wait_ports_idle();
    measuring = 1'b0;
    drain(4000);
    per_kcycle = measured_cycles == 0 ? 0 : (measured_transfers * 1000) / measured_cycles;
    $display("workload: %0d transfers in %0d clk_m cycles of steady state, %0d records per unit",
             measured_transfers, measured_cycles, records_per_unit);
    $display("FIGURE egress_per_kcycle %0d", per_kcycle);
    if (per_kcycle < 995)
      error($sformatf("egress rate %0d per 1000 clk_m cycles, below 995", per_kcycle));
    for (int p = 0; p < 4; p++)
      if (handshakes[p] != per_port)
        error($sformatf("feed%0d took %0d records of %0d", p, handshakes[p], per_port));
    if (request_log.size() != 0)
      error($sformatf("%0d gap requests for traffic without loss", request_log.size()));
  endtask

  // ---------------------------------------------------------------------------
  // idle-feed latency

  task automatic test_latency();
    seq_t next [MAX_UNITS];
    stamp_t stamp;
    int worst;
    worst = 0;
    stamp = 48'h0000_4000_0000;
    foreach (next[u])
      next[u] = 32'd1000 * u + 5;

    for (int k = 0; k < 64; k++) begin
      int unit;
      realtime at;
      int latency;
      unit = (k * 5) % num_units;
      stamp += 100 + $urandom_range(50);
      send(unit, next[unit], stamp, port_cycle + 1 + $urandom_range(3));
      wait_egress(unit, next[unit], 200, at);
      if (at >= 0) begin
        latency = cycles_between(accept_time[key_of(unit, next[unit])], shown_at[key_of(unit, next[unit])]);
        if (latency > worst)
          worst = latency;
      end
      next[unit]++;
      wait_cycles(6 + $urandom_range(9));
    end

    // in-sequence gap-fill on an idle port takes the same path
    for (int k = 0; k < num_units; k++) begin
      int unit;
      realtime at;
      unit = k;
      publish(unit, next[unit], stamp + 40);
      fill(unit, next[unit], port_cycle + 1);
      wait_egress(unit, next[unit], 200, at);
      next[unit]++;
      stamp += 100;
      wait_cycles(8);
    end

    $display("FIGURE idle_latency_cycles %0d", worst);
    if (worst > 14)
      error($sformatf("idle latency %0d clk_m cycles, above 14", worst));
  endtask

  // ---------------------------------------------------------------------------
  // gap requests, gap-fill, R1, R2 and a full gap queue

  task automatic test_gaps();
    realtime at;
    realtime marker_at;
    realtime held_at;
    int first;
    stamp_t stamp;

    set_timeout(3000);
    stamp = 48'h0000_1000_0000;

    // requests cover the missing run only
    send_range(2, 100, 10, stamp, 10);
    wait_egress(2, 109, 300, at);
    send(2, 112, stamp + 120);
    wait_requests(1, 200);
    expect_request(0, 2, 110, 2);
    publish(2, 110, stamp + 100);
    publish(2, 111, stamp + 110);
    fill(2, 110);
    fill(2, 111);
    wait_egress(2, 112, 300, at);
    send(2, 120, stamp + 200);
    wait_requests(2, 200);
    expect_request(1, 2, 113, 7);
    send(2, 116, stamp + 160);
    wait_cycles(40);
    send(2, 130, stamp + 300);
    wait_requests(3, 200);
    expect_request(2, 2, 121, 9);
    for (int s = 113; s < 130; s++)
      if (s != 116 && s != 120) begin
        publish(2, s, stamp + (s - 100) * 10);
        fill(2, s);
      end
    wait_egress(2, 130, 400, at);
    if (request_log.size() != 3)
      error($sformatf("%0d gap requests, expected 3", request_log.size()));

    // R1: a record held ahead of an empty window still drives a request and a timeout
    set_timeout(400);
    stamp = 48'h0000_2000_0000;
    send_range(1, 990, 10, stamp, 10);
    wait_egress(1, 999, 300, at);
    send(1, 1300, stamp + 400);
    send_range(5, 77, 5, stamp + 410, 10);
    held_at = $realtime;
    wait_requests(4, 300);
    expect_request(3, 1, 1000, 256);
    wait_marker(1, 1000, 300, 600, marker_at);
    wait_egress(1, 1300, 200, at);
    wait_egress(5, 81, 200, at);
    if (marker_at >= 0) begin
      int waited;
      waited = cycles_between(held_at, marker_at);
      if (waited < 400 || waited > 440)
        error($sformatf("R1 marker %0d cycles after the held record, timeout 400", waited));
      if (accept_time[key_of(5, 78)] < marker_at - 30 * cycle_ns)
        error("R1: feed1 took more than one record behind the held one");
    end
    if (released(5, 77) && egress_at[key_of(5, 77)] < egress_at[key_of(1, 1300)])
      error("R1: unit 5 passed the held record on feed1");

    // the skip to the held record raises R with E, so 1256 to 1299 are never asked for
    wait_cycles(40);
    for (int i = 4; i < request_log.size(); i++)
      error($sformatf("R1: gap request (%0d, %0d, %0d) after the skip to the held record", request_log[i].unit,
                      request_log[i].first, request_log[i].count));

    test_expiry_race();
    test_full_queue();
    test_fill_ahead();
    test_overtaken();
    test_late_copy();
    test_skip_on_walk();
  endtask

  // A skip while the walker still crosses the bitmap over the run that the skip
  // passes. With GAP_TIMEOUT at 5, which gives the shortest wait, unit 1 at F
  // receives F + 506, which is held, and F + 508 behind it in the skid entry. The
  // walk over (F, 256) takes nine edges and the skip to F + 506 comes seven edges
  // after the hold, so the run is withdrawn unfound and R must be set to E. The
  // walker then steps over F + 506 and finds (F + 507, 1) once F + 508 is stored,
  // a few edges after the skip. F + 507 comes on the gap-fill port nine beats after
  // F + 506, when the run has long been found, so the request goes out and the
  // copy is a duplicate. Had R stayed at F, the walker would cross the old window
  // again first and find F + 507 stored. F sits eight records into a bitmap group,
  // so that crossing reaches F + 506 only at its ninth step.
  task automatic test_skip_on_walk();
    seq_t first;
    seq_t target;
    realtime at;
    stamp_t stamp;
    int requests_before;
    int from;
    longint start;

    fill_auto = 1'b0;
    gapreq_stall = 1'b0;
    stamp = 48'h0000_5E00_0000;
    set_enable(without(1));
    wait_cycles(40);
    set_enable(enable_all);
    wait_cycles(40);
    first = 32'h0007_0008;
    target = first + 506;
    send(1, first - 1, stamp);
    wait_egress(1, first - 1, 200, at);
    set_timeout(5);
    wait_cycles(20);
    requests_before = request_log.size();
    from = egress_log.size();
    model.check_requests_cover_markers = 0;
    start = port_cycle + 2;
    send(1, target, stamp + 10, start);
    send(1, target + 2, stamp + 12, start);
    publish(1, target + 1, stamp + 11);
    fill(1, target + 1, start + 9);
    wait_marker(1, first, 506, 200, at);
    wait_egress(1, target + 2, 200, at);
    expect_order(from, '{1, 1, 1}, '{target, target + 1, target + 2});
    wait_cycles(60);
    model.check_requests_cover_markers = 1;
    if (request_log.size() - requests_before != 1)
      error($sformatf("%0d gap requests around a skip during the walk of the skipped run, expected 1",
                      request_log.size() - requests_before));
    expect_request(requests_before, 1, target + 1, 1);
    set_timeout(3000);
  endtask

  // A run that waits for a full gap queue is withdrawn once E passes it, either by
  // the late record itself or by a skip to a record stored inside the run. The
  // queue stays full for longer than the timeout, so the skip's marker is for a
  // run that never went out.
  task automatic test_overtaken();
    seq_t base [MAX_UNITS];
    seq_t first;
    realtime at;
    realtime marker_at;
    int requests_before;
    int queued;
    int unit1_requests;
    stamp_t stamp;

    set_timeout(3000);
    stamp = 48'h0000_5C00_0000;
    for (int u = 0; u < num_units; u++) begin
      base[u] = next_of(u, 50000 + 1000 * u);
      send(u, base[u], stamp + u);
    end
    for (int u = 0; u < num_units; u++)
      wait_egress(u, base[u], 300, at);
    requests_before = request_log.size();

    // the queue and its port fill with one-record gaps of the other units, which are then filled
    gapreq_stall = 1'b1;
    wait_cycles(4);
    queued = 0;
    for (int gap = 1; queued < 20; gap += 2) begin
      for (int u = 0; u < num_units && queued < 20; u++)
        if (u != 1) begin
          publish(u, base[u] + gap, stamp + 10 * gap);
          send(u, base[u] + gap + 1, stamp + 10 * gap + 5);
          queued++;
        end
      wait_cycles(40);
    end
    queued = 0;
    for (int gap = 1; queued < 20; gap += 2)
      for (int u = 0; u < num_units && queued < 20; u++)
        if (u != 1) begin
          fill(u, base[u] + gap);
          queued++;
        end
    wait_ports_idle();
    wait_cycles(40);

    // the run (first, 1) waits, then its record comes late and is released
    first = base[1] + 1;
    send(1, first + 1, stamp + 500);
    wait_cycles(40);
    send(1, first, stamp + 498);
    wait_egress(1, first + 1, 200, at);

    // the run (first + 2, 5) waits, first + 4 is stored inside it and the wait expires
    set_timeout(200);
    model.check_requests_cover_markers = 0;
    send(1, first + 7, stamp + 560);
    wait_cycles(40);
    send(1, first + 4, stamp + 530);
    wait_marker(1, first + 2, 2, 400, marker_at);
    wait_egress(1, first + 4, 100, at);
    model.check_requests_cover_markers = 1;
    set_timeout(3000);

    gapreq_stall = 1'b0;
    wait_cycles(200);
    unit1_requests = 0;
    for (int i = requests_before; i < request_log.size(); i++)
      if (request_log[i].unit == 1) begin
        unit1_requests++;
        if (request_log[i].first != first + 5 || request_log[i].count != 2)
          error($sformatf("gap request (1, %0d, %0d) after E passed a waiting run, expected only (1, %0d, 2)",
                          request_log[i].first, request_log[i].count, first + 5));
      end
    if (unit1_requests != 1)
      error($sformatf("%0d gap requests from unit 1 after E passed its waiting runs, expected 1", unit1_requests));
    publish(1, first + 5, stamp + 540);
    publish(1, first + 6, stamp + 550);
    fill(1, first + 5);
    fill(1, first + 6);
    wait_egress(1, first + 7, 300, at);
  endtask

  // R26, the one late copy that rule 5 of the gap requests accepts. With 18 requests
  // of other units inside the block, unit 1 waits at F with F + 1 stored, so the run
  // (1, F, 1) waits. At clk_i edge H feed1 takes F and feed0 takes unit 0's next
  // record, one timestamp older, and gapreq_ready rises after edge H + ready_edge. A
  // request for unit 1 goes out while the queue frees its entry at or before the
  // edge that releases F, and never after it. Without unit 0's record F leaves one
  // clk_m edge earlier, on a mid-beat edge. The sweep over ready_edge therefore
  // finds the last one that still gives a request exactly one clk_i cycle later
  // with unit 0's record than without it, and only a take at the very pick edge of F
  // explains that round. Each request is answered, and the answer is counted late.
  task automatic late_copy_round(bit with_older, int ready_edge, stamp_t stamp, output bit requested);
    seq_t base [MAX_UNITS];
    seq_t first;
    seq_t older;
    realtime at;
    int requests_before;
    int egress_before;
    int queued;
    int unit1_requests;
    bit [31:0] late_before;
    bit [31:0] late_after;

    for (int u = 0; u < num_units; u++) begin
      base[u] = next_of(u, 60000 + 1000 * u);
      send(u, base[u], stamp + u);
    end
    for (int u = 0; u < num_units; u++)
      wait_egress(u, base[u], 300, at);
    requests_before = request_log.size();

    // exactly 18 one-record gaps of units 0 and 2 to 5, which are then filled
    gapreq_stall = 1'b1;
    wait_cycles(4);
    queued = 0;
    for (int gap = 1; queued < 18; gap += 2) begin
      for (int u = 0; u < num_units && queued < 18; u++)
        if (u != 1) begin
          publish(u, base[u] + gap, stamp + 10 * gap);
          send(u, base[u] + gap + 1, stamp + 10 * gap + 5);
          queued++;
        end
      wait_cycles(40);
    end
    queued = 0;
    for (int gap = 1; queued < 18; gap += 2)
      for (int u = 0; u < num_units && queued < 18; u++)
        if (u != 1) begin
          fill(u, base[u] + gap);
          queued++;
        end
    wait_ports_idle();
    wait_cycles(40);
    if (request_log.size() != requests_before)
      error("R26: gap requests taken while gapreq_ready was low");

    // unit 1 waits at F with F + 1 stored
    first = base[1] + 1;
    send(1, first + 1, stamp + 502);
    wait_cycles(40);
    egress_before = egress_log.size();
    reg_read(ADDR_COUNTERS + 12'h004, late_before);

    // F and unit 0's older record at one clk_i edge H
    wait_ports_idle();
    older = next_of(0, 0);
    send(1, first, stamp + 500, port_cycle + 1);
    if (with_older)
      send(0, older, stamp + 499, port_cycle + 1);
    while (!accept_time.exists(key_of(1, first))) begin
      @(posedge clk_i_out_east);
      #(drive_ns / 4.0);
    end
    if (with_older) begin
      if (!accept_time.exists(key_of(0, older)))
        error("R26: feed0 did not take unit 0's record at edge H");
      else if (accept_time[key_of(0, older)] != accept_time[key_of(1, first)])
        error("R26: feed0 did not take unit 0's record at edge H");
    end
    repeat (ready_edge) begin
      @(posedge clk_i_out_east);
      #(drive_ns / 4.0);
    end
    gapreq_stall = 1'b0;

    wait_egress(1, first + 1, 300, at);
    wait_requests(requests_before + 18, 400);
    wait_cycles(100);
    unit1_requests = 0;
    for (int i = requests_before; i < request_log.size(); i++)
      if (request_log[i].unit == 1) begin
        unit1_requests++;
        if (request_log[i].first != first || request_log[i].count != 1)
          error($sformatf("R26: gap request (1, %0d, %0d), expected (1, %0d, 1)", request_log[i].first,
                          request_log[i].count, first));
      end
    if (request_log.size() - requests_before != 18 + unit1_requests)
      error($sformatf("R26: %0d gap requests once gapreq_ready rose, expected 18 and unit 1's", request_log.size() - requests_before));
    if (unit1_requests > 1)
      error($sformatf("R26: unit 1 requested F %0d times", unit1_requests));
    requested = unit1_requests != 0;

    // egress order: unit 0's record, F, F + 1 and nothing else
    if (egress_log.size() != egress_before + (with_older ? 3 : 2))
      error($sformatf("R26: %0d egress transfers, expected %0d", egress_log.size() - egress_before, with_older ? 3 : 2));
    if (with_older)
      expect_order(egress_before, '{0, 1, 1}, '{older, first, first + 1});
    else
      expect_order(egress_before, '{1, 1}, '{first, first + 1});

    // the engine answers, and the answer is late
    if (requested) begin
      fill(1, first);
      wait_ports_idle();
      wait_cycles(20);
    end
    reg_read(ADDR_COUNTERS + 12'h004, late_after);
    if (late_after != late_before + (requested ? 1 : 0))
      error($sformatf("R26: CNT_LATE went from %0d to %0d with %0d answers to unit 1", late_before, late_after,
                      unit1_requests));
    if (egress_log.size() != egress_before + (with_older ? 3 : 2))
      error("R26: the answer to the late copy reached egress");
  endtask

  task automatic test_late_copy();
    bit requested [2][10];
    int total [2];
    int coincidence;
    stamp_t stamp;

    set_timeout(3000);
    stamp = 48'h0000_5E00_0000;
    total = '{0, 0};
    for (int older = 1; older >= 0; older--)
      for (int ready_edge = 0; ready_edge < 10; ready_edge++) begin
        late_copy_round(older, ready_edge, stamp, requested[older][ready_edge]);
        total[older] += requested[older][ready_edge];
        stamp += 48'h1_0000;
      end
    coincidence = -1;
    for (int ready_edge = 0; ready_edge < 10; ready_edge++) begin
      for (int older = 0; older < 2; older++)
        if (ready_edge > 0 && requested[older][ready_edge] && !requested[older][ready_edge - 1])
          error($sformatf("R26: a request with gapreq_ready rising after H + %0d but none after H + %0d", ready_edge, ready_edge - 1));
      if (requested[1][ready_edge] && !requested[0][ready_edge])
        coincidence = ready_edge;
    end
    $display("R26: unit 1 requested with unit 0's record for gapreq_ready rising after H + 0 to H + %0d, without it to H + %0d",
             total[1] - 1, total[0] - 1);
    if (total[0] == 0 || total[1] == 10 || total[1] != total[0] + 1 || coincidence < 0)
      error($sformatf("R26: the take at the pick edge of F was not reached (%0d and %0d requesting releases)",
                      total[1], total[0]));
  endtask

  // A gap-fill record beyond the highest sequence, taken in the same beat as the
  // unit's next multicast record, is the new highest, so the run between them is
  // requested.
  task automatic test_fill_ahead();
    seq_t first [MAX_UNITS];
    realtime at;
    int requests_before;
    stamp_t stamp;
    bit found;

    stamp = 48'h0000_5800_0000;
    for (int u = 0; u < num_units; u++) begin
      first[u] = next_of(u, 30000 + 1000 * u);
      send(u, first[u], stamp + u);
    end
    for (int u = 0; u < num_units; u++)
      wait_egress(u, first[u], 300, at);
    requests_before = request_log.size();

    for (int u = 0; u < num_units; u++) begin
      publish(u, first[u] + 2, stamp + 20 + u);
      publish(u, first[u] + 3, stamp + 30 + u);
      publish(u, first[u] + 4, stamp + 40 + u);
      send(u, first[u] + 1, stamp + 10 + u, port_cycle + 4 + 3 * u);
      fill(u, first[u] + 4, port_cycle + 4 + 3 * u);
    end
    wait_requests(requests_before + num_units, 300);
    for (int u = 0; u < num_units; u++) begin
      if (accept_time.exists(key_of(u, first[u] + 1)) && gapfill_time.exists(key_of(u, first[u] + 4)))
        if (accept_time[key_of(u, first[u] + 1)] != gapfill_time[key_of(u, first[u] + 4)])
          error($sformatf("unit %0d: multicast and gap-fill ahead not taken on one edge", u));
      found = 0;
      for (int i = requests_before; i < request_log.size(); i++)
        if (request_log[i].unit == u)
          if (found || request_log[i].first != first[u] + 2 || request_log[i].count != 2)
            error($sformatf("gap request (%0d, %0d, %0d) with a gap-fill ahead, expected (%0d, %0d, 2)", u,
                            request_log[i].first, request_log[i].count, u, first[u] + 2));
          else
            found = 1;
      if (!found)
        error($sformatf("unit %0d: no gap request for the run below a gap-fill ahead", u));
    end
    for (int u = 0; u < num_units; u++) begin
      fill(u, first[u] + 2);
      fill(u, first[u] + 3);
    end
    for (int u = 0; u < num_units; u++)
      wait_egress(u, first[u] + 4, 300, at);
  endtask

  // R2: gap-fill arrival swept around a timeout expiry, then run past seq + 256
  task automatic test_expiry_race();
    seq_t base;
    realtime at;
    realtime taken;
    realtime marker_at;
    real expiry_cycles;
    int filled;
    int skipped;
    stamp_t stamp;

    base = 32'd5000;
    stamp = 48'h0000_3000_0000;
    filled = 0;
    skipped = 0;

    send_range(3, base - 5, 5, stamp, 10);
    wait_egress(3, base - 1, 300, at);
    expiry_cycles = 0;

    for (int round = 0; round < 27; round++) begin
      int timeout;
      int offset;
      timeout = (round % 2 == 0) ? 40 : 41;
      set_timeout(timeout);
      stamp += 1000;
      publish(3, base, stamp);
      send(3, base + 1, stamp + 10);
      wait_accepted(3, base + 1);
      taken = accept_time[key_of(3, base + 1)];

      // the first round finds where the marker leaves
      if (round == 0) begin
        wait_marker(3, base, 1, 400, marker_at);
        if (marker_at >= 0)
          expiry_cycles = (marker_at - taken) / cycle_ns;
      end else begin
        offset = int'((expiry_cycles - 26 + 2 * ((round - 1) / 2)) / 2.0) - int'((port_edge - taken) / port_cycle_ns);
        if (offset < 0)
          offset = 0;
        fill(3, base, port_cycle + offset);
      end
      wait_egress(3, base + 1, 400, at);
      if (marker_index(3, base) >= 0)
        skipped++;
      else if (released(3, base))
        filled++;

      // base + 256 lands on the slot that base used
      send(3, base + 256, stamp + 500);
      wait_marker(3, base + 2, 254, 400, marker_at);
      wait_egress(3, base + 256, 200, at);
      send_range(3, base + 257, 3, stamp + 510, 10);
      wait_egress(3, base + 259, 200, at);
      base += 260;
    end
    $display("expiry race: %0d rounds filled, %0d rounds skipped", filled, skipped);
    if (filled == 0 || skipped <= 1)
      error("expiry race sweep did not reach both outcomes");
  endtask

  // R13: a full gap queue holds the next request back and loses none. A waiting
  // request keeps the one run it was found with, so two gaps close together go
  // out as two requests and the record between them is not asked for.
  task automatic test_full_queue();
    seq_t base [MAX_UNITS];
    realtime at;
    int requests_before;
    int queued;
    stamp_t stamp;
    bit found;
    bit [31:0] duplicates;

    set_timeout(3000);
    resync_all();
    stamp = 48'h0000_5000_0000;
    for (int u = 0; u < num_units; u++) begin
      base[u] = u == 1 ? 32'd986 : 32'd20000 + 1000 * u;
      send_range(u, base[u], 4, stamp, 5);
    end
    for (int u = 0; u < num_units; u++)
      wait_egress(u, base[u] + 3, 300, at);
    requests_before = request_log.size();

    // twenty single gaps from every unit but unit 1, more than the queue and its port register hold
    gapreq_stall = 1'b1;
    wait_cycles(4);
    queued = 0;
    for (int gap = 4; queued < 20; gap += 2) begin
      for (int u = 0; u < num_units && queued < 20; u++)
        if (u != 1) begin
          publish(u, base[u] + gap, stamp + 10 * gap);
          send(u, base[u] + gap + 1, stamp + 10 * gap + 5);
          queued++;
        end
      wait_cycles(40);
    end
    wait_cycles(80);

    // unit 1: 1000 and 1002 lost, 1001 and 1003 seen while the queue is full
    send_range(1, 990, 10, stamp + 500, 2);
    wait_cycles(60);
    publish(1, 1000, stamp + 520);
    send(1, 1001, stamp + 522);
    wait_cycles(30);
    publish(1, 1002, stamp + 524);
    send(1, 1003, stamp + 526);
    wait_cycles(60);
    if (request_log.size() != requests_before)
      error("gap requests taken while gapreq_ready was low");

    gapreq_stall = 1'b0;
    wait_requests(requests_before + 22, 400);
    wait_cycles(40);
    if (request_log.size() != requests_before + 22)
      error($sformatf("%0d requests after the queue filled, expected 22", request_log.size() - requests_before));
    queued = 0;
    for (int gap = 4; queued < 20; gap += 2)
      for (int u = 0; u < num_units && queued < 20; u++)
        if (u != 1) begin
          found = 0;
          for (int i = requests_before; i < request_log.size(); i++)
            if (request_log[i].unit == u && request_log[i].first == base[u] + gap && request_log[i].count == 1)
              found = 1;
          if (!found)
            error($sformatf("gap request (%0d, %0d, 1) lost behind the full queue", u, base[u] + gap));
          queued++;
        end
    begin
      seq_t unit1_first [$];
      int unit1_count [$];
      for (int i = requests_before; i < request_log.size(); i++)
        if (request_log[i].unit == 1) begin
          unit1_first.push_back(request_log[i].first);
          unit1_count.push_back(request_log[i].count);
        end
      if (unit1_first.size() != 2 || unit1_first[0] != 1000 || unit1_count[0] != 1 || unit1_first[1] != 1002 ||
          unit1_count[1] != 1)
        foreach (unit1_first[i])
          error($sformatf("unit 1 request (%0d, %0d) behind the full queue, expected (1000, 1) and (1002, 1)",
                          unit1_first[i], unit1_count[i]));
      if (unit1_first.size() == 0)
        error("unit 1 requests lost behind the full queue");
    end

    // the engine answers every sequence it was asked for, and nothing is a duplicate
    reg_read(ADDR_COUNTERS + 12'h008, duplicates);
    for (int i = requests_before; i < request_log.size(); i++)
      for (int k = 0; k < request_log[i].count; k++)
        if (archive.exists(key_of(request_log[i].unit, request_log[i].first + k)))
          fill(request_log[i].unit, request_log[i].first + k);
    wait_egress(1, 1003, 400, at);
    for (int u = 0; u < num_units; u++)
      if (u != 1)
        wait_egress(u, base[u] + 5, 400, at);
    wait_cycles(20);
    reg_check(ADDR_COUNTERS + 12'h008, duplicates, "CNT_DUPLICATE after the answers to a full queue");
  endtask

  // ---------------------------------------------------------------------------
  // timeouts and markers

  task automatic test_timeouts();
    realtime at;
    realtime taken;
    realtime marker_at;
    realtime first_marker;
    realtime written;
    int waited;
    stamp_t stamp;

    stamp = 48'h0000_6000_0000;
    set_timeout(100);

    // one gap
    send_range(3, 50, 10, stamp, 10);
    wait_egress(3, 59, 300, at);
    send(3, 61, stamp + 110);
    wait_accepted(3, 61);
    taken = accept_time[key_of(3, 61)];
    wait_marker(3, 60, 1, 400, marker_at);
    waited = cycles_between(taken, marker_at);
    if (waited < 100 || waited > 120)
      error($sformatf("marker %0d cycles after the later record, timeout 100", waited));
    wait_egress(3, 61, 100, at);

    // two gaps in a row, the timeout restarts
    send(3, 63, stamp + 130);
    send(3, 66, stamp + 160);
    wait_marker(3, 62, 1, 400, first_marker);
    wait_marker(3, 64, 2, 400, marker_at);
    waited = cycles_between(first_marker, marker_at);
    if (waited < 98 || waited > 120)
      error($sformatf("second marker %0d cycles after the first, timeout 100", waited));
    wait_egress(3, 66, 100, at);

    // shortened during a wait, still ahead of the time waited; unit 5 is held meanwhile
    set_timeout(1000);
    send(3, 68, stamp + 180);
    wait_accepted(3, 68);
    taken = accept_time[key_of(3, 68)];
    wait_cycles(60);
    begin
      bit [31:0] state;
      reg_read(ADDR_UNIT_STATE, state);
      if (state[16 + 3] != 1'b1 || state[16 + 5] != 1'b0)
        error($sformatf("UNIT_STATE %h while unit 3 waits", state));
    end
    wait_cycles(40);
    set_timeout(200);
    send_range(5, 300, 4, stamp + 500, 10);
    wait_marker(3, 67, 1, 400, marker_at);
    waited = cycles_between(taken, marker_at);
    if (waited < 200 || waited > 230)
      error($sformatf("marker %0d cycles into the wait, timeout changed to 200", waited));
    wait_egress(5, 303, 200, at);
    if (released(5, 300) && egress_at[key_of(5, 300)] < marker_index(3, 67))
      error("unit 5 passed unit 3 while it waited");

    // shortened below the time already waited
    set_timeout(1000);
    send(3, 70, stamp + 200);
    wait_accepted(3, 70);
    wait_cycles(300);
    set_timeout(50);
    written = bus_done;
    wait_marker(3, 69, 1, 400, marker_at);
    waited = cycles_between(written, marker_at);
    if (waited > 30)
      error($sformatf("marker %0d cycles after the timeout fell below the time waited", waited));

    // lengthened during a wait
    set_timeout(100);
    send(3, 72, stamp + 220);
    wait_accepted(3, 72);
    taken = accept_time[key_of(3, 72)];
    wait_cycles(50);
    set_timeout(400);
    wait_marker(3, 71, 1, 700, marker_at);
    waited = cycles_between(taken, marker_at);
    if (waited < 400 || waited > 430)
      error($sformatf("marker %0d cycles into the wait, timeout raised to 400", waited));

    // a skip of many carries the last released timestamp
    set_timeout(150);
    send(3, 200, stamp + 400);
    wait_marker(3, 73, 127, 600, marker_at);
    wait_egress(3, 200, 100, at);
    if (marker_at >= 0 && egress_log[marker_index(3, 73)].record[47:0] != stamp + 220)
      error("marker does not carry the last released timestamp");

    test_skip_targets();
  endtask

  // Skips on every unit at once, whose targets land on each of the 64 positions
  // of a bitmap group in turn. The target comes right behind the last record before
  // the gap, so the head finds it by walking the bitmap rather than at its store.
  // Then a record held ahead of the window on every unit: the skip to it raises R
  // with E, so the rest of the skipped run is never requested.
  task automatic test_skip_targets();
    seq_t next [MAX_UNITS];
    seq_t target [MAX_UNITS];
    realtime at;
    stamp_t stamp;
    int requests_before;

    stamp = 48'h0000_6800_0000;
    set_timeout(24);
    for (int u = 0; u < num_units; u++) begin
      next[u] = next_of(u, 40000 + 1000 * u);
      send(u, next[u], stamp + u);
    end
    for (int u = 0; u < num_units; u++) begin
      wait_egress(u, next[u], 300, at);
      next[u]++;
    end

    for (int round = 0; round < 64; round++) begin
      stamp += 100;
      for (int u = 0; u < num_units; u++) begin
        seq_t position;
        position = 32'((round * 37 + u * 11) % 64);
        target[u] = next[u] + 2 + ((position - next[u] - 2) & 32'h3F);
        send(u, next[u], stamp + u);
        send(u, target[u], stamp + 10 + u);
      end
      // each unit's wait starts after the previous unit's marker, by the hold rule
      for (int u = 0; u < num_units; u++) begin
        wait_marker(u, next[u] + 1, target[u] - next[u] - 1, 800, at);
        wait_egress(u, target[u], 800, at);
        next[u] = target[u] + 1;
      end
    end

    requests_before = request_log.size();
    stamp += 100;
    for (int u = 0; u < num_units; u++)
      send(u, next[u] + 300, stamp + u);
    for (int u = 0; u < num_units; u++) begin
      wait_marker(u, next[u], 300, 1000, at);
      wait_egress(u, next[u] + 300, 800, at);
    end
    wait_cycles(40);
    for (int i = requests_before; i < request_log.size(); i++)
      if (request_log[i].first != next[request_log[i].unit] || request_log[i].count != 256)
        error($sformatf("gap request (%0d, %0d, %0d) around a skip to a held record, expected (%0d, %0d, 256)",
                        request_log[i].unit, request_log[i].first, request_log[i].count, request_log[i].unit,
                        next[request_log[i].unit]));
    if (request_log.size() - requests_before != num_units)
      error($sformatf("%0d gap requests around the skips to held records, expected %0d",
                      request_log.size() - requests_before, num_units));

    test_skip_during_walk();
  endtask

  // A record far beyond the gap arrives so that the request walker is still
  // crossing the bitmap toward it when the wait expires. The arrival is swept one
  // beat at a time from the gap's first beat to past the expiry, and the two
  // distances differ by one bitmap group, so the walk's last step meets the skip
  // edge at every offset and in both clk_m phases. The requests must be exactly
  // (next, 1) and then the run up to the far record.
  task automatic test_skip_during_walk();
    seq_t next [MAX_UNITS];
    realtime at;
    stamp_t stamp;
    int requests_before;
    int distance;
    int lead_beats;
    longint start;

    stamp = 48'h0000_6C00_0000;
    set_timeout(40);
    for (int u = 0; u < num_units; u++) begin
      next[u] = next_of(u, 45000 + 1000 * u);
      send(u, next[u], stamp + u);
    end
    for (int u = 0; u < num_units; u++) begin
      wait_egress(u, next[u], 300, at);
      next[u]++;
    end

    for (int round = 0; round < 40; round++) begin
      stamp += 1000;
      distance = round % 2 == 0 ? 200 : 232;
      lead_beats = round / 2;
      requests_before = request_log.size();
      start = port_cycle + 2;
      for (int u = 0; u < num_units; u++) begin
        send(u, next[u] + 1, stamp + u, start);
        send(u, next[u] + distance, stamp + 500 + u, start + 20 - lead_beats);
      end
      for (int u = 0; u < num_units; u++) begin
        wait_marker(u, next[u], 1, 400, at);
        wait_marker(u, next[u] + 2, distance - 2, 400, at);
        wait_egress(u, next[u] + distance, 400, at);
      end
      for (int u = 0; u < num_units; u++) begin
        int found;
        found = 0;
        for (int i = requests_before; i < request_log.size(); i++)
          if (request_log[i].unit == u) begin
            seq_t first;
            int count;
            first = found == 0 ? next[u] : next[u] + 2;
            count = found == 0 ? 1 : distance - 2;
            if (found >= 2 || request_log[i].first != first || request_log[i].count != count)
              error($sformatf("gap request %0d of unit %0d is (%0d, %0d) with a skip during the walk, expected (%0d, 1) then (%0d, %0d)",
                              found, u, request_log[i].first, request_log[i].count, next[u], next[u] + 2, distance - 2));
            found++;
          end
        if (found != 2)
          error($sformatf("unit %0d: %0d gap requests with a skip during the walk, expected 2", u, found));
      end
      for (int u = 0; u < num_units; u++)
        next[u] += distance + 1;
    end
  endtask

  // ---------------------------------------------------------------------------
  // merge order and the hold rule

  task automatic test_merge();
    realtime at;
    realtime marker_at;
    int from;
    int units[$];
    seq_t seqs[$];
    seq_t next0;
    seq_t next2;
    bit held_order;
    bit flipped;

    set_timeout(3000);

    // unit 0 waits from timestamp 900 and holds everyone back
    send(0, 100, 900);
    wait_egress(0, 100, 200, at);
    publish(0, 101, 950);
    send(0, 102, 2000);
    wait_cycles(30);

    // R4: unit 2 reaches 500 with 501 missing and 502 stored; unit 5 stands at 1004
    send(2, 496, 980);
    send(2, 497, 985);
    send(2, 498, 990);
    send(2, 499, 995);
    send(2, 500, 1000);
    publish(2, 501, 1002);
    send(2, 502, 1006);
    send(5, 40, 1004);
    send(5, 41, 1010);
    wait_cycles(60);
    if (released(2, 496) || released(5, 40))
      error("records passed while unit 0 waited");
    from = egress_log.size();
    fill(0, 101);
    wait_egress(2, 500, 200, at);
    wait_cycles(80);
    if (released(5, 40))
      error("R4: unit 5 timestamp 1004 passed unit 2, waiting after timestamp 1000");
    fill(2, 501);
    wait_egress(0, 102, 300, at);
    units = '{0, 2, 2, 2, 2, 2, 2, 5, 2, 5, 0};
    seqs = '{101, 496, 497, 498, 499, 500, 501, 40, 502, 41, 102};
    expect_order(from, units, seqs);

    // ties go to the lower unit
    send(0, 103, 6000);
    wait_egress(0, 103, 200, at);
    publish(0, 104, 7000);
    send(0, 105, 8000);
    wait_cycles(30);
    send(4, 100, 8000);
    send(3, 100, 8000);
    send(5, 42, 8000);
    send(1, 100, 7999);
    wait_cycles(80);
    from = egress_log.size();
    fill(0, 104);
    wait_egress(5, 42, 300, at);
    units = '{0, 1, 0, 3, 4, 5};
    seqs = '{104, 100, 105, 100, 100, 42};
    expect_order(from, units, seqs);

    // R15: unit 0 waits with 400 held at feed0, nothing at or after 5000 may pass
    set_timeout(300);
    send(0, 106, 5000);
    wait_egress(0, 106, 200, at);
    send(0, 400, 5100);
    send(4, 101, 5050);
    wait_cycles(40);
    send(1, 101, 4990);
    send(2, 503, 5000);
    send(3, 101, 6000);
    send(5, 43, 5001);
    wait_egress(1, 101, 40, at);
    wait_marker(0, 107, 293, 500, marker_at);
    wait_egress(0, 400, 200, at);
    wait_egress(4, 101, 200, at);
    wait_egress(3, 101, 200, at);
    if (released(2, 503) && egress_at[key_of(2, 503)] < marker_index(0, 107))
      error("R15: unit 2 timestamp 5000 passed while unit 0 waited after 5000");
    if (released(3, 101) && egress_at[key_of(3, 101)] < marker_index(0, 107))
      error("R15: unit 3 timestamp 6000 passed while unit 0 waited");
    if (released(5, 43) && egress_at[key_of(5, 43)] < marker_index(0, 107))
      error("R15: unit 5 timestamp 5001 passed while unit 0 waited");
    if (handshakes_between(0, accept_time[key_of(0, 400)], marker_at - 30 * cycle_ns) > 1)
      error("R15: feed0 took more than one record behind the held one");

    // The next record of a picked unit on its way: unit 0 sends s and s + 1
    // further and further apart while unit 2 stands at the timestamp of s + 1.
    // The order may flip once as the delay grows, and never back.
    set_timeout(3000);
    next0 = 401;
    next2 = 504;
    flipped = 0;
    for (int delay = 1; delay <= 14; delay++) begin
      send(2, next2, 20000 + 100 * delay, port_cycle + 2);
      wait_egress(2, next2, 100, at);
      send(0, next0, 20000 + 100 * delay + 10, port_cycle + 2);
      send(0, next0 + 1, 20000 + 100 * delay + 30, port_cycle + 2 + delay);
      send(2, next2 + 1, 20000 + 100 * delay + 30, port_cycle + 4);
      wait_egress(0, next0 + 1, 200, at);
      wait_egress(2, next2 + 1, 200, at);
      held_order = egress_at[key_of(0, next0 + 1)] < egress_at[key_of(2, next2 + 1)];
      if (delay == 1 && !held_order)
        error("unit 2 passed unit 0, whose next record followed back to back");
      if (flipped && held_order)
        error($sformatf("merge order not monotonic in the delay of the next record (delay %0d)", delay));
      if (!held_order)
        flipped = 1;
      next0 += 2;
      next2 += 2;
      wait_cycles(20);
    end

    test_wait_opening();
    test_flag_exact();
    test_flag_held();
  endtask

  // transfers from index first to index last on consecutive clk_m edges, but for
  // the bubbles that the flag rule predicts
  function automatic void expect_no_bubble(int first, int last, int bubbles, string what);
    int cycles;
    if (first < 0 || last >= egress_log.size() || last < first) begin
      error($sformatf("%s: egress transfers %0d to %0d missing", what, first, last));
      return;
    end
    cycles = cycles_between(egress_log[first].at, egress_log[last].at) + 1;
    if (cycles != last - first + 1 + bubbles)
      error($sformatf("%s: %0d transfers took %0d clk_m cycles, expected %0d", what, last - first + 1, cycles,
                      last - first + 1 + bubbles));
  endfunction

  // The look-ahead flag exactly. Unit 3 drains 40 records behind a filled gap at
  // one per clk_m while unit 2, idle and older, gets E and then E + 1 some beats
  // later. When E + 1 is stored at E's own pick edge or after it, the flag must
  // stay low, unit 2 goes idle, and unit 3 is picked at the very next edge, so the
  // 42 transfers take 42 cycles. E + 1 sits in either half of a window address
  // range, so every bit of the sequence compare is used.
  task automatic test_flag_exact();
    seq_t next2;
    seq_t next3;
    seq_t first3;
    stamp_t stamp;
    longint start;
    realtime at;
    int from;
    int delay;
    seq_t offsets [4] = '{0, 100, 140, 250};

    set_timeout(3000);
    stamp = 48'h0000_E000_0000;
    next3 = next_of(3, 70000);
    next2 = next_of(2, 71000);
    for (int round = 0; round < 12; round++) begin
      delay = 3 + round % 3;
      stamp += 48'h10_0000;

      // unit 2 moves to the wanted window address with one skip
      set_timeout(30);
      send(2, next2, stamp);
      wait_egress(2, next2, 200, at);
      next2 = next2 + 1;
      if (((next2 + 1) & 32'hFF) != offsets[round / 3]) begin
        seq_t target;
        target = next2 + ((offsets[round / 3] - next2 - 2) & 32'hFF);
        send(2, target, stamp + 1);
        wait_egress(2, target, 400, at);
        next2 = target + 1;
      end
      set_timeout(3000);
      wait_cycles(20);

      // unit 3 waits at first3 with 39 records behind it
      first3 = next3;
      send(3, first3, stamp + 48'h1000);
      publish(3, first3 + 1, stamp + 48'h1001);
      for (int i = 2; i < 41; i++)
        send(3, first3 + i, stamp + 48'h1000 + i);
      wait_accepted(3, first3 + 40);
      wait_cycles(20);
      start = port_cycle + 2;
      from = egress_log.size();
      fill(3, first3 + 1, start);
      send(2, next2, stamp + 10, start + 6);
      send(2, next2 + 1, stamp + 11, start + 6 + delay);
      wait_egress(3, first3 + 40, 400, at);
      wait_egress(2, next2 + 1, 400, at);
      if (released(3, first3 + 1))
        expect_no_bubble(egress_at[key_of(3, first3 + 1)], egress_log.size() - 1, 0,
                         $sformatf("flag round %0d, E + 1 = %0d at %0d beats", round, next2 + 1, delay));
      next2 += 2;
      next3 = first3 + 41;
      wait_cycles(20);
    end
  endtask

  // R15 as the specification states it: unit 0 at s with s + 1 to s + 299 lost and
  // s + 300 held at feed0 when s is picked, with unit 3's newer record in its head.
  // The flag on s must stop the pick at the next edge, after which unit 0 holds
  // with the timestamp of s, so unit 3's record leaves after unit 0's marker and
  // s + 300. Unit 2 waits and holds both heads back until its gap is filled and
  // then releases one to four records, so that s is picked on either kind of edge.
  // At a mid-beat edge the held record is classified again, which counts as a
  // record held at that edge; only a pick at a beat edge tests the held record alone.
  task automatic test_flag_held();
    seq_t s;
    seq_t g;
    seq_t x;
    stamp_t stamp;
    realtime at;
    realtime marker_at;
    int from;
    int beat_picks;
    int units[$];
    seq_t seqs[$];

    set_timeout(300);
    beat_picks = 0;
    for (int round = 0; round < 4; round++) begin
      stamp = 48'h0000_F100_0000 + round * 48'h0010_0000;
      s = next_of(0, 120000);
      x = next_of(3, 123000);
      g = next_of(2, 122000);
      send(2, g, stamp);
      wait_egress(2, g, 200, at);
      publish(2, g + 1, stamp + 1);
      for (int i = 0; i <= round; i++)
        send(2, g + 2 + i, stamp + 2 + i);
      wait_cycles(20);
      send(0, s, stamp + 10);
      send(0, s + 300, stamp + 15);
      send(3, x, stamp + 20);
      wait_cycles(40);
      if (released(0, s) || released(3, x))
        error($sformatf("held R15 case round %0d: a record passed while unit 2 waited", round));
      from = egress_log.size();
      fill(2, g + 1);
      units.delete();
      seqs.delete();
      for (int i = 0; i <= round + 1; i++) begin
        units.push_back(2);
        seqs.push_back(g + 1 + i);
      end
      units = {units, 0, 0, 3};
      seqs = {seqs, s, s + 300, x};
      wait_marker(0, s + 1, 299, 600, marker_at);
      wait_egress(0, s + 300, 200, at);
      wait_egress(3, x, 200, at);
      expect_order(from, units, seqs);
      if (marker_at >= 0 && released(3, x) && egress_at[key_of(3, x)] < marker_index(0, s + 1))
        error($sformatf("held R15 case round %0d: unit 3 timestamp %0d passed unit 0 waiting after %0d", round,
                        stamp + 20, stamp + 10));
      // with the egress ready and empty, s leaves two edges after its pick
      if (released(0, s) && cycles_between(egress_log[egress_at[key_of(0, s)]].at - 2 * cycle_ns, port_edge) % 2 == 0)
        beat_picks++;
      wait_cycles(20);
    end
    $display("held R15 case: s picked at a beat edge in %0d of 4 rounds", beat_picks);
    if (beat_picks == 0)
      error("held R15 case never picked s at a beat edge");
  endtask

  // Waits that open in the middle of a stream on feeds 1 to 3. In even rounds unit 0
  // stands idle and a record beyond its gap arrives; the merge may still pick at
  // the next edge and then nothing newer than unit 0 until the fill. In odd rounds
  // unit 0 releases two records just before its gap and the record beyond it comes
  // 1 to 8 beats later, so that it is stored before, at or after that pick.
  task automatic test_wait_opening();
    seq_t next [MAX_UNITS];
    seq_t gap;
    stamp_t base;
    longint start;
    realtime at;
    realtime taken;
    int from;
    int delay;
    int last_edges;
    int boundary;

    set_timeout(3000);
    for (int u = 0; u < 4; u++)
      next[u] = next_of(u, 60000 + 1000 * u);
    boundary = 0;

    for (int round = 0; round < 32; round++) begin
      base = 48'h0000_D000_0000 + round * 48'h0010_0000;
      delay = round % 2 == 0 ? 4 + round / 2 : 4 + (round / 2) % 2;
      send(0, next[0], base);
      wait_egress(0, next[0], 200, at);
      gap = next[0] + 1;
      wait_cycles(10);
      from = egress_log.size();
      start = port_cycle + 2;
      for (int i = 0; i < 24; i++)
        for (int u = 1; u < 4; u++) begin
          send(u, next[u], base + 10 + 4 * i + u, start + i);
          next[u]++;
        end
      if (round % 2 == 0) begin
        publish(0, gap, base + 1);
        send(0, gap + 1, base + 100000, start + delay);
      end else begin
        gap = gap + 2;
        send(0, gap - 2, base + 10 + 4 * delay, start + delay);
        send(0, gap - 1, base + 12 + 4 * delay, start + delay + 1);
        publish(0, gap, base + 13 + 4 * delay);
        send(0, gap + 1, base + 100000, start + delay + 1 + 1 + round / 4);
      end
      fill(0, gap, start + 40);
      wait_egress(0, gap + 1, 400, at);
      next[0] = gap + 2;

      // nothing of the stream is picked later than the edge after the opening record
      if (round % 2 == 0 && at >= 0) begin
        taken = accept_time[key_of(0, gap + 1)];
        last_edges = -100;
        for (int i = from; i < egress_log.size(); i++) begin
          if (egress_log[i].unit == 0)
            break;
          last_edges = cycles_between(taken, egress_log[i].at) - 2;
        end
        if (last_edges > 1)
          error($sformatf("stream record picked %0d edges after unit 0's record %0d opened a wait", last_edges, gap + 1));
        if (last_edges == 1)
          boundary++;
      end
      wait_cycles(40);
    end
    $display("wait opening: a stream record was picked at the edge after the opening record in %0d of 16 rounds",
             boundary);
    if (boundary == 0)
      error("wait opening sweep never had a pick at the edge after the opening record");
  endtask

  // ---------------------------------------------------------------------------
  // egress backpressure and the drain rate

  task automatic test_backpressure();
    realtime at;
    realtime first_at;
    longint taken_before;
    longint taken_held;
    int cycles;
    stamp_t stamp;
    seq_t base;
    seq_t next [MAX_UNITS];

    set_timeout(3000);
    stamp = 48'h0000_7000_0000;

    // one unit at full port rate against a stopped egress
    egress_stall = 1'b1;
    taken_before = handshakes[3];
    for (int i = 0; i < 800; i++)
      send(3, 1000 + i, stamp + i * 3);
    wait_cycles(1400);
    taken_held = handshakes[3] - taken_before;
    $display("backpressure: feed3 took %0d records against a stopped egress", taken_held);
    // store 256 with its input register, output stage 4, window 256, port main and skid entries 2
    if (taken_held != 518)
      error($sformatf("feed3 took %0d records with egress stopped, expected 518", taken_held));
    wait_cycles(200);
    if (handshakes[3] - taken_before != taken_held)
      error("feed3 kept taking records with the window full");

    // release, then a backlog drains at one record per cycle
    egress_stall = 1'b0;
    first_at = -1;
    wait_egress(3, 1000, 100, first_at);
    wait_egress(3, 1400, 1000, at);
    if (first_at >= 0 && at >= 0) begin
      cycles = cycles_between(first_at, at);
      if (cycles > 404)
        error($sformatf("backlog drained 400 records in %0d cycles", cycles));
    end
    drain(3000);

    // ready toggling at random under workload traffic
    resync_all();
    egress_duty = 55;
    foreach (next[u])
      next[u] = 3000;
    for (int i = 0; i < 600; i++)
      for (int p = 0; p < 4; p++) begin
        int unit;
        unit = unit_on_port(p, i);
        send(unit, next[unit], stamp + 5000 + i * 6 + p, port_cycle + 2 * i);
        next[unit]++;
      end
    wait_ports_idle();
    egress_duty = 100;
    drain(3000);

    // R6: 200 records behind one gap drain at the full rate
    resync_all();
    base = 32'd9000;
    send_range(2, base - 3, 3, stamp + 20000, 4);
    wait_egress(2, base - 1, 200, at);
    publish(2, base, stamp + 20020);
    for (int i = 1; i <= 200; i++)
      send(2, base + i, stamp + 20020 + 4 * i);
    wait_accepted(2, base + 200);
    wait_cycles(40);
    fill(2, base);
    wait_egress(2, base, 100, first_at);
    wait_egress(2, base + 200, 400, at);
    if (first_at >= 0 && at >= 0) begin
      cycles = cycles_between(first_at, at) + 1;
      $display("drain: 201 records in %0d clk_m cycles", cycles);
      $display("FIGURE drain_per_kcycle %0d", 201 * 1000 / cycles);
      // the next record is always in the prefetch, so no pick carries the flag
      if (cycles != 201)
        error($sformatf("drain of 201 records took %0d clk_m cycles, expected 201 with no bubble", cycles));
    end
  endtask

  // ---------------------------------------------------------------------------
  // traffic with loss for the reset runs; gap-fill answers after fill_delay

  task automatic reset_traffic(seq_t base, stamp_t stamp, int rounds, int lose_every);
    seq_t next [MAX_UNITS];
    for (int u = 0; u < MAX_UNITS; u++)
      next[u] = base + 100 * u;
    for (int i = 0; i < rounds; i++)
      for (int p = 0; p < 4; p++) begin
        int unit;
        unit = unit_on_port(p, i);
        if (lose_every != 0 && next[unit] % lose_every == 0 && (unit == 2 || unit == 5))
          publish(unit, next[unit], stamp + i * 8 + p);
        else
          offer(p, unit, next[unit], publish(unit, next[unit], stamp + i * 8 + p), port_cycle + 3 * i);
        next[unit]++;
      end
  endtask

  // rst_n alone in mid-traffic
  task automatic test_core_reset();
    bit [31:0] value;
    realtime at;
    realtime taken;
    realtime marker_at;
    int waited;
    bit [31:0] enable;
    stamp_t stamp;
    longint handshake_mark;

    stamp = 48'h0000_8000_0000;
    fill_auto = 1'b1;
    fill_delay = 10;
    enable = without(1) & without(4);
    set_enable(enable);
    set_timeout(150);
    reset_traffic(100, stamp, 600, 17);
    while (handshakes[0] <= 80)
      #(cycle_ns);

    // in reset: no handshake, core registers answer ERROR, the status tells
    core_reset_assert();
    wait_ns(40.0);
    bus_access(1'b0, ADDR_COUNTERS + 12'h020, '0, 3'd2, 1'b0, value);
    if (!bus_error)
      error("CNT_EGRESS read while the core is in reset did not answer ERROR");
    if (bus_waits > 8)
      error($sformatf("core register read in reset stalled %0d cycles", bus_waits));
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b100)
      error($sformatf("STATUS %h in core reset, expected CORE_RESET alone", value));
    reg_check(ADDR_UNIT_ENABLE, enable, "UNIT_ENABLE in core reset");
    reg_check(ADDR_GAP_TIMEOUT, 150, "GAP_TIMEOUT in core reset");
    wait_ns(150.0);

    // the first cycles after release: feeds still offer, a core read in the next
    // hclk cycle finds the core still in reset
    fork
      core_reset_release();
      begin
        @(posedge hclk);
        #(1.0);
        bus_access(1'b0, ADDR_COUNTERS + 12'h014, '0, 3'd2, 1'b1, value);
        if (!bus_error)
          error("core read in the first hclk cycle after rst_n rose did not answer ERROR");
      end
    join
    wait_ports_idle();
    drain(3000);
    if (request_log.size() == 0)
      error("no gap requests in the reset traffic");
    if (model.certain[COUNT_DISABLED] == 0)
      error("no records for the disabled units after rst_n");

    // the core took the written timeout, not its reset value
    fill_auto = 1'b0;
    handshake_mark = handshakes[0];
    send_range(2, 7000, 3, stamp + 100000, 10);
    wait_egress(2, 7002, 200, at);
    send(2, 7004, stamp + 100040);
    wait_accepted(2, 7004);
    taken = accept_time[key_of(2, 7004)];
    wait_marker(2, 7003, 1, 400, marker_at);
    waited = cycles_between(taken, marker_at);
    if (waited < 150 || waited > 175)
      error($sformatf("after rst_n the marker came %0d cycles into the wait, timeout 150", waited));

    // A pulse shorter than a clk_w cycle, between two edges, still runs the whole
    // sequence. The ports stay closed for at least 70 clk_w from the fall, and the
    // model starts again while the domains are surely in reset.
    set_enable(32'h0);
    wait_cycles(40);
    set_enable(enable);
    wait_cycles(40);
    fill_auto = 1'b1;
    reset_traffic(20000, stamp + 200000, 300, 17);
    while (handshakes[0] <= handshake_mark + 40)
      #(cycle_ns);
    @(posedge clk_w);
    #(period_ns * 0.3);
    core_reset_assert();
    #(period_ns * 0.4);
    rst_n = 1'b1;
    closed_until = $realtime + 70 * period_ns;
    core_expected_running = 1;
    wait_ns(40 * period_ns);
    model.restart($realtime, config_enable, config_timeout);
    wait_running(3000);
    wait_ports_idle();
    drain(3000);
    check_counters("after a short rst_n pulse");
    test_closing_traffic();
    test_reset_end();
  endtask

  // rst_n falls with every port busy. Feeds 0 to 2 offer a record in every beat,
  // more than the egress takes, so egress_valid stays high, unit 3 has a request
  // waiting at a stalled gapreq port, and the gap-fill port takes a foreign record
  // in every beat. The fall lands at each clk_w position within a beat and at two
  // points within a clk_w cycle, so that the next clk_i edge would have come one to
  // four clk_w edges after it. Every fall must find a transfer that both sides offer,
  // and the closing check sees that none completes.
  task automatic test_closing_traffic();
    seq_t next [MAX_UNITS];
    int busy_before;
    realtime at;
    stamp_t stamp;

    busy_before = closings_busy;
    fill_auto = 1'b0;
    set_timeout(3000);
    for (int round = 0; round < 8; round++) begin
      stamp = 48'h0000_8800_0000 + round * 48'h1_0000;
      for (int u = 0; u < 4; u++)
        next[u] = next_of(u, 130000 + 1000 * u + 100 * round);
      gapreq_stall = 1'b1;
      send(3, next[3], stamp + 48'h8000 + 0);
      publish(3, next[3] + 1, stamp + 48'h8000 + 1);
      send(3, next[3] + 2, stamp + 48'h8000 + 2);
      for (int i = 0; i < 40; i++) begin
        for (int u = 0; u < 3; u++)
          send(u, next[u] + i, stamp + 4 * i + u);
        offer(GAPFILL, 15, next[0] + i, make_record(15, next[0] + i, stamp), 0);
      end
      wait_egress(0, next[0] + 10, 200, at);
      @(posedge clk_i_out_west);
      #((round % 4) * period_ns + (round < 4 ? 0.2 : 0.6) * period_ns);
      core_reset_assert();
      wait_ns(40.0);
      for (int p = 0; p < PORTS; p++)
        port_queue[p] = new();
      gapreq_stall = 1'b0;
      core_reset_release();
      wait_running(3000);
      wait_ports_idle();
      drain(3000);
    end
    $display("closing with traffic: %0d of 8 rst_n falls met transfers that both sides offered", closings_busy - busy_before);
    if (closings_busy - busy_before != 8)
      error($sformatf("%0d of 8 rst_n falls with traffic met offered transfers", closings_busy - busy_before));
  endtask

  // ---------------------------------------------------------------------------
  // hresetn alone: the core runs on as if nothing happened

  typedef struct {
    int cycle;
    int unit;
    seq_t seq;
    bit marker;
    seq_t count;
  } trace_t;

  // R16: hresetn drops while a write is in its data phase
  task automatic write_cut_by_bus_reset(bit [11:0] address, bit [31:0] value);
    fork
      begin
        bit [31:0] ignored;
        bus_access(1'b1, address, value, 3'd2, 1'b0, ignored);
      end
      begin
        while (!(bus_busy && htrans == 2'b00))
          #(0.1);
        #(2.0);
        hresetn = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
      end
    join
    config_enable = enable_all;
    config_timeout = TIMEOUT_RESET;
  endtask

  task automatic phase_trace(seq_t base, stamp_t stamp, bit pulse_bus, output trace_t trace[$]);
    int from;
    realtime start;
    bit [31:0] value;
    seq_t next [MAX_UNITS];

    set_enable(32'h00);
    wait_cycles(40);
    set_enable(enable_all);
    wait_cycles(40);
    @(posedge clk_i_out_west);
    #(drive_ns / 2);
    start = port_edge;
    from = egress_log.size();
    for (int u = 0; u < MAX_UNITS; u++)
      next[u] = base + 1000 * u;
    for (int i = 0; i < 500; i++)
      for (int p = 0; p < 4; p++) begin
        int unit;
        seq_t seq;
        unit = unit_on_port(p, i);
        seq = next[unit];
        next[unit]++;
        if ((seq - base) % 23 == 22 && unit == 2)
          publish(unit, seq, stamp + i * 8 + p);
        else if ((seq - base) % 41 == 40 && unit == 5) begin
          publish(unit, seq, stamp + i * 8 + p);
          unrecoverable[key_of(unit, seq)] = 1'b1;
        end else
          offer(p, unit, seq, publish(unit, seq, stamp + i * 8 + p), port_cycle + 2 * i + 1);
      end

    if (pulse_bus) begin
      wait_ns(1500.0);
      bus_reset_assert();
      wait_ns(30.0);
      if (hreadyout !== 1'b1)
        error("hreadyout low during hresetn");
      bus_reset_release();
      first_bus_cycle();
      bus_access(1'b0, ADDR_GAP_TIMEOUT, '0, 3'd2, 1'b1, value);
      if (bus_error || value != 250)
        error($sformatf("first access after hresetn read GAP_TIMEOUT %0d (error %b), the core holds 250", value, bus_error));
      if (bus_waits == 0)
        error("first access after hresetn did not wait for the read-back");
      reg_check(ADDR_GAP_TIMEOUT, 250, "GAP_TIMEOUT after hresetn");
      reg_check(ADDR_UNIT_ENABLE, enable_all, "UNIT_ENABLE after hresetn");
      config_timeout = 250;

      // a write of the value the core already has, cut by hresetn
      wait_ns(800.0);
      write_cut_by_bus_reset(ADDR_GAP_TIMEOUT, 250);
      wait_ns(25.0);
      bus_reset_release();
      repeat (3) @(posedge hclk);
      reg_check(ADDR_GAP_TIMEOUT, 250, "GAP_TIMEOUT after hresetn with a write in flight");
      config_timeout = 250;
    end
    wait_ports_idle();
    drain(3000);

    trace.delete();
    for (int i = from; i < egress_log.size(); i++) begin
      trace_t entry;
      entry.cycle = cycles_between(start, egress_log[i].at);
      entry.unit = egress_log[i].unit;
      entry.seq = egress_log[i].seq - base;
      entry.marker = record_type(egress_log[i].record) == 8'hFF;
      entry.count = entry.marker ? egress_log[i].record[79:48] : 0;
      trace.push_back(entry);
    end
  endtask

  task automatic test_bus_reset();
    trace_t quiet_trace[$];
    trace_t reset_trace[$];
    bit [31:0] value;
    stamp_t stamp;

    fill_auto = 1'b1;
    fill_delay = 12;
    fill_spread = 0;
    set_timeout(250);
    stamp = 48'h0000_9000_0000;
    phase_trace(32'd100000, stamp, 1'b0, quiet_trace);
    phase_trace(32'd100000 + 32'd40960, stamp, 1'b1, reset_trace);

    if (quiet_trace.size() != reset_trace.size())
      error($sformatf("egress with hresetn has %0d transfers, without %0d", reset_trace.size(), quiet_trace.size()));
    foreach (quiet_trace[i])
      if (i < reset_trace.size() && quiet_trace[i] != reset_trace[i]) begin
        error($sformatf("egress %0d differs with hresetn: cycle %0d unit %0d seq +%0d against cycle %0d unit %0d seq +%0d",
                        i, reset_trace[i].cycle, reset_trace[i].unit, reset_trace[i].seq,
                        quiet_trace[i].cycle, quiet_trace[i].unit, quiet_trace[i].seq));
        break;
      end
    $display("hresetn: %0d egress transfers compared", quiet_trace.size());
    if (verbose)
      for (int i = 0; i < 12 && i < reset_trace.size(); i++)
        $display("trace %0d: %0d u%0d +%0d | %0d u%0d +%0d", i, quiet_trace[i].cycle, quiet_trace[i].unit, quiet_trace[i].seq,
                 reset_trace[i].cycle, reset_trace[i].unit, reset_trace[i].seq);

    // a changed value in flight: read-back and core must agree
    set_enable(enable_all);
    write_cut_by_bus_reset(ADDR_UNIT_ENABLE, without(5));
    wait_ns(25.0);
    bus_reset_release();
    repeat (3) @(posedge hclk);
    reg_read(ADDR_UNIT_ENABLE, value);
    if (value != enable_all && value != without(5))
      error($sformatf("UNIT_ENABLE %h after hresetn with a write in flight", value));
    $display("hresetn with a write in flight: UNIT_ENABLE read back %h", value);
    config_enable = value;
    model.enable_written(value);
    model.enable_settled($realtime);
    wait_cycles(40);
    begin
      seq_t seq;
      seq = next_of(5, 777);
      send(5, seq, stamp + 48'h10_0000);
      wait_cycles(100);
      if (value[5] != released(5, seq))
        error($sformatf("unit 5 record %s, but UNIT_ENABLE reads %h", released(5, seq) ? "released" : "dropped", value));
    end
    set_enable(enable_all);
  endtask

  // ---------------------------------------------------------------------------
  // overlapping resets

  task automatic test_both_resets();
    bit [31:0] value;
    bit [31:0] timeout_value;
    realtime at;
    stamp_t stamp;
    seq_t next4;
    seq_t next5;

    stamp = 48'h0000_A000_0000;
    fill_auto = 1'b1;
    fill_delay = 10;
    set_enable(without(5));
    set_timeout(300);
    reset_traffic(200, stamp, 300, 0);
    while (handshakes[0] <= 40)
      #(cycle_ns);

    // R14: both fall, hresetn rises first
    core_reset_assert();
    wait_ns(7.0);
    bus_reset_assert();
    wait_ns(60.0);
    bus_reset_release();
    first_bus_cycle();
    bus_access(1'b0, ADDR_COUNTERS + 12'h020, '0, 3'd2, 1'b1, value);
    if (!bus_error)
      error("core register read with rst_n low did not answer ERROR");
    if (bus_waits > 12)
      error($sformatf("core register read with rst_n low waited %0d cycles", bus_waits));
    reg_read(ADDR_STATUS, value);
    if (value[2:0] != 3'b100)
      error($sformatf("STATUS %h with rst_n low, expected CORE_RESET alone", value));
    reg_check(ADDR_UNIT_ENABLE, enable_all, "UNIT_ENABLE after hresetn with rst_n low");
    set_timeout(180);
    wait_ns(100.0);
    for (int p = 0; p < 4; p++)
      port_queue[p] = new();
    core_reset_release();
    wait_running(3000);
    wait_ports_idle();
    drain(3000);

    // unit 5 runs again
    next5 = next_of(5, 10);
    send_range(5, next5, 3, stamp + 100000, 5);
    wait_egress(5, next5 + 2, 200, at);
    check_counters("after overlapping resets");

    // R14: rst_n pulses while the read-back after hresetn runs
    for (int round = 0; round < 8; round++) begin
      set_enable(without(4));
      set_timeout(220);
      bus_reset_assert();
      wait_ns(20.0);
      bus_reset_release();
      repeat (2 + 4 * round) @(posedge hclk);
      #(0.3 + round * 0.7);
      core_reset_assert();
      wait_ns(40.0);
      core_reset_release();
      wait_running(3000);
      reg_read(ADDR_UNIT_ENABLE, value);
      reg_read(ADDR_GAP_TIMEOUT, timeout_value);
      if (!((value == without(4) && timeout_value == 220) || (value == enable_all && timeout_value == TIMEOUT_RESET)))
        error($sformatf("after rst_n in the read-back: UNIT_ENABLE %h GAP_TIMEOUT %0d", value, timeout_value));
      $display("rst_n %0d hclk cycles after hresetn: UNIT_ENABLE %h GAP_TIMEOUT %0d", 2 + 4 * round, value, timeout_value);
      config_enable = value;
      config_timeout = timeout_value;
      model.restart(model.timeouts[0].from_time, value, timeout_value);

      // the core must act on what the registers show
      next4 = next_of(4, 500 + 10 * round);
      next5 = next_of(5, 13 + 10 * round);
      send(4, next4, stamp + 200000 + round * 100);
      send(5, next5, stamp + 200001 + round * 100);
      wait_egress(5, next5, 200, at);
      wait_cycles(20);
      if (released(4, next4) != value[4])
        error($sformatf("unit 4 %s while UNIT_ENABLE reads %h", released(4, next4) ? "released" : "dropped", value));
      check_counters($sformatf("rst_n %0d hclk cycles after hresetn", 2 + 4 * round));
    end

    // rst_n while a configuration write waits for the core
    set_enable(enable_all);
    set_timeout(220);
    fork
      begin
        bit [31:0] ignored;
        bus_access(1'b1, ADDR_GAP_TIMEOUT, 333, 3'd2, 1'b0, ignored);
        if (bus_error)
          error("configuration write cut by rst_n did not end OKAY");
      end
      begin
        while (!(bus_busy && htrans == 2'b00))
          #(0.1);
        #(3.1);
        core_reset_assert();
      end
    join
    config_timeout = 333;
    wait_ns(60.0);
    core_reset_release();
    wait_running(3000);
    reg_check(ADDR_GAP_TIMEOUT, 333, "GAP_TIMEOUT written while rst_n fell");
    begin
      realtime taken;
      realtime marker_at;
      int waited;
      fill_auto = 1'b0;
      send_range(2, 40, 3, stamp + 300000, 5);
      wait_egress(2, 42, 200, at);
      send(2, 44, stamp + 300020);
      wait_accepted(2, 44);
      taken = accept_time[key_of(2, 44)];
      wait_marker(2, 43, 1, 600, marker_at);
      waited = cycles_between(taken, marker_at);
      if (waited < 333 || waited > 360)
        error($sformatf("marker %0d cycles into the wait, the core should hold timeout 333", waited));
    end
    test_scan_hold();
  endtask

  // ---------------------------------------------------------------------------
  // registers, configuration and every way a record is dropped

  task automatic test_config();
    bit [31:0] value;
    realtime at;
    realtime marker_at;
    stamp_t stamp;
    longint drops_before;

    stamp = 48'h0000_B000_0000;
    set_timeout(2000);

    // bus decoding
    reg_check(ADDR_STATUS, 32'h1, "STATUS");
    reg_check(ADDR_UNIT_ENABLE, enable_all, "UNIT_ENABLE");
    reg_check(ADDR_GAP_TIMEOUT, 2000, "GAP_TIMEOUT");
    reg_refused(1'b0, 12'h008, 3'd2);
    reg_refused(1'b0, 12'h018, 3'd2);
    reg_refused(1'b0, 12'h0FC, 3'd2);
    reg_refused(1'b0, ADDR_EXPECTED + 12'(4 * num_units), 3'd2);
    reg_refused(1'b0, 12'h184, 3'd2);
    reg_refused(1'b0, 12'h224, 3'd2);
    reg_refused(1'b0, 12'h300, 3'd2);
    reg_refused(1'b0, 12'hFFC, 3'd2);
    reg_refused(1'b0, ADDR_ID, 3'd0);
    reg_refused(1'b0, ADDR_ID, 3'd1);
    reg_refused(1'b1, ADDR_UNIT_ENABLE, 3'd1);
    reg_refused(1'b1, ADDR_ID, 3'd2);
    reg_refused(1'b1, ADDR_STATUS, 3'd2);
    reg_refused(1'b1, ADDR_EXPECTED, 3'd2);
    reg_refused(1'b1, ADDR_UNIT_STATE, 3'd2);
    reg_refused(1'b1, ADDR_COUNTERS + 12'h004, 3'd2);
    reg_check(ADDR_UNIT_ENABLE, enable_all, "UNIT_ENABLE after a refused write");
    set_enable(32'hFFFF_FFFF);
    reg_check(ADDR_UNIT_ENABLE, enable_all, "UNIT_ENABLE bits above the unit count");
    config_enable = enable_all;
    set_timeout(32'hFFFF_FFFF);
    reg_check(ADDR_GAP_TIMEOUT, 32'h000F_FFFF, "GAP_TIMEOUT upper bits");
    set_timeout(2000);

    // one record syncs every unit but unit 3
    for (int u = 0; u < num_units; u++)
      if (u != 3)
        send_range(u, 100 * u + 10, 3, stamp, 7);
    for (int u = 0; u < num_units; u++)
      if (u != 3)
        wait_egress(u, 100 * u + 12, 300, at);
    check_counters("after sync");

    // R8: foreign units and marker-type records on every port, each followed at once by another record
    offer(1, 2, 5, make_record(2, 5, stamp + 50), 0);
    offer(1, 9, 5, make_record(9, 5, stamp + 50), 0);
    offer(3, 15, 5, make_record(15, 5, stamp + 50), 0);
    offer(2, 6, 5, make_record(6, 5, stamp + 50), 0);
    offer(GAPFILL, 11, 5, make_record(11, 5, stamp + 50), 0);
    for (int p = 0; p < PORTS; p++) begin
      record_t record;
      int unit;
      unit = p == GAPFILL ? 1 : p;
      record = make_record(unit, 100 * unit + 13, stamp + 60);
      record[127:120] = 8'hFF;
      offer(p, unit, 100 * unit + 13, record, port_cycle + 4);
      if (p == 3 || p == GAPFILL)
        offer(p, 15, 6, make_record(15, 6, stamp + 60), 0);
      else
        send(unit, 100 * unit + 13, stamp + 61);
    end
    wait_egress(2, 213, 300, at);
    wait_cycles(40);
    for (int i = 0; i < handshake_log.size() - 1; i++)
      if (record_type(handshake_log[i].record) == 8'hFF) begin
        int following;
        following = -1;
        for (int j = i + 1; j < handshake_log.size(); j++)
          if (handshake_log[j].port == handshake_log[i].port) begin
            following = j;
            break;
          end
        if (following < 0 || handshake_log[following].at - handshake_log[i].at > port_cycle_ns * 1.5)
          error($sformatf("%s not ready on the beat after a marker-type record",
                          handshake_log[i].port == GAPFILL ? "gapfill" : $sformatf("feed%0d", handshake_log[i].port)));
      end
    check_counters("after foreign and marker-type records");

    // R7: E and E + 256 share a window slot, and both read back whole
    begin
      record_t low;
      record_t high;
      low = make_record(4, 4096, stamp + 1000);
      low[119:48] = {9{8'h55}};
      high = make_record(4, 4096 + 256, stamp + 1100);
      high[119:48] = {9{8'hAA}};
      archive[key_of(4, 4096)] = low;
      archive[key_of(4, 4096 + 256)] = high;
      set_enable(without(4));
      wait_cycles(30);
      set_enable(enable_all);
      wait_cycles(30);
      offer(0, 4, 4096, low, 0);
      wait_egress(4, 4096, 200, at);
      set_timeout(100);
      offer(0, 4, 4096 + 256, high, 0);
      wait_marker(4, 4097, 255, 400, marker_at);
      wait_egress(4, 4096 + 256, 100, at);
    end

    // duplicate, late, ahead and an unsynchronized gap-fill, with unit 2 waiting at 214
    set_timeout(2000);
    send(2, 213, stamp + 2000);
    wait_egress(2, 213, 200, at);
    publish(2, 214, stamp + 2010);
    send(2, 215, stamp + 2020);
    send(2, 216, stamp + 2030);
    send(2, 217, stamp + 2040);
    wait_cycles(30);
    send(2, 216, stamp + 2030);
    fill(2, 217, port_cycle + 30);
    send(2, 100, stamp + 10);
    fill(2, 211, port_cycle + 32);
    publish(2, 600, stamp + 2100);
    fill(2, 600, port_cycle + 34);
    archive[key_of(3, 3)] = make_record(3, 3, stamp);
    fill(3, 3, port_cycle + 36);
    wait_cycles(100);
    check_counters("with unit 2 waiting");
    fill(2, 214);
    wait_egress(2, 217, 200, at);

    // same beat: the multicast copy wins
    begin
      record_t multicast;
      record_t gapfilled;
      seq_t first;
      first = next_of(5, 528);
      multicast = make_record(5, first + 2, stamp + 3000);
      gapfilled = multicast;
      gapfilled[111:80] = ~gapfilled[111:80];
      send(5, first, stamp + 2990);
      send(5, first + 3, stamp + 3010);
      wait_egress(5, first, 200, at);
      wait_cycles(20);
      publish(5, first + 1, stamp + 2995);
      fill(5, first + 1);
      wait_egress(5, first + 1, 200, at);
      wait_cycles(10);
      offer(1, 5, first + 2, multicast, port_cycle + 4);
      offer(GAPFILL, 5, first + 2, gapfilled, port_cycle + 4);
      wait_egress(5, first + 3, 200, at);
      if (accept_time[key_of(5, first + 2)] != gapfill_time[key_of(5, first + 2)])
        error("same-beat pair was not taken on one edge");
      if (released(5, first + 2) && egress_log[egress_at[key_of(5, first + 2)]].record != multicast)
        error("same-beat pair: the gap-fill copy was released");
      wait_cycles(20);
      reg_check(ADDR_COUNTERS + 12'h008, 3, "CNT_DUPLICATE");

      // disable a waiting unit: its stored records never leave
      for (int i = 5; i < 36; i++)
        send(5, first + i, stamp + 3100 + i);
      wait_cycles(80);
      set_enable(without(5));
      wait_cycles(30);
      send(5, first + 4, stamp + 3050);
      wait_cycles(60);
      for (int i = 4; i < 36; i++)
        if (released(5, first + i))
          error($sformatf("unit 5 record %0d left after the unit was disabled", first + i));
    end
    check_unit_registers("unit 5 disabled");
    check_counters("unit 5 disabled");

    // every unit disabled, one record each on its own port
    set_enable(32'h0);
    wait_cycles(30);
    for (int u = 0; u < num_units; u++)
      send(u, 77000 + u, stamp + 3500 + u);
    wait_ports_idle();
    wait_cycles(30);
    check_counters("every unit disabled");

    // enable again: a new first record resyncs far away
    set_enable(enable_all);
    wait_cycles(30);
    send_range(5, 90000, 4, stamp + 4000, 5);
    wait_egress(5, 90003, 200, at);

    // timeout change in mid-traffic
    for (int i = 0; i < 120; i++)
      send(i % 4, 700 + i / 4 + 100 * (i % 4), stamp + 5000 + i);
    set_timeout(300);
    wait_ports_idle();
    drain(3000);
    check_unit_registers("end of configuration run");
  endtask

  // ---------------------------------------------------------------------------
  // STATUS across a fall of rst_n

  localparam int STATUS_FALL_EDGES = 64;

  // The interface ties CORE_RESET to the synchronizer and CORE_RUNNING to the core
  // itself, so reads of 0 may come between 1 and 4 while the fall crosses the
  // two synchronizer stages, and no longer.
  localparam int STATUS_CROSSING_READS = 2;

  realtime h_edge;

  always @(posedge hclk)
    h_edge = $realtime;

  // STATUS read back to back while rst_n falls, stays low for 100 ns and rises.
  // Each round moves the fall one clk_w cycle against hclk, so the rounds of one
  // common period meet every phase of the clk_w edge that raises CORE_RESET.
  task automatic test_status_fall();
    bit [31:0] status [$];
    int status_edge [$];
    bit status_waited [$];
    real period;
    real phase;
    int rounds;
    int phases [int];
    int crossing_rounds;
    int both_rounds;

    period = common_period();
    if (period == 0) begin
      error("no common period of clk_w and hclk for the STATUS rounds");
      return;
    end
    rounds = $rtoi(period / period_ns + 0.5);
    crossing_rounds = 0;
    both_rounds = 0;
    for (int round = 0; round < rounds; round++) begin
      realtime fall_at;
      string runs;
      int stage;
      int run_length;
      int crossing;
      bit both;

      wait_phase(period);
      fall_at = $realtime + 12.0 + round * period_ns;
      @(posedge hclk);
      fork
        poll_status(STATUS_FALL_EDGES, status_edge, status, status_waited);
        begin
          #(fall_at - $realtime);
          phase = $realtime - h_edge;
          phases[$rtoi(phase * 100.0 + 0.5)] = 1;
          core_reset_assert();
          wait_ns(100.0);
          core_reset_release();
        end
      join

      // reads grouped into runs of one value
      runs = "";
      run_length = 0;
      foreach (status[i]) begin
        run_length++;
        if (i == status.size() - 1 || status[i + 1] != status[i]) begin
          runs = {runs, $sformatf(" %0h*%0d", status[i], run_length)};
          run_length = 0;
        end
      end

      // stages: 0 running, 1 crossing, 2 in reset, 3 sending, 4 running again
      stage = 0;
      crossing = 0;
      both = 0;
      foreach (status[i]) begin
        int next;
        if (status[i][0] && status[i][2] && !both) begin
          error($sformatf("STATUS %h at edge %0d, round %0d: CORE_RUNNING and CORE_RESET set together, reads%s",
                          status[i], status_edge[i], round, runs));
          both = 1;
          both_rounds++;
        end
        case (status[i])
          32'h1: next = stage == 0 ? 0 : 4;
          32'h0: next = stage <= 1 ? 1 : 3;
          32'h4: next = 2;
          default: next = -1;
        endcase
        if (i == 0 && next != 0 || next < stage || next > stage + (stage == 0 ? 2 : 1)) begin
          if (!both)
            error($sformatf("STATUS %h at edge %0d out of order around the fall of rst_n in round %0d, reads%s",
                            status[i], status_edge[i], round, runs));
          stage = -1;
          break;
        end
        if (next == 1)
          crossing++;
        stage = next;
      end
      if (stage >= 0 && stage != 4)
        error($sformatf("STATUS never read 1 again within %0d hclk edges in round %0d, reads%s", STATUS_FALL_EDGES,
                        round, runs));
      if (crossing > STATUS_CROSSING_READS)
        error($sformatf("STATUS read 0 %0d times between CORE_RUNNING and CORE_RESET in round %0d", crossing, round));
      if (crossing != 0)
        crossing_rounds++;
      if (verbose)
        $display("STATUS round %0d, fall %0.1f ns after an hclk edge, reads%s", round, phase, runs);
    end
    if (phases.size() < 12)
      error($sformatf("rst_n fell at only %0d phases of hclk", phases.size()));
    $display("STATUS around rst_n: %0d rounds at %0d phases of hclk, both bits set in %0d, 0 between 1 and 4 in %0d",
             rounds, phases.size(), both_rounds, crossing_rounds);
  endtask

  // ---------------------------------------------------------------------------
  // hresetn at the start of a handshake

  // One access right after a configuration write, its address phase in the cycle
  // after the write's last, with hresetn falling half an hclk cycle before the
  // edge cut_edge counted from the access's address phase.
  // The sweep puts the fall before every edge that can start its handshake.
  task automatic cut_at_start(bit [11:0] write_address, bit [31:0] write_value, bit access_write,
                              bit [11:0] access_address, bit [31:0] access_data, int cut_edge);
    fork
      begin
        bit [31:0] ignored;
        if (write_address == ADDR_GAP_TIMEOUT)
          set_timeout(write_value);
        else
          set_enable(write_value);
        #(1.0);
        bus_access(access_write, access_address, access_data, 3'd2, 1'b1, ignored);
      end
      begin
        while (!(bus_busy && hsel && haddr == access_address && hwrite == access_write))
          #(0.1);
        repeat (cut_edge)
          @(posedge hclk);
        #(2.5);
        hresetn = 1'b0;
        hsel = 1'b0;
        htrans = 2'b00;
      end
    join
    wait_ns(25.0);
    bus_reset_release();
    first_bus_cycle();
  endtask

  task automatic check_after_cut(string where, bit [31:0] enable_old, bit [31:0] enable_new, int timeout_old,
                                 int timeout_new);
    bit [31:0] enable;
    bit [31:0] timeout;
    reg_read(ADDR_UNIT_ENABLE, enable);
    reg_read(ADDR_GAP_TIMEOUT, timeout);
    if (enable != enable_old && enable != enable_new)
      error($sformatf("%s: UNIT_ENABLE read back %h, written %h and %h", where, enable, enable_old, enable_new));
    if (timeout != timeout_old && timeout != timeout_new)
      error($sformatf("%s: GAP_TIMEOUT read back %0d, written %0d and %0d", where, timeout, timeout_old, timeout_new));
    config_enable = enable;
    config_timeout = timeout;
    if (enable != enable_new) begin
      model.enable_written(enable);
      model.enable_settled($realtime);
    end
    if (timeout != timeout_new) begin
      model.timeout_written($realtime, timeout);
      model.timeout_settled($realtime);
    end
  endtask

  // Every edge from the address phase on gets the fall in one round. A counter
  // read after a GAP_TIMEOUT write carries noise on hwdata, and a GAP_TIMEOUT
  // write follows a UNIT_ENABLE write of the value the core already has.
  task automatic test_bus_reset_start();
    stamp_t stamp;
    seq_t next [MAX_UNITS];

    for (int cut = 1; cut <= 10; cut++) begin
      set_timeout(300);
      cut_at_start(ADDR_GAP_TIMEOUT, 200 + cut, 1'b0, ADDR_COUNTERS + 12'h020, $urandom, cut);
      check_after_cut($sformatf("read after a GAP_TIMEOUT write, hresetn before edge %0d", cut), enable_all,
                      enable_all, 300, 200 + cut);
    end
    for (int cut = 1; cut <= 10; cut++) begin
      set_timeout(300);
      cut_at_start(ADDR_UNIT_ENABLE, enable_all, 1'b1, ADDR_GAP_TIMEOUT, 32'h000F_0F00 + cut, cut);
      check_after_cut($sformatf("GAP_TIMEOUT write after a UNIT_ENABLE write, hresetn before edge %0d", cut),
                      enable_all, enable_all, 300, 32'h000F_0F00 + cut);
    end

    // every unit still takes records
    stamp = 48'h0000_C000_0000;
    set_timeout(300);
    for (int u = 0; u < num_units; u++) begin
      next[u] = next_of(u, 50000 + 1000 * u);
      send(u, next[u], stamp + u);
    end
    for (int u = 0; u < num_units; u++) begin
      realtime at;
      wait_egress(u, next[u], 400, at);
    end
  endtask

  // ---------------------------------------------------------------------------
  // constrained random traffic

  task automatic test_random();
    int rounds;
    int loss;
    int resend;
    bit active [MAX_UNITS];
    seq_t next [MAX_UNITS];
    stamp_t last [MAX_UNITS];
    stamp_t clock_stamp;
    int load;
    offer_t late [$];
    int late_port [$];
    longint at_cycle [4];

    rounds = 1500;
    loss = $urandom_range(1, 6);
    resend = $urandom_range(10, 40);
    load = $urandom_range(45, 70);
    fill_auto = 1'b1;
    fill_delay = $urandom_range(4, 40);
    fill_spread = $urandom_range(0, 20);
    gapreq_duty = $urandom_range(70, 100);
    set_timeout($urandom_range(300, 700));
    $display("random: loss %0d%%, resend %0d%%, load %0d%%, fill delay %0d+%0d, gapreq duty %0d%%, timeout %0d",
             loss, resend, load, fill_delay, fill_spread, gapreq_duty, config_timeout);

    for (int u = 0; u < num_units; u++) begin
      active[u] = $urandom_range(9) != 0;
      next[u] = $urandom_range(3) == 0 ? 32'hFFFF_FFFF - $urandom_range(600) : $urandom();
      last[u] = 48'h0000_C000_0000;
    end
    clock_stamp = 48'h0000_C000_0000;
    foreach (at_cycle[p])
      at_cycle[p] = port_cycle + 2;

    for (int i = 0; i < rounds; i++) begin
      for (int p = 0; p < 4; p++) begin
        int unit;
        stamp_t stamp;
        record_t record;
        unit = unit_on_port(p, $urandom_range(3));
        if (!active[unit])
          unit = unit_on_port(p, 0);
        if (!active[unit])
          continue;
        at_cycle[p] += ($urandom_range(99) < load) ? 2 : 3 + $urandom_range(2);
        stamp = clock_stamp + at_cycle[p] * 3 + $urandom_range(6);
        if (stamp <= last[unit])
          stamp = last[unit] + $urandom_range(1);
        last[unit] = stamp;
        record = publish(unit, next[unit], stamp);

        // lost on multicast: filled on request, sent again later, or gone for good
        if ($urandom_range(99) < loss) begin
          if ($urandom_range(99) < resend) begin
            offer_t item;
            item.unit = unit;
            item.seq = next[unit];
            item.record = record;
            item.not_before = at_cycle[p] + $urandom_range(10, 120);
            late.push_back(item);
            late_port.push_back(p);
          end else if ($urandom_range(5) == 0)
            unrecoverable[key_of(unit, next[unit])] = 1'b1;
        end else
          offer(p, unit, next[unit], record, at_cycle[p]);

        // rarely a duplicate, a foreign or a marker-type record
        if ($urandom_range(199) == 0)
          offer(p, unit, next[unit], record, at_cycle[p] + 1);
        if ($urandom_range(499) == 0)
          offer(p, (p + 1) % 4, 1, make_record((p + 1) % 4, 1, stamp), at_cycle[p] + 1);
        if ($urandom_range(499) == 0) begin
          record_t marker;
          marker = record;
          marker[127:120] = 8'hFF;
          offer(p, unit, next[unit] + 1000, marker, at_cycle[p] + 1);
        end
        next[unit]++;
      end
      while (late.size() != 0 && late[0].not_before <= at_cycle[0]) begin
        offer(late_port[0], late[0].unit, late[0].seq, late[0].record, late[0].not_before);
        void'(late.pop_front());
        void'(late_port.pop_front());
      end
    end
    while (late.size() != 0) begin
      offer(late_port[0], late[0].unit, late[0].seq, late[0].record, late[0].not_before);
      void'(late.pop_front());
      void'(late_port.pop_front());
    end

    // backpressure in bursts until the feeds run dry
    while (!ports_idle()) begin
      case ($urandom_range(5))
        0: egress_stall = 1'b1;
        1: egress_duty = $urandom_range(30, 90);
        default: begin
          egress_stall = 1'b0;
          egress_duty = 100;
        end
      endcase
      wait_cycles($urandom_range(20, 300));
    end
    egress_stall = 1'b0;
    egress_duty = 100;
    gapreq_duty = 100;
    drain(6000);
    $display("random: %0d egress transfers, %0d gap requests, %0d merge order checks, %0d hold checks",
             egress_log.size(), request_log.size(), model.order_checks, model.hold_checks);
  endtask

  // ---------------------------------------------------------------------------
  // run

  initial begin
    realtime limit;

    // all driven inputs known from time zero
    rst_n = 1'b0;
    hresetn = 1'b0;
    scan_clk = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    port_valid = '0;
    for (int p = 0; p < PORTS; p++) begin
      port_queue[p] = new();
      port_unit[p] = '0;
      port_seq[p] = '0;
      port_record[p] = '0;
      offer_time[p] = 0;
      handshakes[p] = 0;
    end
    port_busy = '0;
    ready_seen = '0;
    gapreq_ready = 1'b0;
    egress_ready = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
    errors = 0;
    checks_on = 1'b0;
    reset_epoch = 0;
    closed_from = -1.0;
    closed_until = 1.0e18;
    config_enable = enable_all;
    config_timeout = TIMEOUT_RESET;
    core_expected_running = 0;
    power_up_hold = 1'b0;
    port_cycle = 0;
    m_cycle = 0;
    port_edge = 0;
    m_edge = 0;
    east_edge = 0;
    bus_change = 0;
    bus_rise = 0;
    bus_reset_change = 0;
    west_change = 0;
    east_change = 0;
    egress_change = 0;
    west_rise = 0;
    east_rise = 0;
    egress_rise = 0;
    west_rises = 0;
    east_rises = 0;
    egress_rises = 0;
    west_between = 1'b0;
    east_between = 1'b0;
    egress_between = 1'b0;
    request_seen_valid = 1'b0;
    request_hold = 1'b0;
    egress_seen_valid = 1'b0;
    egress_hold = 1'b0;
    egress_shown = 1'b0;
    measuring = 1'b0;
    measured_cycles = 0;
    measured_transfers = 0;
    bus_busy = 1'b0;
    bus_error = 1'b0;
    bus_aborted = 1'b0;
    bus_waits = 0;
    fill_auto = 1'b0;
    fill_delay = 8;
    fill_spread = 0;
    gapreq_duty = 100;
    gapreq_stall = 1'b0;
    egress_duty = 100;
    egress_stall = 1'b0;
    last_egress = 0;
    last_handshake = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("records=%d", records_per_unit))
      records_per_unit = 2100;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    cycle_ns = 2.0 * period_ns;
    port_cycle_ns = 4.0 * period_ns;
    drive_ns = period_ns / 4.0;

`ifdef POWER_UP_RANDOM
    power_up_offers();
`endif
    power_on();

    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "gaps": test_gaps();
      "timeouts": test_timeouts();
      "merge": test_merge();
      "backpressure": test_backpressure();
      // The sign-off bench takes twelve runs at most, so the STATUS and handshake start cases
      // of release 1.3 follow the core and bus reset runs and also run alone under their names.
      "core_reset": begin
        test_core_reset();
        test_status_fall();
      end
      "bus_reset": begin
        test_bus_reset();
        test_bus_reset_start();
      end
      "both_resets": test_both_resets();
      "config": test_config();
      "status_fall": test_status_fall();
      "bus_reset_start": test_bus_reset_start();
      "random": test_random();
      default: error($sformatf("unknown test %s", test_name));
    endcase

    wait_ports_idle();
    drain(8000);
    model.finish_checks();
    check_counters("end of run");
    finish_run();
  end

  task automatic finish_run();
    errors += model.errors;
`ifdef PORT_GATE_CHECK
    $display("port gate: %0d changes of ports_open judged", port_gate_changes);
`endif
    $display("%s: %0d egress transfers, %0d gap requests, %0d handshakes, %0d hold checks at the pick edge, %0d edges with a required pick (%0d with every unit settled)",
             test_name, egress_log.size(), request_log.size(), handshake_log.size(), model.exact_hold_checks,
             model.required_pick_checks, model.settled_pick_checks);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
      $error("bench failed");
    end else
      $display("BENCH PASS");
    $finish;
  endtask

  // watchdog in simulated time
  initial begin
    if (!$value$plusargs("limit_us=%f", run_limit_ns))
      run_limit_ns = 200.0;
    run_limit_ns = run_limit_ns * 1000.0;
    #(run_limit_ns);
    error($sformatf("watchdog: run not finished after %0.0f ns", run_limit_ns));
    finish_run();
  end

endmodule
