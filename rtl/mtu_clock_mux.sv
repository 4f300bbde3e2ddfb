// Clock select between the functional clock and a scan clock

module mtu_clock_mux (
  input  logic func_clk,
  input  logic test_clk,
  input  logic test_mode,
  output logic clk
);

  // Kit cells are instantiated so that synthesis keeps the clock path as one
  // AO22. The select is static in every mode, so the AO22 cannot glitch.
  logic func_select;

  INVx2_ASAP7_75t_R select_inverter (
    .A (test_mode),
    .Y (func_select)
  );

  AO22x2_ASAP7_75t_R select (
    .A1 (func_clk),
    .A2 (func_select),
    .B1 (test_clk),
    .B2 (test_mode),
    .Y  (clk)
  );

endmodule
