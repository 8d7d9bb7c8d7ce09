// Gap-fill port register.
// A gap-fill record is never held: the mid-beat clk_m edge stores or drops every
// record in the register, so the register is free again at each clk_i edge, and
// ready follows the accept enable with no skid entry behind it.

module itasca_seq_gap_port (
  input  logic         clk_i,
  input  logic         rst_i,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [3:0]   in_unit,
  input  logic [31:0]  in_seq,
  input  logic [127:0] in_record,
  output logic         out_valid,
  output logic [3:0]   out_unit,
  output logic [31:0]  out_seq,
  output logic [127:0] out_record
);

  logic take;
  logic record_clock;

  assign take = in_valid & in_ready;

  // occupancy and ready
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      out_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      out_valid <= take;
      in_ready <= accept_enable;
    end
  end

  // record
  itasca_seq_clock_gate u_record_gate (
    .clk     (clk_i),
    .enable  (take),
    .scan_en (scan_en),
    .gclk    (record_clock)
  );

  always_ff @(posedge record_clock) begin
    out_unit <= in_unit;
    out_seq <= in_seq;
    out_record <= in_record;
  end

endmodule
