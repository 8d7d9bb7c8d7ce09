// Itasca-SEQ shared constants and record fields
package itasca_seq_pkg;

  // record layout
  localparam int RECORD_BITS = 128;
  localparam int SEQ_BITS = 32;
  localparam int UNIT_BITS = 4;
  localparam logic [7:0] TYPE_GAP_MARKER = 8'hFF;

  // feed ports
  localparam int FEED_PORTS = 4;

  // configuration
  localparam int TIMEOUT_BITS = 20;
  localparam logic [TIMEOUT_BITS-1:0] GAP_TIMEOUT_RESET = 20'd4096;

  // egress buffer
  localparam int EGRESS_DEPTH = 256;
  localparam int EGRESS_BITS = UNIT_BITS + SEQ_BITS + RECORD_BITS;

  // serial arithmetic on sequence numbers, modulo 2^32
  function automatic logic seq_before(input logic [31:0] first, input logic [31:0] second);
    return (first - second) >= 32'h8000_0000;
  endfunction

endpackage
