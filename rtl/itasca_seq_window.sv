// Reorder window of one unit: slot registers, the 256x128 macro and read capture.
// Every clk_i beat gives the macro four clk_w slots: the multicast write, the
// gap-fill write and two head reads. Slot registers drive the macro pins directly.
// The first read is captured at the beat edge and the second one clk_w cycle
// later, and the head takes both at the mid-beat clk_m edge, when neither changes.

module itasca_seq_window (
  input  logic         clk_w,
  input  logic         rst_w,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         beat_toggle,
  input  logic         feed_write,
  input  logic [7:0]   feed_address,
  input  logic [127:0] feed_record,
  input  logic         gap_write,
  input  logic [7:0]   gap_address,
  input  logic [127:0] gap_record,
  input  logic         read_valid,
  input  logic [7:0]   read_address,
  output logic [127:0] read_first,
  output logic [127:0] read_second
);

  logic [1:0]   slot_next;
  logic         presented_odd;
  logic         sram_ce;
  logic         sram_we;
  logic [7:0]   sram_address;
  logic [127:0] sram_wdata;
  logic [127:0] sram_rdata;
  logic         macro_read;
  logic         macro_read_odd;
  logic         data_write;
  logic         data_clock;
  logic         first_clock;
  logic         second_clock;

  itasca_seq_slot_counter u_slot_counter (
    .clk_w       (clk_w),
    .rst_w       (rst_w),
    .beat_toggle (beat_toggle),
    .slot_next   (slot_next)
  );

  // slot controls
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
    end else begin
      case (slot_next)
        2'd0: begin
          sram_ce <= feed_write;
          sram_we <= 1'b1;
        end
        2'd1: begin
          sram_ce <= gap_write;
          sram_we <= 1'b1;
        end
        default: begin
          sram_ce <= read_valid;
          sram_we <= 1'b0;
        end
      endcase
    end
  end

  // slot address
  always_ff @(posedge clk_w) begin
    case (slot_next)
      2'd0: begin
        if (feed_write) begin
          sram_address <= feed_address;
        end
      end
      2'd1: begin
        if (gap_write) begin
          sram_address <= gap_address;
        end
      end
      default: begin
        if (read_valid) begin
          sram_address <= read_address;
        end
      end
    endcase
  end

  // slot write data
  // The write requests come from clk_m and hold from one mid-beat edge to the next, so the
  // data gate's enable is taken into a clk_w register one cycle ahead of each write slot. The
  // gate then latches an enable of its own clock. A unit disabled at a beat edge can load the
  // data register once more in slot 1, with the chip enable low.
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      data_write <= 1'b0;
    end else begin
      data_write <= ((slot_next == 2'd3) & feed_write) | ((slot_next == 2'd0) & gap_write);
    end
  end

  itasca_seq_clock_gate u_data_gate (
    .clk     (clk_w),
    .enable  (data_write),
    .scan_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock) begin
    sram_wdata <= (slot_next == 2'd0) ? feed_record : gap_record;
  end

  itasca_seq_sram_256x128 u_sram (
    .clk       (clk_w),
    .scan_mode (scan_mode),
    .ce        (sram_ce),
    .we        (sram_we),
    .addr      (sram_address),
    .wdata     (sram_wdata),
    .rdata     (sram_rdata)
  );

  // Read capture next to the macro. Only slots 2 and 3 read, so the low slot bit
  // alone tells the two reads apart.
  always_ff @(posedge clk_w) begin
    if (rst_w) begin
      macro_read <= 1'b0;
    end else begin
      macro_read <= sram_ce & ~sram_we;
    end
    presented_odd <= slot_next[0];
    macro_read_odd <= presented_odd;
  end

  itasca_seq_clock_gate u_first_gate (
    .clk     (clk_w),
    .enable  (macro_read & ~macro_read_odd),
    .scan_en (scan_en),
    .gclk    (first_clock)
  );

  itasca_seq_clock_gate u_second_gate (
    .clk     (clk_w),
    .enable  (macro_read & macro_read_odd),
    .scan_en (scan_en),
    .gclk    (second_clock)
  );

  always_ff @(posedge first_clock) begin
    read_first <= sram_rdata;
  end

  always_ff @(posedge second_clock) begin
    read_second <= sram_rdata;
  end

endmodule
