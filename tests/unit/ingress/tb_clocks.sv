// Bench clocks: clk_core, one gated clk_div2 and the logic reset, phased as the clock_reset unit does.
`timescale 1ns / 1ps

module tb_clocks (
  output logic clk_core,
  output logic clk_div2,
  output logic rst,
  output logic div2_taken
);

  logic reset_request;
  logic pass;
  int   edge_index;
  int   release_edge;      // edge at which rst fell

  initial begin
    clk_core = 1'b0;
    clk_div2 = 1'b0;
    rst = 1'b1;
    div2_taken = 1'b0;
    reset_request = 1'b1;
    edge_index = 0;
    release_edge = -1000;
  end

  // The gate passes every edge in reset, then every second edge from two edges after release.
  always begin
    #0.5;
    edge_index = edge_index + 1;
    pass = rst || ((edge_index - release_edge) % 2 == 0);
    clk_core = 1'b1;
    if (pass) begin
      clk_div2 = 1'b1;
    end
    #0.1;
    if (rst && !reset_request) begin
      release_edge = edge_index;
    end
    rst = reset_request;
    div2_taken = !rst && pass && edge_index - release_edge >= 2;
    #0.4;
    clk_core = 1'b0;
    clk_div2 = 1'b0;
  end

  task automatic reset_for(input int cycles);
    reset_request = 1'b1;
    repeat (cycles) @(posedge clk_core);
    reset_request = 1'b0;
  endtask

endmodule
