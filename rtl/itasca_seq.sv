// Itasca-SEQ sequence stitcher and timestamp merge

module itasca_seq #(
  parameter int NUM_UNITS = 6
) (
  input  logic         clk_w,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  // Scan inputs reach the chains only after stitching in layout.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  output logic         clk_i_out_west,
  output logic         clk_i_out_east,
  output logic         clk_m_out,

  input  logic         feed0_valid,
  output logic         feed0_ready,
  input  logic [3:0]   feed0_unit,
  input  logic [31:0]  feed0_seq,
  input  logic [127:0] feed0_record,

  input  logic         feed1_valid,
  output logic         feed1_ready,
  input  logic [3:0]   feed1_unit,
  input  logic [31:0]  feed1_seq,
  input  logic [127:0] feed1_record,

  input  logic         feed2_valid,
  output logic         feed2_ready,
  input  logic [3:0]   feed2_unit,
  input  logic [31:0]  feed2_seq,
  input  logic [127:0] feed2_record,

  input  logic         feed3_valid,
  output logic         feed3_ready,
  input  logic [3:0]   feed3_unit,
  input  logic [31:0]  feed3_seq,
  input  logic [127:0] feed3_record,

  input  logic         gapfill_valid,
  output logic         gapfill_ready,
  input  logic [3:0]   gapfill_unit,
  input  logic [31:0]  gapfill_seq,
  input  logic [127:0] gapfill_record,

  output logic         gapreq_valid,
  input  logic         gapreq_ready,
  output logic [3:0]   gapreq_unit,
  output logic [31:0]  gapreq_first,
  output logic [8:0]   gapreq_count,

  output logic         egress_valid,
  input  logic         egress_ready,
  output logic [3:0]   egress_unit,
  output logic [31:0]  egress_seq,
  output logic [127:0] egress_record,

  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata
);

  // clock trees
  logic clk_w_tree;
  logic clk_m_tree;
  logic clk_i_tree;
  logic hclk_tree;

  // reset sequence
  logic divider_run;
  logic ports_enable;
  logic ports_open;
  logic core_reset;
  logic rst_w;
  logic rst_m;
  logic rst_i;

  // merged stream
  logic merge_valid;
  logic merge_ready;
  logic [3:0] merge_unit;
  logic [31:0] merge_seq;
  logic [127:0] merge_record;

  // configuration and status
  logic cfg_done;
  logic [NUM_UNITS-1:0] cfg_unit_enable;
  logic [19:0] cfg_gap_timeout;
  logic [NUM_UNITS-1:0] stat_synced;
  logic [NUM_UNITS-1:0] stat_waiting;
  logic [NUM_UNITS-1:0][31:0] stat_expected;
  logic [31:0] cnt_foreign;
  logic [31:0] cnt_late;
  logic [31:0] cnt_duplicate;
  logic [31:0] cnt_ahead;
  logic [31:0] cnt_marker_in;
  logic [31:0] cnt_disabled;
  logic [31:0] cnt_markers;
  logic [31:0] cnt_gapreqs;
  logic [31:0] cnt_egress;

  // feed ports
  logic [3:0] feed_valid;
  logic [3:0] feed_ready;
  logic gapfill_ready_q;
  logic gapreq_valid_q;
  logic egress_valid_q;
  logic [3:0][3:0] feed_unit;
  logic [3:0][31:0] feed_seq;
  logic [3:0][127:0] feed_record;

  assign feed_valid = {feed3_valid, feed2_valid, feed1_valid, feed0_valid};
  assign feed_unit = {feed3_unit, feed2_unit, feed1_unit, feed0_unit};
  assign feed_seq = {feed3_seq, feed2_seq, feed1_seq, feed0_seq};
  assign feed_record = {feed3_record, feed2_record, feed1_record, feed0_record};

  // Ready and valid leave through an AND with the reset controller's ports_open, so that a port
  // shows them low from before the first forwarded clock edge after any rst_n, whatever its
  // registers held when the clocks stopped or powered up.
  assign {feed3_ready, feed2_ready, feed1_ready, feed0_ready} = feed_ready & {4{ports_open}};
  assign gapfill_ready = gapfill_ready_q & ports_open;
  assign gapreq_valid = gapreq_valid_q & ports_open;
  assign egress_valid = egress_valid_q & ports_open;

  // Scan chains are stitched in layout, which rewires these outputs.
  assign scan_out = '0;

  itasca_seq_clock_root u_clock_root (
    .clk_w          (clk_w),
    .hclk           (hclk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .divider_run    (divider_run),
    .clk_w_tree     (clk_w_tree),
    .clk_m_tree     (clk_m_tree),
    .clk_i_tree     (clk_i_tree),
    .hclk_tree      (hclk_tree),
    .clk_i_out_west (clk_i_out_west),
    .clk_i_out_east (clk_i_out_east),
    .clk_m_out      (clk_m_out)
  );

  itasca_seq_reset_ctrl u_reset_ctrl (
    .clk_root      (clk_w),
    .clk_w         (clk_w_tree),
    .clk_m         (clk_m_tree),
    .clk_i         (clk_i_tree),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .ports_enable  (ports_enable),
    .ports_open    (ports_open),
    .core_reset    (core_reset),
    .divider_run   (divider_run),
    .rst_w         (rst_w),
    .rst_m         (rst_m),
    .rst_i         (rst_i)
  );

  itasca_seq_regs #(
    .NUM_UNITS (NUM_UNITS)
  ) u_regs (
    .hclk            (hclk_tree),
    .hresetn         (hresetn),
    .clk_m           (clk_m_tree),
    .rst_m           (rst_m),
    .core_reset      (core_reset),
    .hsel            (hsel),
    .haddr           (haddr),
    .htrans          (htrans),
    .hwrite          (hwrite),
    .hsize           (hsize),
    .hwdata          (hwdata),
    .hready          (hready),
    .hreadyout       (hreadyout),
    .hresp           (hresp),
    .hrdata          (hrdata),
    .cfg_done        (cfg_done),
    .cfg_unit_enable (cfg_unit_enable),
    .cfg_gap_timeout (cfg_gap_timeout),
    .stat_synced     (stat_synced),
    .stat_waiting    (stat_waiting),
    .stat_expected   (stat_expected),
    .cnt_foreign     (cnt_foreign),
    .cnt_late        (cnt_late),
    .cnt_duplicate   (cnt_duplicate),
    .cnt_ahead       (cnt_ahead),
    .cnt_marker_in   (cnt_marker_in),
    .cnt_disabled    (cnt_disabled),
    .cnt_markers     (cnt_markers),
    .cnt_gapreqs     (cnt_gapreqs),
    .cnt_egress      (cnt_egress)
  );

  itasca_seq_core #(
    .NUM_UNITS (NUM_UNITS)
  ) u_core (
    .clk_w           (clk_w_tree),
    .clk_m           (clk_m_tree),
    .clk_i           (clk_i_tree),
    .rst_w           (rst_w),
    .rst_m           (rst_m),
    .rst_i           (rst_i),
    .ports_enable    (ports_enable),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .feed_valid      (feed_valid),
    .feed_ready      (feed_ready),
    .feed_unit       (feed_unit),
    .feed_seq        (feed_seq),
    .feed_record     (feed_record),
    .gapfill_valid   (gapfill_valid),
    .gapfill_ready   (gapfill_ready_q),
    .gapfill_unit    (gapfill_unit),
    .gapfill_seq     (gapfill_seq),
    .gapfill_record  (gapfill_record),
    .gapreq_valid    (gapreq_valid_q),
    .gapreq_ready    (gapreq_ready),
    .gapreq_unit     (gapreq_unit),
    .gapreq_first    (gapreq_first),
    .gapreq_count    (gapreq_count),
    .merge_valid     (merge_valid),
    .merge_ready     (merge_ready),
    .merge_unit      (merge_unit),
    .merge_seq       (merge_seq),
    .merge_record    (merge_record),
    .cfg_done        (cfg_done),
    .cfg_unit_enable (cfg_unit_enable),
    .cfg_gap_timeout (cfg_gap_timeout),
    .stat_synced     (stat_synced),
    .stat_waiting    (stat_waiting),
    .stat_expected   (stat_expected),
    .cnt_foreign     (cnt_foreign),
    .cnt_late        (cnt_late),
    .cnt_duplicate   (cnt_duplicate),
    .cnt_ahead       (cnt_ahead),
    .cnt_marker_in   (cnt_marker_in),
    .cnt_disabled    (cnt_disabled),
    .cnt_markers     (cnt_markers),
    .cnt_gapreqs     (cnt_gapreqs)
  );

  itasca_seq_egress u_egress (
    .clk_w         (clk_w_tree),
    .clk_m         (clk_m_tree),
    .rst_w         (rst_w),
    .rst_m         (rst_m),
    .ports_enable  (ports_enable),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .merge_valid   (merge_valid),
    .merge_ready   (merge_ready),
    .merge_unit    (merge_unit),
    .merge_seq     (merge_seq),
    .merge_record  (merge_record),
    .egress_valid  (egress_valid_q),
    .egress_ready  (egress_ready),
    .egress_unit   (egress_unit),
    .egress_seq    (egress_seq),
    .egress_record (egress_record),
    .cnt_egress    (cnt_egress)
  );

endmodule
