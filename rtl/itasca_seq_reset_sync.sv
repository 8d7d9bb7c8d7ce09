// Reset synchronizer, asynchronous assert and synchronous release

module itasca_seq_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n_async) begin
    if (!rst_n_async) begin
      first <= 1'b0;
      second <= 1'b0;
    end else begin
      first <= 1'b1;
      second <= first;
    end
  end

  assign rst_n_sync = second;

endmodule
