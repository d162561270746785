// Test clock mux

module ess_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_sel;

  // Select with an and-or pair, because the kit has no mux cell; test_mode is static
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_sel)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (clk_functional),
    .A2 (functional_sel),
    .B1 (clk_test),
    .B2 (test_mode),
    .Y  (clk_out)
  );

endmodule
