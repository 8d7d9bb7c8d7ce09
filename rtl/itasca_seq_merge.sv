// Timestamp merge of the unit heads.
// Every clk_m cycle a comparison tree offers the eligible head with the oldest
// timestamp, ties going to the lower unit, and the egress input register takes it
// when the egress is ready, which picks it. The heads
// register their eligibility against the hold limit, the smallest last released
// timestamp among holding units, which is one cycle old; so after a look-ahead
// pick every other head is masked for a cycle and the picked timestamp joins the
// limit meanwhile. The first tree level is compared a cycle ahead for both the
// current and the next record of each head.

module itasca_seq_merge #(
  parameter int NUM_UNITS = 8
) (
  input  logic                        clk_m,
  input  logic                        rst_m,

  input  logic [NUM_UNITS-1:0]        head_valid,
  input  logic [NUM_UNITS-1:0]        head_eligible,
  input  logic [NUM_UNITS-1:0]        head_look_ahead,
  input  logic [NUM_UNITS-1:0]        head_marker,
  input  logic [NUM_UNITS-1:0][31:0]  head_seq,
  input  logic [NUM_UNITS-1:0][127:0] head_record,
  input  logic [NUM_UNITS-1:0][47:0]  next_timestamp,
  input  logic [NUM_UNITS-1:0]        hold,
  input  logic [NUM_UNITS-1:0]        wait_opening,
  input  logic [NUM_UNITS-1:0][47:0]  last_timestamp,

  output logic [NUM_UNITS-1:0]        pick,
  output logic                        hold_any,
  output logic [47:0]                 hold_timestamp,
  output logic                        masked,
  output logic [47:0]                 masked_timestamp,
  output logic                        marker_picked,

  output logic                        merge_valid,
  input  logic                        merge_ready,
  output logic [3:0]                  merge_unit,
  output logic [31:0]                 merge_seq,
  output logic [127:0]                merge_record
);

  function automatic int leaf_count(int units);
    int leaves;
    leaves = 1;
    while (leaves < units) begin
      leaves = leaves * 2;
    end
    return leaves;
  endfunction

  localparam int LEAVES = leaf_count(NUM_UNITS);
  localparam int PAIRS = LEAVES / 2;

  logic [LEAVES-1:0]          leaf_take;
  logic [LEAVES-1:0][47:0]    leaf_current;
  logic [LEAVES-1:0][47:0]    leaf_next;
  logic [PAIRS-1:0]           left_first;
  logic [PAIRS-1:0]           left_first_next;
  logic [2*LEAVES-1:1]        node_valid;
  logic [2*LEAVES-1:1][47:0]  node_timestamp;
  logic [2*LEAVES-1:1][3:0]   node_unit;
  logic [2*LEAVES-1:1]        limit_valid;
  logic [2*LEAVES-1:1][47:0]  limit_node;

  logic                       picking;
  logic                       opened_first;
  logic                       opened_second;
  logic [3:0]                 winner;
  logic [127:0]               picked_record;
  logic [31:0]                picked_seq;
  logic                       picked_look_ahead;
  logic                       picked_marker;

  // first level for the next cycle: a head that is picked or empty now shows its
  // next record then
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < NUM_UNITS) begin
        leaf_take[i] = ~head_valid[i] | pick[i];
        leaf_current[i] = head_record[i][47:0];
        leaf_next[i] = next_timestamp[i];
      end else begin
        leaf_take[i] = 1'b0;
        leaf_current[i] = 48'd0;
        leaf_next[i] = 48'd0;
      end
    end
    for (int p = 0; p < PAIRS; p++) begin
      case ({leaf_take[2*p], leaf_take[2*p+1]})
        2'b00: left_first_next[p] = leaf_current[2*p] <= leaf_current[2*p+1];
        2'b01: left_first_next[p] = leaf_current[2*p] <= leaf_next[2*p+1];
        2'b10: left_first_next[p] = leaf_next[2*p] <= leaf_current[2*p+1];
        default: left_first_next[p] = leaf_next[2*p] <= leaf_next[2*p+1];
      endcase
    end
  end

  always_ff @(posedge clk_m) begin
    left_first <= left_first_next;
  end

  // pick tree, lower unit on the left so that it wins a tie
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < NUM_UNITS) begin
        node_valid[LEAVES + i] = head_valid[i] & head_eligible[i] & ~masked;
        node_timestamp[LEAVES + i] = head_record[i][47:0];
      end else begin
        node_valid[LEAVES + i] = 1'b0;
        node_timestamp[LEAVES + i] = 48'd0;
      end
      node_unit[LEAVES + i] = 4'(i);
    end
    for (int n = LEAVES - 1; n >= PAIRS; n--) begin
      if (node_valid[2*n] & (~node_valid[2*n+1] | left_first[n - PAIRS])) begin
        node_valid[n] = node_valid[2*n];
        node_timestamp[n] = node_timestamp[2*n];
        node_unit[n] = node_unit[2*n];
      end else begin
        node_valid[n] = node_valid[2*n+1];
        node_timestamp[n] = node_timestamp[2*n+1];
        node_unit[n] = node_unit[2*n+1];
      end
    end
    for (int n = PAIRS - 1; n >= 1; n--) begin
      if (node_valid[2*n] & (~node_valid[2*n+1] | (node_timestamp[2*n] <= node_timestamp[2*n+1]))) begin
        node_valid[n] = node_valid[2*n];
        node_timestamp[n] = node_timestamp[2*n];
        node_unit[n] = node_unit[2*n];
      end else begin
        node_valid[n] = node_valid[2*n+1];
        node_timestamp[n] = node_timestamp[2*n+1];
        node_unit[n] = node_unit[2*n+1];
      end
    end
  end

  assign winner = node_unit[1];
  assign merge_valid = node_valid[1] & ~opened_first & ~opened_second;
  assign picking = merge_valid & merge_ready;

  always_comb begin
    for (int u = 0; u < NUM_UNITS; u++) begin
      pick[u] = picking & (winner == 4'(u));
    end
  end

  // picked head
  always_comb begin
    picked_record = '0;
    picked_seq = '0;
    picked_look_ahead = 1'b0;
    picked_marker = 1'b0;
    for (int u = 0; u < NUM_UNITS; u++) begin
      if (winner == 4'(u)) begin
        picked_record = head_record[u];
        picked_seq = head_seq[u];
        picked_look_ahead = head_look_ahead[u];
        picked_marker = head_marker[u];
      end
    end
  end

  assign marker_picked = picking & picked_marker;

  // The offered head goes straight to the egress input register, which is the
  // only register between the pick and the egress buffer.
  assign merge_unit = winner;
  assign merge_seq = picked_seq;
  assign merge_record = picked_record;

  // Mask after a look-ahead pick. While masked, the picked timestamp also limits the
  // heads' next eligibility.
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      masked <= 1'b0;
    end else begin
      masked <= picking & picked_look_ahead;
    end
    masked_timestamp <= picked_record[47:0];
  end

  // A wait opened by a store is in the hold register at the store edge, in the
  // limit one edge later and in the eligibility the edge after, so the merge picks
  // nothing for those two edges.
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      opened_first <= 1'b0;
      opened_second <= 1'b0;
    end else begin
      opened_first <= |wait_opening;
      opened_second <= opened_first;
    end
  end

  // hold limit, smallest last released timestamp among holding units
  always_comb begin
    for (int i = 0; i < LEAVES; i++) begin
      if (i < NUM_UNITS) begin
        limit_valid[LEAVES + i] = hold[i];
        limit_node[LEAVES + i] = last_timestamp[i];
      end else begin
        limit_valid[LEAVES + i] = 1'b0;
        limit_node[LEAVES + i] = 48'd0;
      end
    end
    for (int n = LEAVES - 1; n >= 1; n--) begin
      if (limit_valid[2*n] & (~limit_valid[2*n+1] | (limit_node[2*n] <= limit_node[2*n+1]))) begin
        limit_valid[n] = limit_valid[2*n];
        limit_node[n] = limit_node[2*n];
      end else begin
        limit_valid[n] = limit_valid[2*n+1];
        limit_node[n] = limit_node[2*n+1];
      end
    end
  end

  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      hold_any <= 1'b0;
    end else begin
      hold_any <= limit_valid[1];
    end
    hold_timestamp <= limit_node[1];
  end

endmodule
