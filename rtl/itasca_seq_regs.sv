// Register block: AHB slave on hclk, configuration and status on clk_m

module itasca_seq_regs #(
  parameter int NUM_UNITS = 8
) (
  input  logic                       hclk,
  input  logic                       hresetn,
  input  logic                       clk_m,
  input  logic                       rst_m,
  input  logic                       core_reset,

  input  logic                       hsel,
  input  logic [11:0]                haddr,
  input  logic [1:0]                 htrans,
  input  logic                       hwrite,
  input  logic [2:0]                 hsize,
  input  logic [31:0]                hwdata,
  input  logic                       hready,
  output logic                       hreadyout,
  output logic                       hresp,
  output logic [31:0]                hrdata,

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

  logic hreset_n;
  logic request;
  logic command_write;
  logic command_done;
  logic [9:0] command_address;
  logic [19:0] command_data;
  logic acknowledge;
  logic acknowledge_hclk;
  logic [31:0] read_data;
  logic core_reset_hclk;
  logic core_configured_hclk;

  // hclk reset
  itasca_seq_reset_sync u_hreset_sync (
    .clk         (hclk),
    .rst_n_async (hresetn),
    .rst_n_sync  (hreset_n)
  );

  // clk_w and clk_m levels into hclk
  itasca_seq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_acknowledge_sync (
    .clk (hclk),
    .d   (acknowledge),
    .q   (acknowledge_hclk)
  );

  itasca_seq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_reset_hclk)
  );

  itasca_seq_sync #(
    .WIDTH  (1),
    .STAGES (2)
  ) u_configured_sync (
    .clk (hclk),
    .d   (cfg_done),
    .q   (core_configured_hclk)
  );

  itasca_seq_ahb_slave #(
    .NUM_UNITS (NUM_UNITS)
  ) u_ahb_slave (
    .hclk            (hclk),
    .hreset_n        (hreset_n),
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
    .core_reset      (core_reset_hclk),
    .core_configured (core_configured_hclk),
    .request         (request),
    .command_write   (command_write),
    .command_done    (command_done),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge_hclk),
    .read_data       (read_data)
  );

  itasca_seq_config #(
    .NUM_UNITS (NUM_UNITS)
  ) u_config (
    .clk_m           (clk_m),
    .rst_m           (rst_m),
    .request         (request),
    .command_write   (command_write),
    .command_done    (command_done),
    .command_address (command_address),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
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

endmodule
