// Test-mode bypass of a synchronized reset, built from library cells
module wfec_test_mux (
  input  wire test_mode,
  input  wire functional,
  input  wire bypass,
  output wire selected
);

  // Library cells keep the functional select structural, so that with
  // test_mode held at 0 the raw pin reaches nothing but its synchronizer.
  wire test_mode_n;

  INVx1_ASAP7_75t_R u_invert (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1(test_mode),
    .A2(bypass),
    .B1(test_mode_n),
    .B2(functional),
    .Y (selected)
  );

endmodule
