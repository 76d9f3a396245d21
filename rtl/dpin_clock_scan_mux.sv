// Scan clock mux at a functional clock root.
module dpin_clock_scan_mux (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  logic func_select;

  // The PDK has no 2:1 mux cell, so an AND-OR with an inverted select is used.
  // Both clock arcs stay positive unate, and scan_mode is static in every mode.
  INVx1_ASAP7_75t_R u_select_inv (
    .A (scan_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_func),
    .A2 (func_select),
    .B1 (clk_scan),
    .B2 (scan_mode),
    .Y  (clk_out)
  );

endmodule
