// Test multiplexer of ASAP7 cells
// Kept as cells so that test_mode, held by case analysis, cuts the unused leg
// in timing and crossing checks; synthesis would merge a behavioural
// multiplexer into logic in which the test leg stays structurally live.
module test_mux (
  input  logic functional,
  input  logic test,
  input  logic test_mode,
  output logic y
);

  logic test_mode_n;

  INVx2_ASAP7_75t_L u_select (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (functional),
    .A2 (test_mode_n),
    .B1 (test),
    .B2 (test_mode),
    .Y  (y)
  );

endmodule
