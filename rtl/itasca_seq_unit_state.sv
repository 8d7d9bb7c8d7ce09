// Shared state of one unit: expected sequence E, valid bitmap, highest seen H,
// next unrequested R, the record held at the feed port and the last released
// timestamp. The checker and the head both read these registers, and every change
// to them is made here, so neither side ever decides on a stale copy. Stores land
// at the mid-beat clk_m edge, skips and request posts at the beat edge, releases
// at any edge.

module itasca_seq_unit_state (
  input  logic         clk_m,
  input  logic         rst_m,
  input  logic         check_cycle,
  input  logic         scan_en,
  input  logic         unit_enable,

  // checker results
  input  logic         feed_sync,
  input  logic         feed_store,
  input  logic         feed_hold,
  input  logic [31:0]  feed_seq,
  input  logic         gap_store,
  input  logic [7:0]   gap_address,
  input  logic         raise_highest,
  input  logic [31:0]  new_highest,

  // head actions
  input  logic         release_head,
  input  logic [47:0]  release_timestamp,
  input  logic         skip,
  input  logic         skip_to_held,
  input  logic [31:0]  skip_target,

  // gap request
  input  logic         request_accept,
  output logic         request_valid,
  output logic [31:0]  request_first,
  output logic [8:0]   request_count,

  output logic         synced,
  output logic [31:0]  expected,
  output logic [255:0] valid,
  output logic [8:0]   valid_count,
  output logic [31:0]  highest,
  output logic         held,
  output logic         held_here,
  output logic [31:0]  held_seq,
  output logic [47:0]  last_timestamp
);

  import itasca_seq_pkg::*;

  logic        clear;
  logic [31:0] next_request;
  logic [31:0] window_end;
  logic        highest_beyond_window;
  logic [31:0] request_limit;
  logic        limit_is_highest;
  logic [31:0] highest_after;
  logic [31:0] request_span;
  logic        span_postable;
  logic        span_empty;
  logic [31:0] request_after;
  logic        request_bump;
  logic [8:0]  count_up;
  logic [8:0]  count_down;
  logic        skipped;
  logic        request_prepared;
  logic        held_clock;
  logic        release_clock;

  assign clear = rst_m | ~unit_enable;

  // expected sequence and synchronization
  always_ff @(posedge clk_m) begin
    if (clear) begin
      synced <= 1'b0;
      expected <= 32'd0;
    end else if (feed_sync) begin
      synced <= 1'b1;
      expected <= feed_seq;
    end else if (skip) begin
      expected <= skip_target;
    end else if (release_head) begin
      expected <= expected + 32'd1;
    end
  end

  // valid bitmap
  always_ff @(posedge clk_m) begin
    for (int i = 0; i < 256; i++) begin
      if (clear) begin
        valid[i] <= 1'b0;
      end else if ((feed_store & (feed_seq[7:0] == i[7:0])) | (gap_store & (gap_address == i[7:0]))) begin
        valid[i] <= 1'b1;
      end else if (release_head & (expected[7:0] == i[7:0])) begin
        valid[i] <= 1'b0;
      end
    end
  end

  // stored record count
  assign count_up = {8'd0, feed_store} + {8'd0, gap_store};
  assign count_down = {8'd0, release_head};

  always_ff @(posedge clk_m) begin
    if (clear) begin
      valid_count <= 9'd0;
    end else begin
      valid_count <= valid_count + count_up - count_down;
    end
  end

  // highest seen
  always_ff @(posedge clk_m) begin
    if (clear) begin
      highest <= 32'd0;
    end else if (raise_highest) begin
      highest <= new_highest;
    end
  end

  // record held ahead of the window at the feed port
  always_ff @(posedge clk_m) begin
    if (clear) begin
      held <= 1'b0;
      held_here <= 1'b0;
    end else if (check_cycle) begin
      held <= feed_hold;
      held_here <= 1'b0;
    end else if (skip & skip_to_held) begin
      held <= 1'b0;
      held_here <= 1'b1;
    end
  end

  itasca_seq_clock_gate u_held_gate (
    .clk     (clk_m),
    .enable  (feed_hold),
    .scan_en (scan_en),
    .gclk    (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_seq <= feed_seq;
  end

  // last released timestamp
  itasca_seq_clock_gate u_release_gate (
    .clk     (clk_m),
    .enable  (release_head | clear),
    .scan_en (scan_en),
    .gclk    (release_clock)
  );

  always_ff @(posedge release_clock) begin
    if (clear) begin
      last_timestamp <= 48'd0;
    end else begin
      last_timestamp <= release_timestamp;
    end
  end

  // The request limit min(H, E + 256) is one edge old when used; H and E only grow,
  // so it never asks beyond what is missing.
  assign window_end = {expected[31:8] + 24'd1, expected[7:0]};
  assign highest_beyond_window = seq_before(window_end, highest);

  always_ff @(posedge clk_m) begin
    request_limit <= highest_beyond_window ? window_end : highest;
    limit_is_highest <= ~highest_beyond_window;
    highest_after <= highest + 32'd1;
  end

  assign request_span = request_limit - next_request;
  assign span_empty = (request_span == 32'd0);
  assign span_postable = ~span_empty & ((request_span[31:8] == 24'd0) | (request_span == 32'd256));

  always_ff @(posedge clk_m) begin
    if (clear) begin
      request_prepared <= 1'b0;
      request_bump <= 1'b0;
    end else if (check_cycle) begin
      request_prepared <= synced & ~skipped & span_postable;
      request_bump <= synced & ~skipped & span_empty & limit_is_highest;
    end
  end

  // A skip at the beat edge withdraws the request. H itself was seen, so the
  // frontier steps over it.
  assign request_valid = request_prepared & ~skip;
  assign request_first = next_request;

  always_ff @(posedge clk_m) begin
    if (check_cycle) begin
      request_count <= request_span[8:0];
      request_after <= limit_is_highest ? highest_after : request_limit;
    end
  end

  // The frontier catches up with a skip at the next mid-beat edge, which keeps the
  // serial compare off the skip path; no request is prepared at that edge.
  always_ff @(posedge clk_m) begin
    if (clear) begin
      skipped <= 1'b0;
    end else if (skip) begin
      skipped <= 1'b1;
    end else if (check_cycle) begin
      skipped <= 1'b0;
    end
  end

  always_ff @(posedge clk_m) begin
    if (clear) begin
      next_request <= 32'd0;
    end else if (feed_sync) begin
      next_request <= feed_seq;
    end else if (check_cycle) begin
      if (skipped & seq_before(next_request, expected)) begin
        next_request <= expected;
      end
    end else if ((request_valid & request_accept) | (request_bump & ~skip)) begin
      next_request <= request_after;
    end
  end

endmodule
