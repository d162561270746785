// Test-mode select

module ess_test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic selected
);

  logic functional_sel;

  // Select with kit cells so that case analysis on test_mode cuts the unused input
  INVx1_ASAP7_75t_R u_select_inv (
    .A (test_mode),
    .Y (functional_sel)
  );

  AO22x2_ASAP7_75t_R u_select (
    .A1 (functional),
    .A2 (functional_sel),
    .B1 (test),
    .B2 (test_mode),
    .Y  (selected)
  );

endmodule
