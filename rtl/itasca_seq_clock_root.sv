// Clock root: clk_w dividers, scan clock muxes and forwarded clocks.
// A two-bit count on clk_w opens a clock gate on clk_w every second cycle for clk_m
// and every fourth cycle for clk_i, so each divided rising edge is a clk_w rising
// edge. The reset controller stops the count with both gates closed, and the first
// pulse after a restart is common to clk_m and clk_i. In shift mode every tree root
// carries scan_clk instead and the count holds.

module itasca_seq_clock_root (
  input  logic clk_w,
  input  logic hclk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic divider_run,
  output logic clk_w_tree,
  output logic clk_m_tree,
  output logic clk_i_tree,
  output logic hclk_tree,
  output logic clk_i_out_west,
  output logic clk_i_out_east,
  output logic clk_m_out
);

  logic [1:0] divider_count;
  logic enable_m;
  logic enable_i;
  logic clk_m_gated;
  logic clk_i_gated;

  // divider count on the clk_w pin net
  always_ff @(posedge clk_w) begin
    if (scan_mode) begin
      divider_count <= divider_count;
    end else if (!divider_run) begin
      divider_count <= '0;
    end else begin
      divider_count <= divider_count + 1'b1;
    end
  end

  assign enable_m = divider_run && !divider_count[0];
  assign enable_i = divider_run && divider_count == 2'd0;

  // Gated pulses rather than divider flop outputs, so that a divided edge is the
  // clk_w edge itself and simulation sees no race between the three domains.
  // The high phase is one clk_w high phase.
  itasca_seq_clock_gate u_gate_m (
    .clk     (clk_w),
    .enable  (enable_m),
    .scan_en (1'b0),
    .gclk    (clk_m_gated)
  );

  itasca_seq_clock_gate u_gate_i (
    .clk     (clk_w),
    .enable  (enable_i),
    .scan_en (1'b0),
    .gclk    (clk_i_gated)
  );

  // tree roots
  itasca_seq_clock_mux u_mux_w (
    .clk_func  (clk_w),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_w_tree)
  );

  itasca_seq_clock_mux u_mux_m (
    .clk_func  (clk_m_gated),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_m_tree)
  );

  itasca_seq_clock_mux u_mux_i (
    .clk_func  (clk_i_gated),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (clk_i_tree)
  );

  itasca_seq_clock_mux u_mux_h (
    .clk_func  (hclk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (hclk_tree)
  );

  // forwarded clocks
  assign clk_i_out_west = clk_i_tree;
  assign clk_i_out_east = clk_i_tree;
  assign clk_m_out = clk_m_tree;

endmodule
