// Two-flop synchronizer for a signal from another clock domain.
module synchronizer #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Both stages have no reset. They keep following their input through every
  // reset, so the receiving side can load its seen register from them as it
  // leaves reset, and they can carry a reset themselves.
  always_ff @(posedge clk) begin
    first_stage  <= d;
    second_stage <= first_stage;
  end

  assign q = second_stage;

endmodule
