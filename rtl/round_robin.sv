// Round-robin arbiter that grants the first request after the last grant.
module round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] priority_mask;     // requests above the last grant
  logic [WIDTH-1:0] masked_request;
  logic [WIDTH-1:0] masked_grant;
  logic [WIDTH-1:0] plain_grant;
  logic [WIDTH-1:0] grant_shifted;

  // LOWEST REQUEST ABOVE THE LAST GRANT, ELSE LOWEST
  assign masked_request = request & priority_mask;
  assign masked_grant = masked_request & (~masked_request + 1'b1);
  assign plain_grant = request & (~request + 1'b1);
  assign grant = (masked_request != '0) ? masked_grant : plain_grant;

  // POINTER
  assign grant_shifted = grant << 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (grant != '0) begin
      priority_mask <= ~(grant_shifted - 1'b1);
    end
  end

endmodule
