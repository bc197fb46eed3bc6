// Compare-exchange cell of the bitonic sorter, with invalid entries ordered after every valid one.
module compare_exchange #(
  parameter bit ASCENDING        = 1'b1,
  parameter int KEY_COMPARE_BITS = 14
) (
  input  logic [65:0] first_in,    // {valid, carried, event}
  input  logic [65:0] second_in,
  output logic [65:0] first_out,
  output logic [65:0] second_out
);

  localparam int VALID = 65;
  localparam int KEY_LOW = 32;

  logic [KEY_COMPARE_BITS-1:0] key_difference;
  logic                        second_before_first;
  logic                        exchange;

  // ORDER
  // Keys of one chunk lie within two frame lengths of each other, so the serial order of the
  // low KEY_COMPARE_BITS bits equals the serial order of the whole 32-bit keys.
  assign key_difference = second_in[KEY_LOW +: KEY_COMPARE_BITS] - first_in[KEY_LOW +: KEY_COMPARE_BITS];
  assign second_before_first = second_in[VALID] & (!first_in[VALID] | key_difference[KEY_COMPARE_BITS-1]);

  // Equal keys may leave in either order.
  assign exchange = ASCENDING ? second_before_first : !second_before_first;

  // EXCHANGE
  assign first_out = exchange ? second_in : first_in;
  assign second_out = exchange ? first_in : second_in;

endmodule
