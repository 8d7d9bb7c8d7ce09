// Egress buffer between the merge and the egress port.
// Each merged record enters an input register, from which it either bypasses into a
// four-entry flop output stage, while nothing older is buffered, or goes to a
// 256-entry store of three single-port macros. The macros run on clk_w with one write
// slot and one read slot in every clk_m cycle, found from a clk_m toggle sampled on
// clk_w. Reads are issued only against free output entries, so the output stage never
// overflows and the egress port is driven straight from its head register.

module itasca_seq_egress (
  input  logic         clk_w,
  input  logic         clk_m,
  input  logic         rst_w,
  input  logic         rst_m,
  input  logic         ports_enable,
  input  logic         scan_mode,
  input  logic         scan_en,

  input  logic         merge_valid,
  output logic         merge_ready,
  input  logic [3:0]   merge_unit,
  input  logic [31:0]  merge_seq,
  input  logic [127:0] merge_record,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [3:0]   egress_unit,
  output logic [31:0]  egress_seq,
  output logic [127:0] egress_record,

  output logic [31:0]  cnt_egress
);

  import itasca_seq_pkg::*;

  localparam int OUTPUT_DEPTH = 4;
  localparam int BANKS = 3;
  localparam int BANK_BITS = 64;

  typedef logic [EGRESS_BITS-1:0] entry_t;

  // clk_m state
  logic input_valid;
  logic input_to_store;
  entry_t input_entry;
  logic [7:0] input_address;
  logic input_clock;

  logic [8:0] stored;
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic read_issue;
  logic [7:0] read_address;
  logic read_stage;

  entry_t output_entry [OUTPUT_DEPTH];
  logic [2:0] output_count;
  logic phase;

  // clk_w state
  logic phase_sample;
  logic write_slot;
  logic macro_enable;
  logic macro_write;
  logic [7:0] macro_address;
  entry_t macro_data;
  logic read_pending;
  entry_t read_capture;

  logic [BANKS*BANK_BITS-1:0] bank_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [BANKS*BANK_BITS-1:0] bank_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // clk_m decisions
  logic pop;
  logic transfer;
  logic bypass_arrival;
  logic arrival;
  entry_t arrival_entry;
  logic [2:0] load_index;
  logic [2:0] output_count_next;
  logic [2:0] output_claimed;
  logic bypass;
  logic issue;
  logic [8:0] stored_next;

  assign pop = egress_valid && egress_ready;
  assign transfer = merge_valid && merge_ready;
  assign bypass_arrival = input_valid && !input_to_store;

  // At most one of these arrives on an edge, because a bypass needs an idle read path.
  assign arrival = bypass_arrival || read_stage;
  assign arrival_entry = read_stage ? read_capture : input_entry;

  assign load_index = output_count - 3'(pop);
  assign output_count_next = output_count - 3'(pop) + 3'(arrival);

  // output entries held or promised
  assign output_claimed = output_count + 3'(bypass_arrival) + 3'(read_issue) + 3'(read_stage);

  assign bypass = stored == '0 && !read_issue && !read_stage
               && output_count + 3'(bypass_arrival) < 3'(OUTPUT_DEPTH);
  assign issue = stored != '0 && output_claimed < 3'(OUTPUT_DEPTH);
  assign stored_next = stored + 9'(transfer && !bypass) - 9'(issue);

  // input register
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  itasca_seq_clock_gate u_input_gate (
    .clk     (clk_m),
    .enable  (transfer),
    .scan_en (scan_en),
    .gclk    (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_to_store <= !bypass;
    input_entry <= {merge_unit, merge_seq, merge_record};
    input_address <= write_pointer;
  end

  // store pointers
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      read_issue <= 1'b0;
      read_stage <= 1'b0;
      merge_ready <= 1'b0;
    end else begin
      stored <= stored_next;
      if (transfer && !bypass) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (issue) begin
        read_pointer <= read_pointer + 1'b1;
      end
      read_issue <= issue;
      read_stage <= read_issue;
      merge_ready <= stored_next != 9'(EGRESS_DEPTH);
    end
  end

  always_ff @(posedge clk_m) begin
    if (issue) begin
      read_address <= read_pointer;
    end
  end

  // output stage
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      output_count <= '0;
      egress_valid <= 1'b0;
    end else begin
      output_count <= output_count_next;
      egress_valid <= output_count_next != '0 && ports_enable;
    end
  end

  for (genvar i = 0; i < OUTPUT_DEPTH; i++) begin : g_output
    always_ff @(posedge clk_m) begin
      if (arrival && load_index == 3'(i)) begin
        output_entry[i] <= arrival_entry;
      end else if (pop && i < OUTPUT_DEPTH - 1) begin
        output_entry[i] <= output_entry[(i + 1) % OUTPUT_DEPTH];
      end
    end
  end

  assign {egress_unit, egress_seq, egress_record} = output_entry[0];

  // egress counter
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      cnt_egress <= '0;
    end else if (pop) begin
      cnt_egress <= cnt_egress + 1'b1;
    end
  end

  // slot phase
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // The clk_m toggle seen on clk_w marks the clk_w cycle that ends on a clk_m edge,
  // which loads the write slot. The other cycle loads the read slot.
  always_ff @(posedge clk_w) begin
    phase_sample <= phase;
    write_slot <= phase_sample != phase;
  end

  // macro slot registers
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
    end else if (write_slot) begin
      macro_enable <= input_valid && input_to_store;
      macro_write <= 1'b1;
    end else begin
      macro_enable <= read_issue;
      macro_write <= 1'b0;
    end
  end

  always_ff @(posedge clk_w) begin
    if (write_slot) begin
      macro_address <= input_address;
    end else begin
      macro_address <= read_address;
    end
  end

  always_ff @(posedge clk_w) begin
    if (write_slot && input_valid && input_to_store) begin
      macro_data <= input_entry;
    end
  end

  // read capture beside the macros
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= macro_enable && !macro_write;
    end
  end

  always_ff @(posedge clk_w) begin
    if (read_pending) begin
      read_capture <= bank_read_data[EGRESS_BITS-1:0];
    end
  end

  // store macros
  assign bank_write_data = (BANKS * BANK_BITS)'(macro_data);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    itasca_seq_sram_256x64 u_sram (
      .clk       (clk_w),
      .scan_mode (scan_mode),
      .ce        (macro_enable),
      .we        (macro_write),
      .addr      (macro_address),
      .wdata     (bank_write_data[b*BANK_BITS +: BANK_BITS]),
      .rdata     (bank_read_data[b*BANK_BITS +: BANK_BITS])
    );
  end

endmodule
