// Reset sequence counts at the reset controller, in clk_w edges at the clock root

module itasca_seq_reset_offset_monitor (
  input logic clk_root,
  input logic clk_i,
  input logic scan_mode,
  input logic divider_run,
  input logic rst_w,
  input logic rst_m,
  input logic rst_i,
  input logic ports_enable
);

  timeunit 1ns;
  timeprecision 1ps;

  int stop_expected;
  int release_expected;
  int edge_count;
  int assert_edge;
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
    if (!$value$plusargs("stop_cycles=%d", stop_expected))
      stop_expected = -1;
    if (!$value$plusargs("release_cycles=%d", release_expected))
      release_expected = -1;
    edge_count = 0;
    assert_edge = -1;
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

  // Sampled just after each root edge, once the registers have taken it. The gates act one edge
  // after divider_run changes, as the specification counts them. A sequence that meets shift mode
  // is dropped.
  always @(posedge clk_root) begin
    #0.001;
    edge_count++;
    if (scan_mode !== 1'b0) begin
      assert_edge = -1;
      restart_edge = -1;
      release_edge = -1;
    end else begin

      // domain resets assert
      if (rst_w === 1'b1 && rst_w_before === 1'b0)
        assert_edge = edge_count;

      // clock gates close
      if (divider_run === 1'b0 && divider_run_before === 1'b1 && assert_edge >= 0) begin
        stops_seen++;
        $display("reset offset: gates closed %0d clk_w cycles after the domain resets asserted", edge_count + 1 - assert_edge);
        if (edge_count + 1 - assert_edge != stop_expected)
          fail($sformatf("gates closed %0d cycles after the domain resets asserted, expected %0d",
                         edge_count + 1 - assert_edge, stop_expected));
        assert_edge = -1;
      end

      // clock gates open
      if (divider_run === 1'b1 && divider_run_before === 1'b0)
        restart_edge = edge_count + 1;

      // domain resets release on one clk_i edge
      if ((rst_w_before === 1'b1 || rst_m_before === 1'b1 || rst_i_before === 1'b1)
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
  .clk_i        (clk_i),
  .scan_mode    (scan_mode),
  .divider_run  (divider_run),
  .rst_w        (rst_w),
  .rst_m        (rst_m),
  .rst_i        (rst_i),
  .ports_enable (ports_enable)
);
