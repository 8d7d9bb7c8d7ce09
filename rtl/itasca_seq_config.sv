// Core side of the register handshake: configuration copy and status read-back.
// A request from hclk arrives as a level through a two-flop synchronizer while the
// command registers on the hclk side hold still. We copy the command once, carry
// it out in the next clk_m cycle and raise the acknowledge, which falls again after
// the request has fallen. Read data stays in its register until the next request.

module itasca_seq_config #(
  parameter int NUM_UNITS = 8
) (
  input  logic                       clk_m,
  input  logic                       rst_m,

  input  logic                       request,
  input  logic                       command_write,
  input  logic                       command_done,
  input  logic [9:0]                 command_address,
  input  logic [19:0]                command_data,
  output logic                       acknowledge,
  output logic [31:0]                read_data,

  output logic                       cfg_done,
  output logic [NUM_UNITS-1:0]       cfg_unit_enable,
  output logic [19:0]                cfg_gap_timeout,

  input  logic [NUM_UNITS-1:0]       stat_synced,
  input  logic [NUM_UNITS-1:0]       stat_waiting,
  input  logic [NUM_UNITS-1:0][31:0] stat_expected,
  input  logic [31:0]                cnt_foreign,
  input  logic [31:0]                cnt_late,
  input  logic [31:0]                cnt_duplicate,
  input  logic [31:0]                cnt_ahead,
  input  logic [31:0]                cnt_marker_in,
  input  logic [31:0]                cnt_disabled,
  input  logic [31:0]                cnt_markers,
  input  logic [31:0]                cnt_gapreqs,
  input  logic [31:0]                cnt_egress
);

  import itasca_seq_pkg::*;

  // word offsets
  localparam logic [9:0] WORD_UNIT_ENABLE = 10'h004;
  localparam logic [9:0] WORD_GAP_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_UNIT_STATE = 10'h060;
  localparam logic [9:0] WORD_CNT_FOREIGN = 10'h080;
  localparam logic [9:0] WORD_CNT_LATE = 10'h081;
  localparam logic [9:0] WORD_CNT_DUPLICATE = 10'h082;
  localparam logic [9:0] WORD_CNT_AHEAD = 10'h083;
  localparam logic [9:0] WORD_CNT_MARKER_IN = 10'h084;
  localparam logic [9:0] WORD_CNT_DISABLED = 10'h085;
  localparam logic [9:0] WORD_CNT_MARKERS = 10'h086;
  localparam logic [9:0] WORD_CNT_GAPREQS = 10'h087;
  localparam logic [9:0] WORD_CNT_EGRESS = 10'h088;

  logic request_sync;
  logic captured;
  logic held_write;
  logic held_done;
  logic [9:0] held_address;
  logic [19:0] held_data;
  logic [31:0] read_value;
  logic [31:0] unit_state;

  itasca_seq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_request_sync (
    .clk (clk_m),
    .d   (request),
    .q   (request_sync)
  );

  // command copy
  always_ff @(posedge clk_m) begin
    if (request_sync && !acknowledge && !captured) begin
      held_write <= command_write;
      held_done <= command_done;
      held_address <= command_address;
      held_data <= command_data;
    end
  end

  // handshake
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      captured <= 1'b0;
      acknowledge <= 1'b0;
    end else if (captured) begin
      captured <= 1'b0;
      acknowledge <= 1'b1;
    end else if (request_sync && !acknowledge) begin
      captured <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // configuration copy
  always_ff @(posedge clk_m) begin
    if (rst_m) begin
      cfg_done <= 1'b0;
      cfg_unit_enable <= '1;
      cfg_gap_timeout <= GAP_TIMEOUT_RESET;
    end else if (captured) begin
      if (held_done) begin
        cfg_done <= 1'b1;
      end else if (held_write && held_address == WORD_UNIT_ENABLE) begin
        cfg_unit_enable <= held_data[NUM_UNITS-1:0];
      end else if (held_write && held_address == WORD_GAP_TIMEOUT) begin
        cfg_gap_timeout <= held_data;
      end
    end
  end

  // read mux
  always_comb begin
    unit_state = '0;
    unit_state[NUM_UNITS-1:0] = stat_synced;
    unit_state[16 +: NUM_UNITS] = stat_waiting;
  end

  always_comb begin
    read_value = '0;
    case (held_address)
      WORD_UNIT_ENABLE: read_value[NUM_UNITS-1:0] = cfg_unit_enable;
      WORD_GAP_TIMEOUT: read_value[TIMEOUT_BITS-1:0] = cfg_gap_timeout;
      WORD_UNIT_STATE: read_value = unit_state;
      WORD_CNT_FOREIGN: read_value = cnt_foreign;
      WORD_CNT_LATE: read_value = cnt_late;
      WORD_CNT_DUPLICATE: read_value = cnt_duplicate;
      WORD_CNT_AHEAD: read_value = cnt_ahead;
      WORD_CNT_MARKER_IN: read_value = cnt_marker_in;
      WORD_CNT_DISABLED: read_value = cnt_disabled;
      WORD_CNT_MARKERS: read_value = cnt_markers;
      WORD_CNT_GAPREQS: read_value = cnt_gapreqs;
      WORD_CNT_EGRESS: read_value = cnt_egress;
      default: begin
        for (int u = 0; u < NUM_UNITS; u++) begin
          if (held_address == 10'h040 + 10'(u)) begin
            read_value = stat_expected[u];
          end
        end
      end
    endcase
  end

  always_ff @(posedge clk_m) begin
    if (captured && !held_write && !held_done) begin
      read_data <= read_value;
    end
  end

endmodule
