// Feed port register with one skid entry.
// The checker classifies the main entry at the mid-beat clk_m edge and answers
// with consume, which the port acts on at the next clk_i edge. Ready is a register
// that promises room for one more record, so a record taken while the main entry
// is held at the port lands in the skid entry.

module itasca_seq_feed_port (
  input  logic         clk_i,
  input  logic         rst_i,
  input  logic         scan_en,
  input  logic         accept_enable,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [3:0]   in_unit,
  input  logic [31:0]  in_seq,
  input  logic [127:0] in_record,
  input  logic         consume,
  output logic         main_valid,
  output logic [3:0]   main_unit,
  output logic [31:0]  main_seq,
  output logic [127:0] main_record
);

  logic         take;
  logic         main_free;
  logic         skid_valid;
  logic         skid_valid_next;
  logic [3:0]   skid_unit;
  logic [31:0]  skid_seq;
  logic [127:0] skid_record;
  logic         main_load;
  logic         skid_load;
  logic         main_clock;
  logic         skid_clock;

  assign take = in_valid & in_ready;
  assign main_free = ~main_valid | consume;

  // skid entry fills when the main entry stays occupied
  always_comb begin
    if (main_free) begin
      skid_valid_next = skid_valid & take;
    end else begin
      skid_valid_next = skid_valid | take;
    end
  end

  // occupancy and ready
  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready <= accept_enable & ~skid_valid_next;
    end
  end

  // main entry
  assign main_load = main_free & (skid_valid | take);

  itasca_seq_clock_gate u_main_gate (
    .clk     (clk_i),
    .enable  (main_load),
    .scan_en (scan_en),
    .gclk    (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (skid_valid) begin
      main_unit <= skid_unit;
      main_seq <= skid_seq;
      main_record <= skid_record;
    end else begin
      main_unit <= in_unit;
      main_seq <= in_seq;
      main_record <= in_record;
    end
  end

  // skid entry
  assign skid_load = take & (skid_valid | ~main_free);

  itasca_seq_clock_gate u_skid_gate (
    .clk     (clk_i),
    .enable  (skid_load),
    .scan_en (scan_en),
    .gclk    (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_unit <= in_unit;
    skid_seq <= in_seq;
    skid_record <= in_record;
  end

endmodule
