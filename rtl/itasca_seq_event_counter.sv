// 32-bit wrapping event counter, several events per clk_m cycle

module itasca_seq_event_counter #(
  parameter int EVENTS = 1
) (
  input  logic              clk_m,
  input  logic              rst_m,
  input  logic [EVENTS-1:0] events,
  output logic [31:0]       count
);

  logic [EVENTS-1:0] events_seen;
  logic [31:0]       increment;

  // events are registered first to keep the adder off the classification path
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      events_seen <= '0;
    end else begin
      events_seen <= events;
    end
  end

  always_comb begin
    increment = 32'd0;
    for (int i = 0; i < EVENTS; i++) begin
      increment = increment + {31'd0, events_seen[i]};
    end
  end

  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      count <= 32'd0;
    end else begin
      count <= count + increment;
    end
  end

endmodule
