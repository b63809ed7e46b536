// ============================================================================
// mfw_clock_mux.sv : test-mode clock select cell wrapper
// ============================================================================

module mfw_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  input  logic test_mode_n,
  output logic clk_out
);

  // One AND-OR cell, so the generated clock has a single defining pin (Y)
  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_test),
    .A2 (test_mode),
    .B1 (clk_functional),
    .B2 (test_mode_n),
    .Y  (clk_out)
  );

endmodule
