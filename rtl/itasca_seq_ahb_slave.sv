// AHB-Lite slave with the hclk shadow of the configuration.
// A control state machine owns the request/acknowledge handshake to the core side.
// It sends the shadow to the core after each core reset, reads the core's copy back
// into the shadow after an hclk reset, and otherwise carries configuration writes
// and core register reads for the bus. Bus accesses that need the handshake, or
// that arrive while it is settling or reading back, wait with hreadyout low.

module itasca_seq_ahb_slave #(
  parameter int NUM_UNITS = 8
) (
  input  logic                 hclk,
  input  logic                 hreset_n,

  input  logic                 hsel,
  input  logic [11:0]          haddr,
  input  logic [1:0]           htrans,
  input  logic                 hwrite,
  input  logic [2:0]           hsize,
  // Upper write data bits have no register behind them.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                 hready,
  output logic                 hreadyout,
  output logic                 hresp,
  output logic [31:0]          hrdata,

  input  logic                 core_reset,
  input  logic                 core_configured,

  output logic                 request,
  output logic                 command_write,
  output logic                 command_done,
  output logic [9:0]           command_address,
  output logic [19:0]          command_data,
  input  logic                 acknowledge,
  input  logic [31:0]          read_data
);

  import itasca_seq_pkg::*;

  // word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_UNIT_ENABLE = 10'h004;
  localparam logic [9:0] WORD_GAP_TIMEOUT = 10'h005;
  localparam logic [9:0] WORD_UNIT_EXPECTED = 10'h040;
  localparam logic [9:0] WORD_UNIT_STATE = 10'h060;
  localparam logic [9:0] WORD_CNT_FIRST = 10'h080;
  localparam logic [9:0] WORD_CNT_LAST = 10'h088;

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [31:0] ID_VALUE = 32'h15C0_0100 + 32'(NUM_UNITS);

  // Quiet acknowledge cycles before the link counts as idle. A request dropped by
  // hresetn echoes back within about five hclk cycles, so eight leaves a margin.
  localparam int SETTLE_CYCLES = 8;

  typedef enum logic [3:0] {
    SETTLE,
    OFFLINE,
    READBACK_ENABLE,
    READBACK_TIMEOUT,
    SEND_ENABLE,
    SEND_TIMEOUT,
    SEND_DONE,
    RUNNING,
    ACCESS
  } control_t;

  typedef enum logic [1:0] {
    CLASS_LOCAL,
    CLASS_CONFIG,
    CLASS_CORE,
    CLASS_BAD
  } access_class_t;

  control_t state;
  logic [$clog2(SETTLE_CYCLES)-1:0] settle_count;
  logic acknowledged;
  logic link_done;
  logic [31:0] read_capture;

  logic [NUM_UNITS-1:0] shadow_unit_enable;
  logic [TIMEOUT_BITS-1:0] shadow_gap_timeout;

  logic access_wait;
  logic access_started;
  logic [9:0] access_address;
  access_class_t access_class;
  logic local_write;
  logic bus_ready;
  logic bus_error;

  logic [9:0] bus_word;
  logic bus_aligned;
  logic bus_unit_expected;
  logic bus_counter;
  access_class_t bus_class;
  logic bus_accept;

  logic core_running;
  logic readback_busy;
  logic sending;
  logic start_pending;
  logic hold_all;
  logic abandon;
  logic leave_offline;
  logic access_start;
  logic offline_write;
  logic [31:0] status_value;

  // address decode
  assign bus_word = haddr[11:2];
  assign bus_aligned = haddr[1:0] == 2'b00 && hsize == 3'd2;
  assign bus_unit_expected = bus_word >= WORD_UNIT_EXPECTED
                          && bus_word < WORD_UNIT_EXPECTED + 10'(NUM_UNITS);
  assign bus_counter = bus_word >= WORD_CNT_FIRST && bus_word <= WORD_CNT_LAST;

  always_comb begin
    if (!bus_aligned) begin
      bus_class = CLASS_BAD;
    end else if (bus_word == WORD_ID || bus_word == WORD_STATUS) begin
      bus_class = hwrite ? CLASS_BAD : CLASS_LOCAL;
    end else if (bus_word == WORD_UNIT_ENABLE || bus_word == WORD_GAP_TIMEOUT) begin
      bus_class = hwrite ? CLASS_CONFIG : CLASS_LOCAL;
    end else if (bus_unit_expected || bus_word == WORD_UNIT_STATE || bus_counter) begin
      bus_class = hwrite ? CLASS_BAD : CLASS_CORE;
    end else begin
      bus_class = CLASS_BAD;
    end
  end

  assign bus_accept = hsel && hready && (htrans == TRANS_NONSEQ || htrans == TRANS_SEQ);

  // control summary
  assign core_running = state == RUNNING || state == ACCESS;
  assign readback_busy = state == READBACK_ENABLE || state == READBACK_TIMEOUT;
  assign sending = state == SEND_ENABLE || state == SEND_TIMEOUT || state == SEND_DONE;
  assign start_pending = state == OFFLINE && !core_reset;
  assign hold_all = state == SETTLE || readback_busy || start_pending;
  assign abandon = core_reset && (readback_busy || sending || core_running);
  assign leave_offline = start_pending && !local_write && !acknowledge;

  // handshake start for a waiting access
  assign access_start = state == RUNNING && !core_reset && access_wait && !access_started
                     && (access_class == CLASS_CONFIG || access_class == CLASS_CORE);

  // configuration write while the core is in reset
  assign offline_write = state == OFFLINE && core_reset && access_wait
                      && access_class == CLASS_CONFIG;

  // acknowledge risen and fallen
  assign link_done = acknowledged && !acknowledge;

  // control and handshake
  always_ff @(posedge hclk) begin
    if (!hreset_n || abandon) begin
      state <= SETTLE;
      settle_count <= '0;
      request <= 1'b0;
      acknowledged <= 1'b0;
    end else begin
      if (request && acknowledge) begin
        request <= 1'b0;
        acknowledged <= 1'b1;
      end

      case (state)
        // While the core family is in reset its side of the link is held clear,
        // and its clocks may be stopped with the acknowledge at its power-up
        // value, so we go offline at once instead of waiting for a quiet link.
        SETTLE: begin
          if (core_reset) begin
            state <= OFFLINE;
          end else if (acknowledge) begin
            settle_count <= '0;
          end else if (settle_count == $bits(settle_count)'(SETTLE_CYCLES - 1)) begin
            state <= OFFLINE;
          end else begin
            settle_count <= settle_count + 1'b1;
          end
        end

        OFFLINE: begin
          if (leave_offline) begin
            request <= 1'b1;
            state <= core_configured ? READBACK_ENABLE : SEND_ENABLE;
          end
        end

        READBACK_ENABLE: begin
          if (link_done) begin
            request <= 1'b1;
            acknowledged <= 1'b0;
            state <= READBACK_TIMEOUT;
          end
        end

        SEND_ENABLE: begin
          if (link_done) begin
            request <= 1'b1;
            acknowledged <= 1'b0;
            state <= SEND_TIMEOUT;
          end
        end

        SEND_TIMEOUT: begin
          if (link_done) begin
            request <= 1'b1;
            acknowledged <= 1'b0;
            state <= SEND_DONE;
          end
        end

        READBACK_TIMEOUT,
        SEND_DONE,
        ACCESS: begin
          if (link_done) begin
            acknowledged <= 1'b0;
            state <= RUNNING;
          end
        end

        RUNNING: begin
          if (access_start) begin
            request <= 1'b1;
            state <= ACCESS;
          end
        end

        default: begin
          state <= SETTLE;
        end
      endcase
    end
  end

  // Command registers have no reset and load on the edges that start a handshake
  // step from an idle link, so the core side never sees them move. The start
  // conditions change only at hclk edges. The synchronized hclk reset is left out
  // of them, because it falls at any point of a cycle: with it here, an edge that
  // the request's cone sees before the fall and these see after it would raise
  // the request with a stale or mixed command.
  always_ff @(posedge hclk) begin
    if (!abandon) begin
      if (leave_offline) begin
        command_write <= !core_configured;
        command_done <= 1'b0;
        command_address <= WORD_UNIT_ENABLE;
        command_data <= 20'(shadow_unit_enable);
      end else if (state == READBACK_ENABLE && link_done) begin
        command_address <= WORD_GAP_TIMEOUT;
      end else if (state == SEND_ENABLE && link_done) begin
        command_address <= WORD_GAP_TIMEOUT;
        command_data <= shadow_gap_timeout;
      end else if (state == SEND_TIMEOUT && link_done) begin
        command_write <= 1'b0;
        command_done <= 1'b1;
      end else if (access_start) begin
        command_write <= access_class == CLASS_CONFIG;
        command_done <= 1'b0;
        command_address <= access_address;
        command_data <= hwdata[TIMEOUT_BITS-1:0];
      end
    end
  end

  // core read data capture
  always_ff @(posedge hclk) begin
    if (request && acknowledge) begin
      read_capture <= read_data;
    end
  end

  // shadow registers
  always_ff @(posedge hclk) begin
    if (!hreset_n || (readback_busy && core_reset)) begin
      shadow_unit_enable <= '1;
      shadow_gap_timeout <= GAP_TIMEOUT_RESET;
    end else if (state == READBACK_ENABLE && link_done) begin
      shadow_unit_enable <= read_capture[NUM_UNITS-1:0];
    end else if (state == READBACK_TIMEOUT && link_done) begin
      shadow_gap_timeout <= read_capture[TIMEOUT_BITS-1:0];
    end else if (local_write || offline_write || (access_start && access_class == CLASS_CONFIG)) begin
      if (access_address == WORD_UNIT_ENABLE) begin
        shadow_unit_enable <= hwdata[NUM_UNITS-1:0];
      end else begin
        shadow_gap_timeout <= hwdata[TIMEOUT_BITS-1:0];
      end
    end
  end

  // bus data phase
  always_ff @(posedge hclk) begin
    if (!hreset_n) begin
      access_wait <= 1'b0;
      access_started <= 1'b0;
      local_write <= 1'b0;
      bus_ready <= 1'b1;
      bus_error <= 1'b0;
    end else if (!bus_ready && bus_error) begin
      bus_ready <= 1'b1;
    end else if (access_wait) begin
      if (access_started) begin
        if (request && acknowledge) begin
          access_wait <= 1'b0;
          access_started <= 1'b0;
          bus_ready <= 1'b1;
        end else if (core_reset) begin
          access_wait <= 1'b0;
          access_started <= 1'b0;
          if (access_class == CLASS_CONFIG) begin
            bus_ready <= 1'b1;
          end else begin
            bus_error <= 1'b1;
          end
        end
      end else if (access_start) begin
        access_started <= 1'b1;
      end else if (!hold_all && state != ACCESS) begin
        case (access_class)
          CLASS_LOCAL: begin
            access_wait <= 1'b0;
            bus_ready <= 1'b1;
          end
          CLASS_BAD: begin
            access_wait <= 1'b0;
            bus_error <= 1'b1;
          end
          CLASS_CORE: begin
            if (state != RUNNING) begin
              access_wait <= 1'b0;
              bus_error <= 1'b1;
            end
          end
          default: begin
            if (offline_write) begin
              access_wait <= 1'b0;
              bus_ready <= 1'b1;
            end
          end
        endcase
      end
    end else begin
      local_write <= 1'b0;
      bus_error <= 1'b0;
      bus_ready <= 1'b1;
      if (bus_accept) begin
        access_address <= bus_word;
        access_class <= bus_class;
        if (hold_all) begin
          access_wait <= 1'b1;
          bus_ready <= 1'b0;
        end else begin
          case (bus_class)
            CLASS_LOCAL: begin
            end
            CLASS_BAD: begin
              bus_ready <= 1'b0;
              bus_error <= 1'b1;
            end
            CLASS_CORE: begin
              if (core_running) begin
                access_wait <= 1'b1;
                bus_ready <= 1'b0;
              end else begin
                bus_ready <= 1'b0;
                bus_error <= 1'b1;
              end
            end
            default: begin
              if (state == OFFLINE) begin
                local_write <= 1'b1;
              end else begin
                access_wait <= 1'b1;
                bus_ready <= 1'b0;
              end
            end
          endcase
        end
      end
    end
  end

  // The synchronized reset asserts without a clock, so these give the idle
  // response for the whole of hresetn.
  assign hreadyout = bus_ready || !hreset_n;
  assign hresp = bus_error && hreset_n;

  // read data
  always_comb begin
    status_value = '0;
    // The state leaves RUNNING one edge after the synchronized core reset rises,
    // so CORE_RUNNING is masked with it to keep the two bits exclusive.
    status_value[0] = core_running && !core_reset;
    status_value[1] = readback_busy;
    status_value[2] = core_reset;
  end

  always_comb begin
    hrdata = '0;
    case (access_address)
      WORD_ID: hrdata = ID_VALUE;
      WORD_STATUS: hrdata = status_value;
      WORD_UNIT_ENABLE: hrdata[NUM_UNITS-1:0] = shadow_unit_enable;
      WORD_GAP_TIMEOUT: hrdata[TIMEOUT_BITS-1:0] = shadow_gap_timeout;
      default: hrdata = read_capture;
    endcase
  end

endmodule
