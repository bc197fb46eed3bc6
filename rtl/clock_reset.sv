// Divided clocks, ring clock selection and reset sequencing of the block.
module clock_reset (
  input  logic       clk_core,
  input  logic       rst_n,
  input  logic       clk_ring,
  input  logic       ring_rst_n,
  input  logic       scan_mode,
  input  logic       cfg_valid,

  // CLOCKS
  output logic [7:0] clk_div2,        // one per ingress lane
  output logic       clk_div4,        // egress
  output logic       clk_div4_late,   // late queue read
  output logic       clk_ring_muxed,

  // CORE RESET AND PHASE
  output logic       rst,
  output logic       port_hold,
  output logic       port_hold_next,  // input of the hold register, for copies of the port hold
  output logic       div2_taken,
  output logic       div4_taken,
  output logic       in_phase,

  // RING RESETS
  output logic       ring_rst,        // clk_ring_muxed
  output logic       ring_rst_core,   // clk_core
  output logic       core_rst_ring    // clk_ring_muxed
);

  // RESET SEQUENCE
  logic        rst_n_sampled;
  logic        rst_n_previous;
  logic        sequence_start;
  logic [15:0] sequence_elapsed;   // thermometer, bit k set once k + 1 cycles have passed
  logic        reset_next;
  logic        hold;
  logic        hold_next;

  // These flops make the reset, so they have none. The thermometer fills with
  // ones from any state, so the sequence needs no initial value.
  always_ff @(posedge clk_core) begin
    rst_n_sampled  <= rst_n;
    rst_n_previous <= rst_n_sampled;
  end

  assign sequence_start = rst_n_previous & ~rst_n_sampled;

  always_ff @(posedge clk_core) begin
    if (sequence_start) begin
      sequence_elapsed <= 16'h0001;
    end else begin
      sequence_elapsed <= {sequence_elapsed[14:0], 1'b1};
    end
  end

  // Enter reset 8 cycles after the first low sample. Leave it one cycle after
  // rst_n is sampled high, but not before 16 cycles have passed.
  assign reset_next = ~(rst_n_sampled & sequence_elapsed[15])
                    & (rst | (sequence_elapsed[6] & ~sequence_start));

  always_ff @(posedge clk_core) begin
    rst <= reset_next;
  end

  // UNIT RESET
  // The units take rst through two registers of their own (reset_copy), so this local pair follows their reset
  // exactly, for the port hold and for the ring's view of the core reset. Like the sequence, they have no reset.
  logic [1:0] unit_rst;

  always_ff @(posedge clk_core) begin
    unit_rst <= {unit_rst[0], rst};
  end

  // CONFIGURATION CAPTURED
  // cfg_valid comes from the ring bridge at the far edge of the block, so it is registered here before
  // it joins the hold, which reaches the egress's copy across the block again.
  logic configured;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      configured <= 1'b0;
    end else begin
      configured <= cfg_valid;
    end
  end

  // Ports open once the units are out of reset and a configuration has been captured.
  assign hold_next = ~rst_n_sampled
                   | ~sequence_elapsed[15]
                   | rst
                   | unit_rst[0]
                   | unit_rst[1]
                   | (hold & ~configured);

  always_ff @(posedge clk_core) begin
    hold <= hold_next;
  end

  assign port_hold_next = hold_next;

  // The register on rst_n joins in, so the ports are held from the edge
  // that first samples rst_n low.
  assign port_hold = ~rst_n_sampled | hold;

  // DIVIDE COUNTER
  logic [1:0] divide_count;
  logic [1:0] divide_next;

  always_comb begin
    if (rst) begin
      divide_next = 2'd0;
    end else if (scan_mode) begin
      divide_next = divide_count;
    end else begin
      divide_next = divide_count + 2'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    divide_count <= divide_next;
  end

  // GATE ENABLES
  // An enable register decides whether the gate passes the next edge. The
  // gates pass every edge up to the one that ends the reset (L), then edges
  // L + 2k for clk_div2 and L + 4k for clk_div4.
  logic div2_enable;
  logic div4_enable;

  always_ff @(posedge clk_core) begin
    if (reset_next) begin
      div2_enable <= 1'b1;
      div4_enable <= 1'b1;
    end else begin
      div2_enable <= divide_next[0];
      div4_enable <= divide_next == 2'd3;
    end
  end

  // CLOCK GATES
  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : gen_div2_gate
      clock_gate u_gate (
        .clk         (clk_core),
        .enable      (div2_enable),
        .test_enable (scan_mode),
        .gated_clk   (clk_div2[lane])
      );
    end
  endgenerate

  clock_gate u_div4_egress_gate (
    .clk         (clk_core),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  clock_gate u_div4_late_gate (
    .clk         (clk_core),
    .enable      (div4_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4_late)
  );

  // EDGE MARKERS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      div2_taken <= 1'b0;
      div4_taken <= 1'b0;
    end else begin
      div2_taken <= div2_enable;
      div4_taken <= div4_enable;
    end
  end

  // INGRESS PHASE
  always_ff @(posedge clk_div2[0]) begin
    if (rst) begin
      in_phase <= 1'b0;
    end else begin
      in_phase <= ~in_phase;
    end
  end

  // RING CLOCK
  clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (clk_core),
    .select  (scan_mode),
    .clk_out (clk_ring_muxed)
  );

  // RING RESET SYNCHRONIZERS
  logic ring_rst_n_ring;
  logic ring_rst_n_core;

  synchronizer u_ring_reset_ring_sync (
    .clk (clk_ring_muxed),
    .d   (ring_rst_n),
    .q   (ring_rst_n_ring)
  );

  synchronizer u_ring_reset_core_sync (
    .clk (clk_core),
    .d   (ring_rst_n),
    .q   (ring_rst_n_core)
  );

  assign ring_rst      = ~ring_rst_n_ring & ~scan_mode;
  assign ring_rst_core = ~ring_rst_n_core & ~scan_mode;

  // CORE RESET SEEN BY THE RING
  synchronizer u_core_reset_ring_sync (
    .clk (clk_ring_muxed),
    .d   (unit_rst[1]),
    .q   (core_rst_ring)
  );

endmodule
