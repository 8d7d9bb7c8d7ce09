// Beat phase for the clk_m logic.
// A clk_i toggle marks each beat, a slot counter on clk_w follows it, and a clk_w
// register that only changes at clk_w edges between clk_m edges tells the clk_m
// logic which of its two edges in the beat comes next. Nothing is taken from the
// divider itself.

module itasca_seq_beat_phase (
  input  logic clk_w,
  input  logic clk_m,
  input  logic clk_i,
  input  logic rst_w,
  input  logic rst_m,
  input  logic rst_i,
  output logic beat_toggle,
  output logic check_cycle
);

  logic [1:0] slot_next;
  logic       mid_phase;

  // beat toggle at a clk_i leaf
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      beat_toggle <= 1'b0;
    end else begin
      beat_toggle <= ~beat_toggle;
    end
  end

  itasca_seq_slot_counter u_slot_counter (
    .clk_w       (clk_w),
    .rst_w       (rst_w),
    .beat_toggle (beat_toggle),
    .slot_next   (slot_next)
  );

  // high from slot 1 to the end of slot 2, around the mid-beat clk_m edge
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      mid_phase <= 1'b0;
    end else begin
      mid_phase <= (slot_next == 2'd1) | (slot_next == 2'd2);
    end
  end

  // check_cycle is high in the clk_m cycle that ends at the mid-beat edge
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      check_cycle <= 1'b0;
    end else begin
      check_cycle <= ~mid_phase;
    end
  end

endmodule
