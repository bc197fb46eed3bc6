// Unit bench of clock_reset: reset sequence, divider phase, scan mode and ring reset synchronizers.
`timescale 1ps / 1ps

module tb_clock_reset;

  localparam int CORE_PERIOD = 888;
  localparam int CORE_FIRST  = CORE_PERIOD / 2;   // time of edge 0
  localparam int RING_PERIOD = 10000;
  localparam int EDGES       = 4000;

  logic       clk_core = 1'b0;
  logic       clk_ring = 1'b0;
  logic       rst_n = 1'b0;
  logic       ring_rst_n = 1'b0;
  logic       scan_mode = 1'b0;
  logic       cfg_valid;
  logic [7:0] clk_div2;
  logic       clk_div4;
  logic       clk_div4_late;
  logic       clk_ring_muxed;
  logic       rst;
  logic       port_hold;
  logic       div2_taken;
  logic       div4_taken;
  logic       in_phase;
  logic       ring_rst;
  logic       ring_rst_core;
  logic       core_rst_ring;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #3137;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  clock_reset dut (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .cfg_valid      (cfg_valid),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_div4_late  (clk_div4_late),
    .clk_ring_muxed (clk_ring_muxed),
    .rst            (rst),
    .port_hold      (port_hold),
    .div2_taken     (div2_taken),
    .div4_taken     (div4_taken),
    .in_phase       (in_phase),
    .ring_rst       (ring_rst),
    .ring_rst_core  (ring_rst_core),
    .core_rst_ring  (core_rst_ring)
  );

  // RING BRIDGE STAND-IN
  // cfg_valid is cleared by rst and set by the bench, as the ring bridge does.
  logic cfg_set;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (cfg_set) begin
      cfg_valid <= 1'b1;
    end
  end

  // EDGE RECORD
  // Every clk_core rising edge gets an index. For each index the bench keeps
  // which gated clocks rose and the outputs just after the edge.
  int errors = 0;
  int edge_index = -1;
  logic [9:0] gate_rose [EDGES];
  logic       rst_after [EDGES];
  logic       hold_after [EDGES];
  logic       div2_taken_after [EDGES];
  logic       div4_taken_after [EDGES];
  logic       in_phase_after [EDGES];
  logic       cfg_valid_after [EDGES];

  function automatic int index_of_now();
    return ($time - CORE_FIRST) / CORE_PERIOD;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  initial begin
    for (int k = 0; k < EDGES; k++) begin
      gate_rose[k] = '0;
    end
  end

  always @(posedge clk_core) begin
    edge_index = index_of_now();
    #1;
    rst_after[edge_index]        = rst;
    hold_after[edge_index]       = port_hold;
    div2_taken_after[edge_index] = div2_taken;
    div4_taken_after[edge_index] = div4_taken;
    in_phase_after[edge_index]   = in_phase;
    cfg_valid_after[edge_index]  = cfg_valid;
  end

  task automatic note_gate(input int gate);
    int index;
    index = index_of_now();
    if (($time - CORE_FIRST) % CORE_PERIOD != 0) begin
      fail($sformatf("gate %0d rose away from a clk_core edge", gate));
    end else begin
      gate_rose[index][gate] = 1'b1;
    end
  endtask

  genvar lane;
  generate
    for (lane = 0; lane < 8; lane++) begin : gen_watch
      always @(posedge clk_div2[lane]) note_gate(lane);
    end
  endgenerate

  always @(posedge clk_div4) note_gate(8);
  always @(posedge clk_div4_late) note_gate(9);

  // STIMULUS HELPERS
  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // Drives rst_n low for `length` edges, changing it between edges as a
  // synchronous source does. Returns S (first low sample) and R0.
  task automatic pulse_rst_n(input int length, output int first_low, output int first_high);
    @(negedge clk_core);
    rst_n = 1'b0;
    first_low = index_of_now() + 1;
    repeat (length) @(negedge clk_core);
    rst_n = 1'b1;
    first_high = first_low + length;
  endtask

  // CHECKS OF ONE SEQUENCE
  // S is the first edge that samples rst_n low, L the edge that ends rst,
  // C the edge at which cfg_valid is set, previous_l the L before S. The
  // unit registers cfg_valid once, so the hold ends at C + 2.
  task automatic check_sequence(input int s, input int l, input int c, input int previous_l, input int last);
    for (int k = s - 2; k <= last; k++) begin
      logic expect_rst;
      logic expect_hold;
      logic [9:0] expect_rose;
      logic expect_div2_taken;
      logic expect_div4_taken;
      logic expect_in_phase;
      expect_rst  = k >= s + 8 && k < l;
      expect_hold = k >= s && k <= c + 1;
      if (k <= s + 8) begin
        expect_rose = {{2{(k - previous_l) % 4 == 0}}, {8{(k - previous_l) % 2 == 0}}};
      end else if (k <= l) begin
        expect_rose = '1;
      end else begin
        expect_rose = {{2{(k - l) % 4 == 0}}, {8{(k - l) % 2 == 0}}};
      end
      if (k <= s + 8) begin
        expect_div2_taken = (k - previous_l) % 2 == 0;
        expect_div4_taken = (k - previous_l) % 4 == 0;
        expect_in_phase   = ((k - previous_l) / 2) % 2 == 1;
      end else if (k <= l) begin
        expect_div2_taken = 1'b0;
        expect_div4_taken = 1'b0;
        expect_in_phase   = 1'b0;
      end else begin
        expect_div2_taken = (k - l) % 2 == 0;
        expect_div4_taken = (k - l) % 4 == 0;
        expect_in_phase   = ((k - l) / 2) % 2 == 1;
      end
      if (rst_after[k] !== expect_rst) begin
        fail($sformatf("edge S%+0d: rst %b, expected %b", k - s, rst_after[k], expect_rst));
      end
      if (hold_after[k] !== expect_hold) begin
        fail($sformatf("edge S%+0d: port_hold %b, expected %b", k - s, hold_after[k], expect_hold));
      end
      if (previous_l < 0 && k <= s + 8) begin
        continue;
      end
      if (gate_rose[k] !== expect_rose) begin
        fail($sformatf("edge S%+0d: gates rose %b, expected %b", k - s, gate_rose[k], expect_rose));
      end
      if (div2_taken_after[k] !== expect_div2_taken || div4_taken_after[k] !== expect_div4_taken) begin
        fail($sformatf("edge S%+0d: div2_taken %b div4_taken %b, expected %b %b", k - s,
                       div2_taken_after[k], div4_taken_after[k], expect_div2_taken, expect_div4_taken));
      end
      if (k > s + 8 && in_phase_after[k] !== expect_in_phase) begin
        fail($sformatf("edge S%+0d: in_phase %b, expected %b", k - s, in_phase_after[k], expect_in_phase));
      end
    end
  endtask

  // Runs one reset of rst_n and checks the whole sequence. Returns the
  // measured edges relative to R0.
  int current_l;

  task automatic reset_case(input int length, input int cfg_delay,
                            output int measured_l, output int first_div2, output int first_div4);
    int s;
    int r0;
    int l;
    int c;
    int previous_l;
    previous_l = current_l;
    pulse_rst_n(length, s, r0);
    // Find L, the first edge after S + 8 with rst low again.
    l = -1;
    while (l < 0) begin
      @(posedge clk_core);
      #2;
      if (edge_index > s + 8 && !rst_after[edge_index]) begin
        l = edge_index;
      end
    end
    // The ring bridge takes its reset two cycles after rst, so no configuration is captured before then.
    wait_edges(cfg_delay + 1);
    @(negedge clk_core);
    cfg_set = 1'b1;
    @(negedge clk_core);
    cfg_set = 1'b0;
    c = index_of_now();
    wait_edges(40);
    #2;
    check_sequence(s, l, c, previous_l, edge_index - 1);
    if (l != (r0 + 1 > s + 17 ? r0 + 1 : s + 17)) begin
      fail($sformatf("length %0d: rst ended at S+%0d, R0 = S+%0d", length, l - s, r0 - s));
    end
    measured_l = l - r0;
    first_div2 = -1;
    first_div4 = -1;
    for (int k = l + 1; k < l + 10; k++) begin
      if (first_div2 < 0 && gate_rose[k][0]) begin
        first_div2 = k - r0;
      end
      if (first_div4 < 0 && gate_rose[k][8]) begin
        first_div4 = k - r0;
      end
    end
    current_l = l;
  endtask

  // MAIN SEQUENCE
  int measured_l;
  int first_div2;
  int first_div4;
  int reference_div2;
  int reference_div4;
  int unused_s;
  int unused_r0;

  initial begin
    cfg_set = 1'b0;

    // Power-up with both resets low and every flop unknown.
    ring_rst_n = 1'b0;
    rst_n = 1'b0;
    wait_edges(30);
    @(negedge clk_core);
    rst_n = 1'b1;
    current_l = -1;
    while (current_l < 0) begin
      @(posedge clk_core);
      #2;
      if (rst === 1'b0) begin
        current_l = edge_index;
      end
    end
    wait_edges(3);
    @(negedge clk_core);
    cfg_set = 1'b1;
    @(negedge clk_core);
    cfg_set = 1'b0;
    wait_edges(10);
    if ($isunknown({rst, port_hold, div2_taken, div4_taken, in_phase, clk_div2, clk_div4, clk_div4_late})) begin
      fail("outputs unknown after the power-up reset");
    end
    if ($isunknown({ring_rst, ring_rst_core, core_rst_ring})) begin
      fail("ring resets unknown after the power-up reset");
    end
    if (!ring_rst || !ring_rst_core) begin
      fail("ring reset not asserted while ring_rst_n is low");
    end

    // Divider phase for every reset length from the minimum up, all four
    // remainders modulo 4 twice.
    $display("length  L-R0  clk_div2-R0  clk_div4-R0");
    for (int length = 16; length <= 23; length++) begin
      reset_case(length, 3 + length % 3, measured_l, first_div2, first_div4);
      $display("%6d  %4d  %11d  %11d", length, measured_l, first_div2, first_div4);
      if (length == 16) begin
        reference_div2 = first_div2;
        reference_div4 = first_div4;
      end
      if (measured_l != 1 || first_div2 != 3 || first_div4 != 5) begin
        fail($sformatf("length %0d: phase L=R0+%0d div2=R0+%0d div4=R0+%0d", length, measured_l, first_div2, first_div4));
      end
      if (first_div2 != reference_div2 || first_div4 != reference_div4) begin
        fail($sformatf("length %0d: phase differs from length 16", length));
      end
      wait_edges(length % 5);
    end

    // Pulses shorter than the minimum still give the full sequence.
    for (int length = 1; length < 16; length += 2) begin
      reset_case(length, 2, measured_l, first_div2, first_div4);
      $display("short pulse %0d: rst ended at S+%0d, clk_div2 at S+%0d, clk_div4 at S+%0d",
               length, measured_l + length, first_div2 + length, first_div4 + length);
    end

    // A second pulse during the sequence restarts the 16 cycles.
    begin
      int s1;
      int r1;
      int s2;
      int r2;
      int l;
      int previous_l;
      previous_l = current_l;
      pulse_rst_n(3, s1, r1);
      wait_edges(8);
      pulse_rst_n(2, s2, r2);
      l = -1;
      while (l < 0) begin
        @(posedge clk_core);
        #2;
        if (edge_index > s2 && !rst_after[edge_index]) begin
          l = edge_index;
        end
      end
      if (l != s2 + 17) begin
        fail($sformatf("second pulse: rst ended at S2+%0d", l - s2));
      end
      wait_edges(2);
      @(negedge clk_core);
      cfg_set = 1'b1;
      @(negedge clk_core);
      cfg_set = 1'b0;
      wait_edges(20);
      #2;
      for (int k = s1 + 8; k < l; k++) begin
        if (!rst_after[k] || !hold_after[k]) begin
          fail($sformatf("second pulse: rst or port_hold low at S1+%0d", k - s1));
        end
      end
      current_l = l;
    end

    // port_hold waits for the configuration however long it takes.
    begin
      int s;
      int r0;
      int l;
      pulse_rst_n(16, s, r0);
      wait_edges(200);
      #2;
      if (!port_hold || !hold_after[edge_index]) begin
        fail("port_hold released without cfg_valid");
      end
      @(negedge clk_core);
      cfg_set = 1'b1;
      @(negedge clk_core);
      cfg_set = 1'b0;
      @(posedge clk_core);
      #2;
      if (!port_hold) begin
        fail("port_hold low one edge after cfg_valid");
      end
      @(posedge clk_core);
      #2;
      if (port_hold) begin
        fail("port_hold still high two edges after cfg_valid");
      end
      l = r0 + 1;
      current_l = l;
    end

    // Scan mode: the gates pass every edge, the counter holds, the ring
    // clock is clk_core and the ring resets are inactive.
    begin
      logic [1:0] held_count;
      int start;
      ring_rst_n = 1'b0;
      wait_edges(5);
      @(negedge clk_core);
      scan_mode = 1'b1;
      held_count = dut.divide_count;
      @(posedge clk_core);
      start = index_of_now() + 1;
      for (int k = 0; k < 24; k++) begin
        @(negedge clk_core);
        #1;
        if (clk_ring_muxed !== clk_core) begin
          fail("clk_ring_muxed does not follow clk_core in scan mode");
        end
        if (dut.divide_count !== held_count) begin
          fail("divide counter moved in scan mode");
        end
        if (ring_rst !== 1'b0 || ring_rst_core !== 1'b0) begin
          fail("ring reset active in scan mode");
        end
        @(posedge clk_core);
        #1;
        if (clk_ring_muxed !== 1'b1) begin
          fail("clk_ring_muxed low after a clk_core edge in scan mode");
        end
      end
      #2;
      for (int k = start; k < start + 22; k++) begin
        if (gate_rose[k] !== '1) begin
          fail($sformatf("scan mode: gates rose %b at edge %0d", gate_rose[k], k - start));
        end
      end
      @(negedge clk_core);
      scan_mode = 1'b0;
      ring_rst_n = 1'b1;
      // Restore a known phase.
      current_l = -1;
      reset_case(16, 3, measured_l, first_div2, first_div4);
    end

    // Ring reset synchronizer latency in each domain.
    begin
      time asserted;
      time seen_ring;
      time seen_core;
      time seen_core_reset;
      wait_edges(3);
      #123;
      asserted = $time;
      ring_rst_n = 1'b0;
      fork
        begin
          @(posedge ring_rst);
          seen_ring = $time;
        end
        begin
          @(posedge ring_rst_core);
          seen_core = $time;
        end
      join
      if (seen_ring - asserted > 2 * RING_PERIOD || seen_ring - asserted < RING_PERIOD) begin
        fail($sformatf("ring_rst rose %0t after ring_rst_n fell", seen_ring - asserted));
      end
      if (seen_core - asserted > 2 * CORE_PERIOD || seen_core - asserted < CORE_PERIOD) begin
        fail($sformatf("ring_rst_core rose %0t after ring_rst_n fell", seen_core - asserted));
      end
      repeat (4) @(posedge clk_ring);
      #777;
      ring_rst_n = 1'b1;
      asserted = $time;
      @(negedge ring_rst);
      if ($time - asserted > 2 * RING_PERIOD) begin
        fail("ring_rst released late");
      end
      // The core reset reaches clk_ring while rst is held long enough. The ring sees the units' reset, which
      // follows rst by two core cycles.
      fork
        begin
          pulse_rst_n(30, unused_s, unused_r0);
        end
        begin
          @(posedge rst);
          asserted = $time;
          @(posedge core_rst_ring);
          seen_core_reset = $time;
          if (seen_core_reset - asserted > 2 * RING_PERIOD + 2 * CORE_PERIOD) begin
            fail("core_rst_ring rose late");
          end
        end
      join
      @(negedge rst);
      wait_edges(2);
      @(negedge clk_core);
      cfg_set = 1'b1;
      @(negedge clk_core);
      cfg_set = 1'b0;
      repeat (3) @(posedge clk_ring);
      if (core_rst_ring !== 1'b0) begin
        fail("core_rst_ring still high after rst ended");
      end
    end

    if (errors == 0) begin
      $display("PASS tb_clock_reset");
    end else begin
      $display("FAIL tb_clock_reset: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL tb_clock_reset: time-out");
    $finish;
  end

endmodule
