// Gap request queue and the gapreq port.
// Units offer one request each at the beat edge and a round-robin arbiter takes
// one per beat into a 16-entry queue; a unit that is not taken keeps its request
// and offers it again. The queue head moves into an output register at the
// mid-beat edge, and the clk_i port register copies it at the beat edge and marks
// it taken with a tag, so each side only samples the other while it is still.

module itasca_seq_gap_queue #(
  parameter int NUM_UNITS = 8
) (
  input  logic                       clk_m,
  input  logic                       clk_i,
  input  logic                       rst_m,
  input  logic                       rst_i,
  input  logic                       scan_en,
  input  logic                       check_cycle,
  input  logic                       ports_enable,

  input  logic [NUM_UNITS-1:0]       request_valid,
  input  logic [NUM_UNITS-1:0][31:0] request_first,
  input  logic [NUM_UNITS-1:0][8:0]  request_count,
  output logic [NUM_UNITS-1:0]       request_accept,

  output logic                       gapreq_valid,
  input  logic                       gapreq_ready,
  output logic [3:0]                 gapreq_unit,
  output logic [31:0]                gapreq_first,
  output logic [8:0]                 gapreq_count,

  output logic                       request_sent
);

  localparam int DEPTH = 16;

  logic [3:0]  turn;
  logic        grant_any;
  logic [3:0]  grant;
  logic [31:0] grant_first;
  logic [8:0]  grant_count;
  logic        push;
  logic        pop;
  logic [3:0]  queue_read;
  logic [3:0]  queue_write;
  logic [4:0]  queue_fill;
  logic [3:0]  queue_unit [DEPTH];
  logic [31:0] queue_first [DEPTH];
  logic [8:0]  queue_count [DEPTH];
  logic [3:0]  head_unit;
  logic [31:0] head_first;
  logic [8:0]  head_count;
  logic        out_clock;
  logic        port_clock;

  logic        out_valid;
  logic        out_tag;
  logic        out_taken;
  logic [3:0]  out_unit;
  logic [31:0] out_first;
  logic [8:0]  out_count;

  logic        port_tag;
  logic        port_load;
  logic        sent_toggle;
  logic        sent_seen;

  // round-robin arbiter: the lowest requesting unit at or after the turn, else the
  // lowest requesting unit
  always_comb begin
    logic found_after;
    found_after = 1'b0;
    grant_any = 1'b0;
    grant = 4'd0;
    for (int u = NUM_UNITS - 1; u >= 0; u--) begin
      if (request_valid[u]) begin
        grant_any = 1'b1;
        if (4'(u) >= turn) begin
          found_after = 1'b1;
          grant = 4'(u);
        end else if (~found_after) begin
          grant = 4'(u);
        end
      end
    end
  end

  always_comb begin
    grant_first = '0;
    grant_count = '0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (grant == 4'(u)) begin
        grant_first = request_first[u];
        grant_count = request_count[u];
      end
    end
  end

  assign push = ~check_cycle & grant_any & (queue_fill != 5'(DEPTH));

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      request_accept[u] = push & (grant == 4'(u));
    end
  end

  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      turn <= 4'd0;
    end else if (push) begin
      turn <= (grant == 4'(NUM_UNITS - 1)) ? 4'd0 : grant + 4'd1;
    end
  end

  // queue, pushed at the beat edge and popped at the mid-beat edge
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_clock;
    logic [3:0]  stored_unit;
    logic [31:0] stored_first;
    logic [8:0]  stored_count;

    itasca_seq_clock_gate u_gate (
      .clk     (clk_m),
      .enable  (push & (queue_write == 4'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_unit <= grant;
      stored_first <= grant_first;
      stored_count <= grant_count;
    end

    assign queue_unit[e] = stored_unit;
    assign queue_first[e] = stored_first;
    assign queue_count[e] = stored_count;
  end

  always_comb begin
    head_unit = queue_unit[0];
    head_first = queue_first[0];
    head_count = queue_count[0];
    for (int e = 1; e < DEPTH; e++) begin
      if (queue_read == 4'(e)) begin
        head_unit = queue_unit[e];
        head_first = queue_first[e];
        head_count = queue_count[e];
      end
    end
  end

  assign out_taken = out_valid & (port_tag == out_tag);
  assign pop = check_cycle & (queue_fill != 5'd0) & (~out_valid | out_taken);

  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      queue_read <= 4'd0;
      queue_write <= 4'd0;
      queue_fill <= 5'd0;
    end else begin
      if (push) begin
        queue_write <= queue_write + 4'd1;
      end
      if (pop) begin
        queue_read <= queue_read + 4'd1;
      end
      queue_fill <= queue_fill + {4'd0, push} - {4'd0, pop};
    end
  end

  // output register, changes only at the mid-beat edge
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      out_valid <= 1'b0;
      out_tag <= 1'b0;
    end else if (check_cycle) begin
      if (pop) begin
        out_valid <= 1'b1;
        out_tag <= ~out_tag;
      end else if (out_taken) begin
        out_valid <= 1'b0;
      end
    end
  end

  itasca_seq_clock_gate u_out_gate (
    .clk     (clk_m),
    .enable  (pop),
    .scan_en (scan_en),
    .gclk    (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_unit <= head_unit;
    out_first <= head_first;
    out_count <= head_count;
  end

  // gapreq port register
  assign port_load = ports_enable & out_valid & (out_tag != port_tag) & (~gapreq_valid | gapreq_ready);

  always_ff @(posedge clk_i) begin
    if (rst_i) begin
      gapreq_valid <= 1'b0;
      port_tag <= 1'b0;
      sent_toggle <= 1'b0;
    end else begin
      if (port_load) begin
        gapreq_valid <= 1'b1;
        port_tag <= out_tag;
      end else if (gapreq_ready | ~ports_enable) begin
        gapreq_valid <= 1'b0;
      end
      if (gapreq_valid & gapreq_ready) begin
        sent_toggle <= ~sent_toggle;
      end
    end
  end

  itasca_seq_clock_gate u_port_gate (
    .clk     (clk_i),
    .enable  (port_load),
    .scan_en (scan_en),
    .gclk    (port_clock)
  );

  always_ff @(posedge port_clock) begin
    gapreq_unit <= out_unit;
    gapreq_first <= out_first;
    gapreq_count <= out_count;
  end

  // one count per transfer, seen at the mid-beat edge
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      sent_seen <= 1'b0;
    end else if (check_cycle) begin
      sent_seen <= sent_toggle;
    end
  end

  assign request_sent = check_cycle & (sent_toggle != sent_seen);

endmodule
