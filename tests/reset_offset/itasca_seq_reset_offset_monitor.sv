// Reset sequence counts at the reset controller, in clk_w edges at the clock root

module itasca_seq_reset_offset_monitor (
  input logic clk_root,
  input logic clk_m,
  input logic clk_i,
  input logic rst_n,
  input logic scan_mode,
  input logic divider_run,
  input logic rst_w,
  input logic rst_m,
  input logic rst_i,
  input logic ports_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  int assert_expected;
  int release_expected;
  int edge_count;
  int fall_edge;
  int closed_edge;
  int restart_edge;
  int release_edge;
  int stops_seen;
  int releases_seen;
  int failures;
  logic divider_run_before;
  logic rst_w_before;
  logic rst_m_before;
  logic rst_i_before;
  logic ports_enable_before;

  initial begin
    if (!$value$plusargs("assert_cycles=%d", assert_expected))
      assert_expected = -1;
    if (!$value$plusargs("release_cycles=%d", release_expected))
      release_expected = -1;
    edge_count = 0;
    fall_edge = -1;
    closed_edge = -1;
    restart_edge = -1;
    release_edge = -1;
    stops_seen = 0;
    releases_seen = 0;
    failures = 0;
  end

  function automatic void fail(string text);
    failures++;
    $display("reset offset FAIL at clk_w edge %0d: %s", edge_count, text);
  endfunction

  // rst_n stops the divider between two edges, so the first edge after a fall must find the gates
  // closed. The fall is counted from the edges before it. Power-up, with rst_n low from the start,
  // is no fall.
  bit rst_n_was_high;

  always @(posedge rst_n)
    rst_n_was_high = 1'b1;

  always @(negedge rst_n)
    if (scan_mode === 1'b0 && rst_n_was_high && fall_edge < 0) begin
      fall_edge = edge_count;
      closed_edge = -1;
    end

  // Sampled just after each root edge, once the registers have taken it. The gates act one edge
  // after divider_run rises, as the specification counts them. A sequence that meets shift mode
  // is dropped.
  always @(posedge clk_root) begin
    #0.001;
    edge_count++;
    if (scan_mode !== 1'b0) begin
      fall_edge = -1;
      closed_edge = -1;
      restart_edge = -1;
      release_edge = -1;
    end else begin

      // clock gates closed at the first edge after the fall
      if (fall_edge >= 0 && closed_edge < 0) begin
        stops_seen++;
        closed_edge = edge_count;
        if (divider_run !== 1'b0 || clk_i !== 1'b0 || clk_m !== 1'b0)
          fail($sformatf("gates open at the first clk_w edge after rst_n fell: divider_run %b, clk_i %b, clk_m %b",
                         divider_run, clk_i, clk_m));
        else
          $display("reset offset: gates closed before the first clk_w edge after rst_n fell");
      end

      // domain resets assert with the gates closed
      if (closed_edge >= 0 && fall_edge >= 0) begin
        if (divider_run !== 1'b0) begin
          fail("gates opened again before the domain resets asserted");
          fall_edge = -1;
        end else if (rst_w === 1'b1 && rst_w_before === 1'b0) begin
          $display("reset offset: domain resets asserted %0d clk_w cycles after rst_n fell", edge_count - fall_edge);
          if (edge_count - fall_edge != assert_expected)
            fail($sformatf("domain resets asserted %0d cycles after rst_n fell, expected %0d", edge_count - fall_edge,
                           assert_expected));
          fall_edge = -1;
        end
      end

      // clock gates open
      if (divider_run === 1'b1 && divider_run_before === 1'b0)
        restart_edge = edge_count + 1;

      // Domain resets release on one clk_i edge. rst_m and rst_i assert only at the first pulse
      // after the restart, because their clocks stand until then.
      if (rst_w_before === 1'b1 && rst_m_before === 1'b1 && rst_i_before === 1'b1
          && (rst_w === 1'b0 || rst_m === 1'b0 || rst_i === 1'b0) && restart_edge >= 0) begin
        releases_seen++;
        $display("reset offset: domain resets released %0d clk_w cycles after the gates opened", edge_count - restart_edge);
        if (rst_w !== 1'b0 || rst_m !== 1'b0 || rst_i !== 1'b0)
          fail($sformatf("domain resets released apart: rst_w %b, rst_m %b, rst_i %b", rst_w, rst_m, rst_i));
        if (clk_i !== 1'b1)
          fail("domain resets released on a clk_w edge that is not a clk_i edge");
        if (edge_count - restart_edge != release_expected)
          fail($sformatf("domain resets released %0d cycles after the gates opened, expected %0d",
                         edge_count - restart_edge, release_expected));
        release_edge = edge_count;
        restart_edge = -1;
      end

      // ports open
      if (ports_enable === 1'b1 && ports_enable_before === 1'b0 && release_edge >= 0) begin
        $display("reset offset: ports enabled %0d clk_w cycles after the release", edge_count - release_edge);
        if (edge_count - release_edge != 7)
          fail($sformatf("ports enabled %0d cycles after the release, expected 7", edge_count - release_edge));
        release_edge = -1;
      end
    end

    divider_run_before = divider_run;
    rst_w_before = rst_w;
    rst_m_before = rst_m;
    rst_i_before = rst_i;
    ports_enable_before = ports_enable;
  end

  final begin
    $display("reset offset: %0d gate closings and %0d releases judged, %0d failures", stops_seen, releases_seen, failures);
  end

endmodule

bind itasca_seq_reset_ctrl itasca_seq_reset_offset_monitor u_reset_offset_monitor (
  .clk_root     (clk_root),
  .clk_m        (clk_m),
  .clk_i        (clk_i),
  .rst_n        (rst_n),
  .scan_mode    (scan_mode),
  .divider_run  (divider_run),
  .rst_w        (rst_w),
  .rst_m        (rst_m),
  .rst_i        (rst_i),
  .ports_enable (ports_enable)
);
