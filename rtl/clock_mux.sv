// Clock multiplexer

module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Invert the static select
  assign select_n = ~select;

  // Pass one clock through a single AND-OR stage
  // The kit has no two-input multiplexer cell, so AO22 forms it. Both clocks
  // see the same single stage, and the select is static in each mode.
  AO22x2_ASAP7_75t_L u_cell (
    .A1(clk0),
    .A2(select_n),
    .B1(clk1),
    .B2(select),
    .Y (clk_out)
  );

endmodule
