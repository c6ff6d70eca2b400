// Test-mode select of a reset, kept as one kit cell through synthesis.
module nse_test_mux (
  input  logic test_mode,
  input  logic test_value,           // taken while test_mode is high
  input  logic func_value,
  output logic selected
);

  sg13g2_mux2_1 u_mux (
    .A0 (func_value),
    .A1 (test_value),
    .S  (test_mode),
    .X  (selected)
  );

endmodule
