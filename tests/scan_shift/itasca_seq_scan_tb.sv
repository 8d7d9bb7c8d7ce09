// Scan shift through every chain of the routed netlist, compared bit by bit at scan_out
`timescale 1ns / 1ps

module itasca_seq_scan_tb;

  // chain lengths and polarity, traced from the netlist
  `include "scan_chains.svh"

  localparam int EXTRA = 64;
  localparam real PERIOD = 10.0;

  logic scan_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Shift mode holds the functional clocks and resets quiet; the clock muxes pass scan_clk.
  itasca_seq dut (
    .clk_w     (1'b0),
    .rst_n     (1'b1),
    .hclk      (1'b0),
    .hresetn   (1'b1),
    .scan_clk  (scan_clk),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  int longest;
  bit pattern [CHAINS][];
  int checked [CHAINS];
  int errors [CHAINS];

  // One xorshift generator per chain, so that each chain gets its own known pattern.
  function automatic bit [31:0] next_state(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    bit [31:0] state;
    int failed;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) longest = LENGTH[chain];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[longest + EXTRA];
      state = 32'h9E37_79B9 ^ (chain + 1);
      for (int bit_index = 0; bit_index < longest + EXTRA; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = state[0];
      end
    end

    // Each cycle drives the next bit ahead of the rising edge; after edge n a chain of length L
    // shows the bit driven at cycle n - L, inverted when the chain inverts.
    @(negedge scan_clk);
    for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][cycle];
      @(posedge scan_clk);
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int shifted;
        shifted = cycle + 1 - LENGTH[chain];
        if (shifted >= 0 && shifted < EXTRA) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][shifted] ^ INVERT[chain])) begin
            if (errors[chain] == 0) begin
              $display("chain %0d: bit %0d came out as %b, expected %b", chain, shifted, scan_out[chain],
                       pattern[chain][shifted] ^ INVERT[chain]);
            end
            errors[chain]++;
          end
        end
      end
      @(negedge scan_clk);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, LENGTH[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] != EXTRA) failed++;
    end
    if (failed != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
