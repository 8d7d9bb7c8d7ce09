// Slot number of the window macros, rebuilt on clk_w from the clk_i beat toggle

module itasca_seq_slot_counter (
  input  logic       clk_w,
  input  logic       rst_w,
  input  logic       beat_toggle,
  output logic [1:0] slot_next
);

  logic toggle_seen;

  // slot_next is the slot that the coming clk_w edge loads. The toggle flips at the
  // beat edge, so at the clk_w edge after it the coming one is the mid-beat edge,
  // which starts slot 2. Keeping it in a register takes the decode off the slot
  // registers' select.
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      toggle_seen <= 1'b0;
      slot_next <= 2'd0;
    end else begin
      toggle_seen <= beat_toggle;
      if (beat_toggle != toggle_seen) begin
        slot_next <= 2'd2;
      end else begin
        slot_next <= slot_next + 2'd1;
      end
    end
  end

endmodule
