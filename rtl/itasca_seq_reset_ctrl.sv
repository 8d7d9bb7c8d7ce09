// Reset sequencer for the clk_w, clk_m and clk_i family.
// A thermometer register on clk_w fills with ones from the bottom while the
// synchronized rst_n is low and, once full, drains from the top after rst_n rises,
// so the taps assert in one order and release in the reverse order. Taps from the
// bottom close the ports, reset the domains and stop the dividers. Because a drain
// always starts from full, the divider restart and the domain release are a fixed
// number of clk_w cycles apart and meet on one clk_i edge.

module itasca_seq_reset_ctrl (
  input  logic clk_w,
  input  logic clk_m,
  input  logic clk_i,
  input  logic rst_n,
  output logic ports_enable,
  output logic core_reset,
  output logic divider_run,
  output logic rst_w,
  output logic rst_m,
  output logic rst_i
);

  // Tap positions in clk_w cycles. DOMAIN_TAP to STOP_TAP is six clk_i periods and a
  // multiple of four, so the domains release on the clk_w edge before a clk_i edge.
  localparam int STAGES = 36;
  localparam int DOMAIN_TAP = 8;
  localparam int STOP_TAP = 32;

  logic rst_n_caught;
  logic reset_request_n;
  logic release_armed;
  logic draining;
  logic [STAGES-1:0] stage;

  // A reset synchronizer catches a low pulse of any width, or one that comes while
  // clk_w is stopped, and stretches it to at least one clk_w cycle. Its asynchronous
  // fall is then synchronized again before the thermometer sees it.
  itasca_seq_reset_sync u_rst_catch (
    .clk         (clk_w),
    .rst_n_async (rst_n),
    .rst_n_sync  (rst_n_caught)
  );

  itasca_seq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rst_sync (
    .clk (clk_w),
    .d   (rst_n_caught),
    .q   (reset_request_n)
  );

  // drain only after a complete fill
  assign draining = reset_request_n & (release_armed | stage[STAGES-1]);

  always_ff @(posedge clk_w) begin
    if (!reset_request_n) begin
      release_armed <= 1'b0;
    end else if (stage[STAGES-1]) begin
      release_armed <= 1'b1;
    end
  end

  // thermometer
  always_ff @(posedge clk_w) begin
    if (draining) begin
      stage <= {1'b0, stage[STAGES-1:1]};
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // clk_w level taps
  assign ports_enable = ~stage[0];
  assign core_reset = stage[DOMAIN_TAP];
  assign divider_run = ~stage[STOP_TAP];

  // domain resets
  always_ff @(posedge clk_w) begin
    rst_w <= stage[DOMAIN_TAP];
  end

  always_ff @(posedge clk_m) begin
    rst_m <= stage[DOMAIN_TAP];
  end

  always_ff @(posedge clk_i) begin
    rst_i <= stage[DOMAIN_TAP];
  end

endmodule
