// Two-input clock multiplexer from kit cells, for a select that is static in each mode.
module clock_mux (
  input  logic clk0,     // select low
  input  logic clk1,     // select high
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // The kit has no MUX2 cell, so an inverter and an AND-OR gate stand in.
  INVx1_ASAP7_75t_R u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_and_or (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
