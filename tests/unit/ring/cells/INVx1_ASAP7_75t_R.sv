// Behavioural model of the kit's inverter, for unit simulation and lint.
module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule
