// Reset sequencers for the clk_w, clk_m and clk_i family.
// Each of two sequencers catches rst_n, synchronizes it and fills a 36-stage thermometer while
// it is low, and drains the thermometer from the top only after 36 fill cycles since the last
// low cycle. The root sequencer runs on the clk_w pin net and runs the divider, and the domain
// sequencer on the clk_w tree closes the ports and resets the domains. The divider stops as soon
// as rst_n clears the root's run permit, and restarts only once the root thermometer has drained
// to its stop tap, so the divided clocks never run between a fall of rst_n and the end of its
// sequence, whatever the sequencers powered up with. The domain release passes a clk_i register
// and a clk_w delay line, so the three domain resets release on one clk_i edge and the ports open
// seven cycles later.

module itasca_seq_reset_ctrl (
  input  logic clk_root,
  input  logic clk_w,
  input  logic clk_m,
  input  logic clk_i,
  input  logic rst_n,
  input  logic scan_mode,
  output logic ports_enable,
  output logic ports_open,
  output logic core_reset,
  output logic divider_run,
  output logic rst_w,
  output logic rst_m,
  output logic rst_i
);

  // Tap positions in clk_w cycles. The domain tap clears 20 cycles after the stop tap, so with
  // the clk_i register and three delay stages the domains release 24 or 28 cycles after the
  // dividers restart, depending on which sequencer saw the release first.
  localparam int STAGES = 36;
  localparam int DOMAIN_TAP = 12;
  localparam int STOP_TAP = 32;
  localparam int RELEASE_STAGE = 3;
  localparam int PORTS_STAGE = 11;

  // ---------------------------------------------------------------------------
  // root sequencer, on the clk_w pin net

  logic root_clear_n;
  logic root_caught;
  logic [1:0] root_sync;
  logic [5:0] fill_count;
  logic root_draining;
  logic [STAGES-1:0] stage;
  logic permit_first;
  logic run_permit;

  // rst_n is kept from the root catch in shift mode, so the root holds its whole state there.
  assign root_clear_n = rst_n | scan_mode;

  itasca_seq_reset_sync u_root_catch (
    .clk         (clk_root),
    .rst_n_async (root_clear_n),
    .rst_n_sync  (root_caught)
  );

  always_ff @(posedge clk_root) begin
    if (!scan_mode) begin
      root_sync <= {root_sync[0], root_caught};
    end
  end

  // fill cycles since the last low cycle
  always_ff @(posedge clk_root) begin
    if (scan_mode) begin
      fill_count <= fill_count;
    end else if (!root_sync[1]) begin
      fill_count <= '0;
    end else if (fill_count != 6'(STAGES)) begin
      fill_count <= fill_count + 1'b1;
    end
  end

  assign root_draining = root_sync[1] && fill_count == 6'(STAGES);

  // An unknown level takes the fill branch.
  always_ff @(posedge clk_root) begin
    if (scan_mode) begin
      stage <= stage;
    end else if (root_draining) begin
      stage <= {1'b0, stage[STAGES-1:1]};
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // run permit
  // rst_n clears the permit's two flops without a clock, so the divider stops at once, also at
  // power-up before clk_w has run and while the thermometer still holds its power-up value. Only
  // the first two cycles of a drain from a full thermometer set the permit again, with the catch
  // register released, and the drain then keeps it. The top stages tell those cycles from the
  // drain that the old level keeps up for a cycle or two after a short pulse, even when the level
  // is synchronized a cycle late, so no short pulse and no late clk_w can restart the divider
  // before the whole sequence has run. The first flop feeds only the second, and the second feeds
  // back into the first's condition, so the drain keeps the permit. The stop tap restarts the
  // divider two cycles after the permit is set. In shift the stages hold their values, so the
  // permit needs no hold of its own.
  always_ff @(posedge clk_root or negedge root_clear_n) begin
    if (!root_clear_n) begin
      permit_first <= 1'b0;
      run_permit <= 1'b0;
    end else begin
      permit_first <= root_draining & root_caught & (stage[STAGES-1] | stage[STAGES-2] | run_permit);
      run_permit <= permit_first;
    end
  end

  assign divider_run = ~stage[STOP_TAP] & run_permit;

  // ---------------------------------------------------------------------------
  // domain sequencer, on the clk_w tree

  logic domain_caught;
  logic domain_level;
  logic [5:0] domain_fill_count;
  logic domain_draining;
  logic [STAGES-1:0] domain_stage;
  logic tap_i;
  logic [PORTS_STAGE-1:0] release_delay;
  logic domain_reset;

  itasca_seq_reset_sync u_rst_catch (
    .clk         (clk_w),
    .rst_n_async (rst_n),
    .rst_n_sync  (domain_caught)
  );

  itasca_seq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_rst_sync (
    .clk (clk_w),
    .d   (domain_caught),
    .q   (domain_level)
  );

  always_ff @(posedge clk_w) begin
    if (!domain_level) begin
      domain_fill_count <= '0;
    end else if (domain_fill_count != 6'(STAGES)) begin
      domain_fill_count <= domain_fill_count + 1'b1;
    end
  end

  assign domain_draining = domain_level && domain_fill_count == 6'(STAGES);

  always_ff @(posedge clk_w) begin
    if (domain_draining) begin
      domain_stage <= {1'b0, domain_stage[STAGES-1:1]};
    end else begin
      domain_stage <= {domain_stage[STAGES-2:0], 1'b1};
    end
  end

  // release alignment
  always_ff @(posedge clk_i) begin
    tap_i <= domain_stage[DOMAIN_TAP];
  end

  always_ff @(posedge clk_w) begin
    release_delay <= {release_delay[PORTS_STAGE-2:0], tap_i};
  end

  // The tap asserts the domain resets at once, and the delay line holds them to a clk_i edge.
  assign domain_reset = domain_stage[DOMAIN_TAP] | release_delay[RELEASE_STAGE-1];

  always_ff @(posedge clk_w) begin
    rst_w <= domain_reset;
  end

  always_ff @(posedge clk_m) begin
    rst_m <= domain_reset;
  end

  always_ff @(posedge clk_i) begin
    rst_i <= domain_reset;
  end

  assign ports_enable = ~domain_stage[0] & ~release_delay[PORTS_STAGE-1];
  assign core_reset = rst_w;

  // The ready and valid outputs pass an AND with this register. It falls while the divided clocks
  // are stopped, so the outputs go low with no forwarded edge near, and it rises only after the
  // domain resets have cleared every ready and valid register, so it never changes an output
  // while the clocks run. Both hold only when rst_n clears both catch registers.
  always_ff @(posedge clk_w) begin
    ports_open <= ports_enable;
  end

endmodule
