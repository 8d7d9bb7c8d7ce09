// Scan clock mux at a clock root

module itasca_seq_clock_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  assign func_select = ~scan_mode;

  // An AND-OR cell serves as the 2:1 mux, so each tree root is one named kit cell.
  AO22x2_ASAP7_75t_SL u_cell (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
