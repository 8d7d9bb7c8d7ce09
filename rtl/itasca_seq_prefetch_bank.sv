// Three-entry record queue of the head prefetch, one per read slot.
// Each entry is written only from its own read capture register, so the entries
// need no input multiplexer and their clocks are gated by the write.

module itasca_seq_prefetch_bank (
  input  logic         clk_m,
  input  logic         clear,
  input  logic         scan_en,
  input  logic         push,
  input  logic [127:0] push_record,
  input  logic         pop,
  output logic [1:0]   fill,
  output logic [127:0] front
);

  localparam int ENTRIES = 3;

  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [127:0] entry [ENTRIES];

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic         entry_clock;
    logic [127:0] stored;

    itasca_seq_clock_gate u_gate (
      .clk     (clk_m),
      .enable  (push & (write_index == 2'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_record;
    end

    assign entry[e] = stored;
  end

  always_comb begin
    case (read_index)
      2'd1: front = entry[1];
      2'd2: front = entry[2];
      default: front = entry[0];
    endcase
  end

  always_ff @(posedge clk_m) begin
    if (clear) begin
      write_index <= 2'd0;
      read_index <= 2'd0;
      fill <= 2'd0;
    end else begin
      if (push) begin
        write_index <= (write_index == 2'd2) ? 2'd0 : write_index + 2'd1;
      end
      if (pop) begin
        read_index <= (read_index == 2'd2) ? 2'd0 : read_index + 2'd1;
      end
      fill <= fill + {1'b0, push} - {1'b0, pop};
    end
  end

endmodule
