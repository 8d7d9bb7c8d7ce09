// Mutant 17 beside the design: one unit's window and head on the real clock root

module mutant_17_harness #(
  parameter int ODD_TERM = 1,
  parameter bit PUSH_ONLY = 1'b0,
  parameter int BITS = 128,
  parameter int LOW = 0
) (
  input  logic         rst_n,
  input  logic [127:0] sram_data,

  // checker and unit state
  input  logic         unit_enable,
  input  logic [19:0]  gap_timeout,
  input  logic         synced,
  input  logic [31:0]  expected,
  input  logic [255:0] valid,
  input  logic [8:0]   valid_count,
  input  logic         held,
  input  logic         held_here,
  input  logic [31:0]  held_seq,
  input  logic [47:0]  last_timestamp,
  input  logic         feed_sync,
  input  logic         feed_store,
  input  logic         feed_hold,
  input  logic         gap_store,
  input  logic [31:0]  feed_seq,
  input  logic [127:0] feed_record,
  input  logic         feed_write,
  input  logic         gap_write,
  input  logic [31:0]  gap_seq,
  input  logic [7:0]   gap_address,
  input  logic [127:0] gap_record,

  // merge
  input  logic         pick,
  input  logic         hold_any,
  input  logic [47:0]  hold_timestamp,
  input  logic         masked,
  input  logic [47:0]  masked_timestamp
);

  logic         clk_w;
  logic         first_step;
  logic         clk_w_tree;
  logic         clk_m_tree;
  logic         clk_i_tree;
  logic         divider_run;
  logic         ports_enable;
  logic         core_reset;
  logic         rst_w;
  logic         rst_m;
  logic         rst_i;
  logic         beat_toggle;
  logic         check_cycle;
  logic         read_valid;
  logic [7:0]   read_address;
  logic [127:0] read_first;
  logic [127:0] read_second;

  logic         odd_term;
  logic         mutant_clock;
  logic [127:0] mutant_second;
  logic         push;
  logic [1:0]   mutant_fill;
  logic [127:0] mutant_front;
  logic         armed;
  logic         opened;
  logic         edge_coming;

  mutant_17_clock u_clock (
    .clk_w      (clk_w),
    .first_step (first_step)
  );

  // clock root and reset sequence as at the top level, functional mode
  itasca_seq_clock_root u_clock_root (
    .clk_w          (clk_w),
    .hclk           (1'b0),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .divider_run    (divider_run),
    .clk_w_tree     (clk_w_tree),
    .clk_m_tree     (clk_m_tree),
    .clk_i_tree     (clk_i_tree),
    .hclk_tree      (),
    .clk_i_out_west (),
    .clk_i_out_east (),
    .clk_m_out      ()
  );

  itasca_seq_reset_ctrl u_reset_ctrl (
    .clk_root     (clk_w),
    .clk_w        (clk_w_tree),
    .clk_m        (clk_m_tree),
    .clk_i        (clk_i_tree),
    .rst_n        (rst_n),
    .scan_mode    (1'b0),
    .ports_enable (ports_enable),
    .core_reset   (core_reset),
    .divider_run  (divider_run),
    .rst_w        (rst_w),
    .rst_m        (rst_m),
    .rst_i        (rst_i)
  );

  itasca_seq_beat_phase u_beat_phase (
    .clk_w       (clk_w_tree),
    .clk_m       (clk_m_tree),
    .clk_i       (clk_i_tree),
    .rst_w       (rst_w),
    .rst_m       (rst_m),
    .rst_i       (rst_i),
    .beat_toggle (beat_toggle),
    .check_cycle (check_cycle)
  );

  // design under test
  itasca_seq_window u_window (
    .clk_w        (clk_w_tree),
    .rst_w        (rst_w),
    .scan_mode    (1'b0),
    .scan_en      (1'b0),
    .beat_toggle  (beat_toggle),
    .feed_write   (feed_write),
    .feed_address (feed_seq[7:0]),
    .feed_record  (feed_record),
    .gap_write    (gap_write),
    .gap_address  (gap_address),
    .gap_record   (gap_record),
    .read_valid   (read_valid),
    .read_address (read_address),
    .read_first   (read_first),
    .read_second  (read_second)
  );

  itasca_seq_head u_head (
    .clk_m            (clk_m_tree),
    .rst_m            (rst_m),
    .check_cycle      (check_cycle),
    .scan_en          (1'b0),
    .unit_enable      (unit_enable),
    .gap_timeout      (gap_timeout),
    .synced           (synced),
    .expected         (expected),
    .valid            (valid),
    .valid_count      (valid_count),
    .held             (held),
    .held_here        (held_here),
    .held_seq         (held_seq),
    .last_timestamp   (last_timestamp),
    .feed_sync        (feed_sync),
    .feed_store       (feed_store),
    .feed_hold        (feed_hold),
    .gap_store        (gap_store),
    .feed_seq         (feed_seq),
    .feed_written     (feed_write),
    .gap_written      (gap_write),
    .gap_seq          (gap_seq),
    .read_valid       (read_valid),
    .read_address     (read_address),
    .read_first       (read_first),
    .read_second      (read_second),
    .pick             (pick),
    .hold_any         (hold_any),
    .hold_timestamp   (hold_timestamp),
    .masked           (masked),
    .masked_timestamp (masked_timestamp),
    .head_valid       (),
    .head_marker      (),
    .head_record      (),
    .marker_seq       (),
    .next_timestamp   (),
    .eligible         (),
    .look_ahead       (),
    .hold             (),
    .wait_opening     (),
    .release_head     (),
    .skip             (),
    .skip_to_held     (),
    .skip_target      (),
    .waiting          ()
  );

  // The mutant changes only what the second read gate loads, and that register feeds
  // nothing but the second prefetch bank. So we copy just that register and that bank,
  // on the design's own gate inputs, push, pop and clear. ODD_TERM picks the odd-slot
  // term of the copied enable: 0 stuck at 0, 1 stuck at 1 (mutant 17), 2 unchanged.
  if (ODD_TERM == 0) begin : g_stuck_low
    assign odd_term = 1'b0;
  end else if (ODD_TERM == 1) begin : g_stuck_high
    assign odd_term = 1'b1;
  end else begin : g_design
    assign odd_term = u_window.macro_read_odd;
  end

  itasca_seq_clock_gate u_mutant_gate (
    .clk     (clk_w_tree),
    .enable  (u_window.macro_read & odd_term),
    .scan_en (1'b0),
    .gclk    (mutant_clock)
  );

  always_ff @(posedge mutant_clock) begin
    mutant_second <= u_window.sram_rdata;
  end

  // mutant second bank, on the design's own controls
  assign push = check_cycle & u_head.landing_second;

  itasca_seq_prefetch_bank u_mutant_bank (
    .clk_m       (clk_m_tree),
    .clear       (u_head.clear),
    .scan_en     (1'b0),
    .push        (push),
    .push_record (mutant_second),
    .pop         (u_head.pop_second),
    .fill        (mutant_fill),
    .front       (mutant_front)
  );

  // checks start once a clk_m edge has seen the domain reset
  always_ff @(posedge clk_m_tree) begin
    if (rst_m) begin
      armed <= 1'b1;
    end
  end

  // The unit state sets synced only from a classified feed record, and the feed
  // port takes no record before ports_enable rises after the domain reset. Without
  // this the free synced input would issue reads in the first beats after release,
  // while the slot counters are still finding the beat.
  always_ff @(posedge clk_m_tree) begin
    if (rst_m) begin
      opened <= 1'b0;
    end else if (ports_enable) begin
      opened <= 1'b1;
    end
  end

  always_comb begin
    if (!opened) begin
      assume (!synced);
    end
  end

  // Start anywhere inside a domain reset: tap 12 set and rst_w asserted, the two
  // sequencers equal and holding a thermometer. Every rst_n passes through such a
  // state, and the copies agree there.
  always_comb begin
    if (first_step) begin
      assume (!armed);
      assume (!opened);
      assume (mutant_second == read_second);
      assume (u_mutant_bank.g_entry[0].stored == u_head.u_second_bank.g_entry[0].stored);
      assume (u_mutant_bank.g_entry[1].stored == u_head.u_second_bank.g_entry[1].stored);
      assume (u_mutant_bank.g_entry[2].stored == u_head.u_second_bank.g_entry[2].stored);
      assume (u_mutant_bank.write_index == u_head.u_second_bank.write_index);
      assume (u_mutant_bank.read_index == u_head.u_second_bank.read_index);
      assume (u_mutant_bank.fill == u_head.u_second_bank.fill);
      assume (u_reset_ctrl.u_root_catch.first == u_reset_ctrl.u_rst_catch.first);
      assume (u_reset_ctrl.u_root_catch.second == u_reset_ctrl.u_rst_catch.second);
      assume (u_reset_ctrl.root_sync[0] == u_reset_ctrl.u_rst_sync.stage[0]);
      assume (u_reset_ctrl.root_sync[1] == u_reset_ctrl.u_rst_sync.stage[1]);
      assume (u_reset_ctrl.fill_count == u_reset_ctrl.domain_fill_count);
      assume (u_reset_ctrl.fill_count <= 6'd36);
      assume (u_reset_ctrl.stage == u_reset_ctrl.domain_stage);
      assume ((u_reset_ctrl.stage[35:1] & ~u_reset_ctrl.stage[34:0]) == 35'd0);
      assume (u_reset_ctrl.stage[12]);
      assume (rst_w);
    end
  end

  // Sequencer lemmas. The two sequencers see rst_n through synchronizers of the
  // same depth, so they move together, and each holds a thermometer.
  always_comb begin
    assert (u_reset_ctrl.u_root_catch.first == u_reset_ctrl.u_rst_catch.first);
    assert (u_reset_ctrl.u_root_catch.second == u_reset_ctrl.u_rst_catch.second);
    assert (u_reset_ctrl.root_sync[0] == u_reset_ctrl.u_rst_sync.stage[0]);
    assert (u_reset_ctrl.root_sync[1] == u_reset_ctrl.u_rst_sync.stage[1]);
    assert (u_reset_ctrl.fill_count == u_reset_ctrl.domain_fill_count);
    assert (u_reset_ctrl.fill_count <= 6'd36);
    assert (u_reset_ctrl.stage == u_reset_ctrl.domain_stage);
    assert ((u_reset_ctrl.stage[35:1] & ~u_reset_ctrl.stage[34:0]) == 35'd0);
  end

  // Phase lemmas. Once the ports have opened, and until the next domain reset, the
  // slot counters equal the divider count and check_cycle spans counts 1 and 2.
  always_comb begin
    if (opened & ~rst_w) begin
      assert (divider_run);
      assert (u_window.u_slot_counter.slot_next == u_clock_root.divider_count);
      assert (u_beat_phase.u_slot_counter.slot_next == u_clock_root.divider_count);
      assert (u_beat_phase.mid_phase == u_clock_root.divider_count[1]);
      assert (check_cycle == (u_clock_root.divider_count == 2'd1 || u_clock_root.divider_count == 2'd2));
    end
  end

  // The push samples read_second at the clk_m edge, while read_second itself moves
  // between clk_m edges, so the push checks look only at the step before an edge.
  assign edge_coming = ~clk_w & u_clock_root.enable_m;

  // Equal records out of the second bank. BITS and LOW pick the data bits compared:
  // no control signal here depends on read data, so each bit is a copy of the same
  // problem. PUSH_ONLY checks the push alone, even at an edge that clears the head.
  always_comb begin
    if (armed) begin
      if (PUSH_ONLY) begin
        if (edge_coming & push) begin
          assert (mutant_second[LOW+BITS-1:LOW] == read_second[LOW+BITS-1:LOW]);
        end
      end else begin
        assert (mutant_fill == u_head.second_fill);
        if (u_head.second_fill != 2'd0) begin
          assert (mutant_front[LOW+BITS-1:LOW] == u_head.second_front[LOW+BITS-1:LOW]);
        end
        if (edge_coming & push & ~u_head.clear) begin
          assert (mutant_second[LOW+BITS-1:LOW] == read_second[LOW+BITS-1:LOW]);
        end
      end
    end
  end

endmodule
