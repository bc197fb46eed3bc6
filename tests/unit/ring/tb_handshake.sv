// Unit bench of the clk_ring to clk_core handshakes under rst_n and ring_rst_n, alone and together.
`timescale 1ps / 1ps

module tb_handshake;

  localparam int CORE_PERIOD = 888;
  localparam int RING_PERIOD = 10000;
  // Reset starts swept, in core cycles after the first byte of a write.
  localparam int RST_FIRST  = 30;
  localparam int RST_LAST   = 120;
  localparam int RING_FIRST = 20;
  localparam int RING_LAST  = 120;

  localparam logic [7:0]  ENABLE_DEFAULT    = 8'hFF;
  localparam logic [15:0] ALLOWANCE_DEFAULT = 16'd0;
  localparam logic [3:0]  CREDITS_DEFAULT   = 4'd8;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #1234;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // DESIGN
  logic [7:0]   clk_div2;
  logic         clk_div4;
  logic         clk_div4_late;
  logic         clk_ring_muxed;
  logic         rst;
  logic         port_hold;
  logic         div2_taken;
  logic         div4_taken;
  logic         in_phase;
  logic         ring_rst;
  logic         ring_rst_core;
  logic         core_rst_ring;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         config_req;
  logic [7:0]   config_hold_enable;
  logic [15:0]  config_hold_allowance;
  logic [3:0]   config_hold_credits;
  logic         config_ack;
  logic         snapshot_req;
  logic         snapshot_ack;
  logic         snapshot_cleared;
  logic         cfg_valid;
  logic [7:0]   cfg_enable;
  logic [15:0]  cfg_allowance;
  logic [3:0]   cfg_credits;
  logic [255:0] singles;
  logic [255:0] late;
  logic [255:0] carried;
  logic [255:0] dropped;
  logic [31:0]  late_queue_drops;
  logic [31:0]  frames_closed;
  logic [31:0]  beats_out;
  logic [255:0] snapshot_singles;
  logic [255:0] snapshot_late;
  logic [255:0] snapshot_carried;
  logic [255:0] snapshot_dropped;
  logic [31:0]  snapshot_late_queue_drops;
  logic [31:0]  snapshot_frames_closed;
  logic [31:0]  snapshot_beats_out;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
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

  ring_node #(
    .CHUNK_EVENTS (8)
  ) u_node (
    .clk_ring                  (clk_ring_muxed),
    .ring_rst                  (ring_rst),
    .core_rst_ring             (core_rst_ring),
    .ring_in_valid             (ring_in_valid),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_data             (ring_out_data),
    .config_req                (config_req),
    .config_hold_enable        (config_hold_enable),
    .config_hold_allowance     (config_hold_allowance),
    .config_hold_credits       (config_hold_credits),
    .config_ack                (config_ack),
    .snapshot_req              (snapshot_req),
    .snapshot_ack              (snapshot_ack),
    .snapshot_cleared          (snapshot_cleared),
    .snapshot_singles          (snapshot_singles),
    .snapshot_late             (snapshot_late),
    .snapshot_carried          (snapshot_carried),
    .snapshot_dropped          (snapshot_dropped),
    .snapshot_late_queue_drops (snapshot_late_queue_drops),
    .snapshot_frames_closed    (snapshot_frames_closed),
    .snapshot_beats_out        (snapshot_beats_out)
  );

  ring_bridge u_bridge (
    .clk_core                  (clk_core),
    .rst                       (rst),
    .ring_rst_core             (ring_rst_core),
    .config_req                (config_req),
    .config_hold_enable        (config_hold_enable),
    .config_hold_allowance     (config_hold_allowance),
    .config_hold_credits       (config_hold_credits),
    .config_ack                (config_ack),
    .cfg_valid                 (cfg_valid),
    .cfg_enable                (cfg_enable),
    .cfg_allowance             (cfg_allowance),
    .cfg_credits               (cfg_credits),
    .snapshot_req              (snapshot_req),
    .snapshot_ack              (snapshot_ack),
    .snapshot_cleared          (snapshot_cleared),
    .singles                   (singles),
    .late                      (late),
    .carried                   (carried),
    .dropped                   (dropped),
    .late_queue_drops          (late_queue_drops),
    .frames_closed             (frames_closed),
    .beats_out                 (beats_out),
    .snapshot_singles          (snapshot_singles),
    .snapshot_late             (snapshot_late),
    .snapshot_carried          (snapshot_carried),
    .snapshot_dropped          (snapshot_dropped),
    .snapshot_late_queue_drops (snapshot_late_queue_drops),
    .snapshot_frames_closed    (snapshot_frames_closed),
    .snapshot_beats_out        (snapshot_beats_out)
  );

  // COUNTERS
  logic [31:0] count_base;

  function automatic logic [31:0] counter_offset(input int index);
    return 32'h01000000 * (index + 1) + 32'(index * 7);
  endfunction

  always_ff @(posedge clk_core) begin
    if (rst) begin
      count_base <= 32'd0;
    end else begin
      count_base <= count_base + 32'd1;
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      singles[32 * s +: 32] = rst ? 32'd0 : count_base + counter_offset(s);
      late[32 * s +: 32]    = rst ? 32'd0 : count_base + counter_offset(8 + s);
      carried[32 * s +: 32] = rst ? 32'd0 : count_base + counter_offset(16 + s);
      dropped[32 * s +: 32] = rst ? 32'd0 : count_base + counter_offset(24 + s);
    end
    late_queue_drops = rst ? 32'd0 : count_base + counter_offset(32);
    frames_closed    = rst ? 32'd0 : count_base + counter_offset(33);
    beats_out        = rst ? 32'd0 : count_base + counter_offset(34);
  end

  // Snapshot register i as the ring reads it.
  function automatic logic [31:0] snapshot_word(input int index);
    if (index < 8) begin
      return snapshot_singles[32 * index +: 32];
    end else if (index < 16) begin
      return snapshot_late[32 * (index - 8) +: 32];
    end else if (index < 24) begin
      return snapshot_carried[32 * (index - 16) +: 32];
    end else if (index < 32) begin
      return snapshot_dropped[32 * (index - 24) +: 32];
    end else if (index == 32) begin
      return snapshot_late_queue_drops;
    end else if (index == 33) begin
      return snapshot_frames_closed;
    end
    return snapshot_beats_out;
  endfunction

  // Every word of the snapshot is from one edge.
  task automatic snapshot_base(output logic [31:0] base, output logic consistent);
    base = snapshot_word(0) - counter_offset(0);
    consistent = 1'b1;
    for (int i = 1; i < 35; i++) begin
      consistent &= snapshot_word(i) === base + counter_offset(i);
    end
  endtask

  // CHECKS IN EVERY CYCLE
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // Configuration changes outside rst, and snapshot changes, are recorded
  // with the resets that the clk_core side saw at that edge.
  logic [27:0] cfg_before;
  logic [27:0] cfg_after;
  logic        rst_before;
  logic        ring_rst_core_before;
  logic        ring_rst_before;
  logic [31:0] snapshot_first_before;
  logic [1119:0] snapshot_before;
  logic        busy_before;
  int          cfg_changes;
  logic [27:0] cfg_change_value [64];
  logic        cfg_change_in_ring_reset [64];
  int          snapshot_changes;
  logic        checks_on = 1'b0;

  always @(posedge clk_core) begin
    cfg_before            = {cfg_enable, cfg_allowance, cfg_credits};
    rst_before            = rst;
    ring_rst_core_before  = ring_rst_core;
    ring_rst_before       = ring_rst;
    snapshot_first_before = snapshot_singles[31:0];
    snapshot_before       = {snapshot_singles, snapshot_late, snapshot_carried, snapshot_dropped,
                             snapshot_late_queue_drops, snapshot_frames_closed, snapshot_beats_out};
    busy_before           = u_node.snapshot_busy;
    #1;
    cfg_after = {cfg_enable, cfg_allowance, cfg_credits};
    if (checks_on) begin
      if ((^{cfg_valid, cfg_after, port_hold, rst, ring_rst, ring_rst_core, core_rst_ring,
                      config_req, config_ack, snapshot_req, snapshot_ack, ring_out_valid}) === 1'bx) begin
        fail($sformatf("control signal unknown: %b %h %b %b %b %b %b %b %b %b %b %b", cfg_valid, cfg_after, port_hold,
                       rst, ring_rst, ring_rst_core, core_rst_ring, config_req, config_ack, snapshot_req,
                       snapshot_ack, ring_out_valid));
      end
      if (!rst_before && cfg_after !== cfg_before) begin
        if (cfg_changes < 64) begin
          cfg_change_value[cfg_changes]         = cfg_after;
          cfg_change_in_ring_reset[cfg_changes] = ring_rst_core_before;
        end
        cfg_changes++;
        if (ring_rst_core_before || ring_rst_before) begin
          fail("configuration captured while the ring was in reset");
        end
      end
      // The node reads the snapshot without a synchronizer, so it may change only while the node waits
      // for the acknowledge.
      if ({snapshot_singles, snapshot_late, snapshot_carried, snapshot_dropped, snapshot_late_queue_drops,
           snapshot_frames_closed, snapshot_beats_out} !== snapshot_before && busy_before !== 1'b1) begin
        fail("snapshot changed while the ring node's snapshot_busy was low");
      end
      if (!rst_before && snapshot_singles[31:0] !== snapshot_first_before) begin
        snapshot_changes++;
        if (ring_rst_core_before || ring_rst_before) begin
          fail("snapshot taken while the ring was in reset");
        end
      end
      if (rst_before && cfg_valid) begin
        fail("cfg_valid high after an edge in rst");
      end
      if (!port_hold && !cfg_valid) begin
        fail("port open without a configuration");
      end
    end
  end

  // TRANSFER PERIOD
  time last_request = 0;
  time shortest_transfer = 0;
  time longest_transfer = 0;

  always @(config_req) begin
    if (checks_on && !ring_rst && last_request != 0) begin
      if (shortest_transfer == 0 || $time - last_request < shortest_transfer) begin
        shortest_transfer = $time - last_request;
      end
      if ($time - last_request > longest_transfer && $time - last_request < 10 * RING_PERIOD) begin
        longest_transfer = $time - last_request;
      end
    end
    last_request = $time;
  end

  // RING DRIVER
  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'd0;
  end

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring_muxed);
    #1;
  endtask

  // Sends one packet with hop count 0 and returns what leaves the node. Byte
  // 0 is sampled at edge e and leaves on ring_out at edge e + 1.
  task automatic ring_packet(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result, output logic [7:0] command_out);
    logic [7:0] bytes [6];
    logic [7:0] seen [6];
    bytes[0] = {operation, 6'd0};
    bytes[1] = address;
    for (int b = 0; b < 4; b++) begin
      bytes[2 + b] = data[8 * b +: 8];
    end
    fork
      begin
        for (int b = 0; b < 6; b++) begin
          @(posedge clk_ring_muxed);
          #200;
          ring_in_valid = 1'b1;
          ring_in_data  = bytes[b];
        end
        @(posedge clk_ring_muxed);
        #200;
        ring_in_valid = 1'b0;
      end
      begin
        @(posedge clk_ring_muxed);
        @(posedge clk_ring_muxed);
        for (int b = 0; b < 6; b++) begin
          @(posedge clk_ring_muxed);
          #1;
          seen[b] = ring_out_data;
          if (!ring_out_valid) begin
            fail("packet not forwarded");
          end
        end
      end
    join
    command_out = seen[0];
    result = {seen[5], seen[4], seen[3], seen[2]};
  endtask

  // Packets with no check, for traffic that a reset may cut.
  task automatic ring_traffic(input logic [1:0] operation, input logic [7:0] address, input logic [31:0] data);
    for (int b = 0; b < 6; b++) begin
      @(posedge clk_ring_muxed);
      #200;
      ring_in_valid = 1'b1;
      ring_in_data  = b == 0 ? {operation, 6'd0} : b == 1 ? address : data[8 * (b - 2) +: 8];
    end
    @(posedge clk_ring_muxed);
    #200;
    ring_in_valid = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    logic [7:0]  command_out;
    ring_packet(2'b01, address, value, unused, command_out);
    if (command_out !== 8'hC0) begin
      fail($sformatf("write to %h not done", address));
    end
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value);
    logic [7:0] command_out;
    ring_packet(2'b10, address, 32'h0, value, command_out);
    if (command_out !== 8'hC0) begin
      fail($sformatf("read of %h not done", address));
    end
  endtask

  task automatic wait_config(input logic [27:0] expected, input string what);
    int waited;
    waited = 0;
    while (waited < 200 && !(cfg_valid === 1'b1 && {cfg_enable, cfg_allowance, cfg_credits} === expected)) begin
      @(posedge clk_core);
      #2;
      waited++;
    end
    if (waited == 200) begin
      fail($sformatf("%s: configuration %h, expected %h", what, {cfg_enable, cfg_allowance, cfg_credits}, expected));
    end
  endtask

  task automatic wait_snapshot_idle(input string what);
    logic [31:0] status;
    int polls;
    status = 32'd1;
    polls = 0;
    while (status !== 32'd0 && polls < 10) begin
      ring_read(8'h05, status);
      polls++;
    end
    if (status !== 32'd0) begin
      fail($sformatf("%s: snapshot stuck busy", what));
    end
  endtask

  // RESETS
  // rst_n is held low for the minimum of 16 cycles, ring_rst_n for the
  // minimum of 4 clk_ring cycles.
  task automatic pulse_rst_n();
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (16) @(negedge clk_core);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_rst_n(input int offset);
    #(offset);
    ring_rst_n = 1'b0;
    #(4 * RING_PERIOD);
    ring_rst_n = 1'b1;
  endtask

  task automatic wait_ports_open(input string what);
    int waited;
    waited = 0;
    while (port_hold !== 1'b0 && waited < 400) begin
      @(posedge clk_core);
      #2;
      waited++;
    end
    if (port_hold !== 1'b0) begin
      fail($sformatf("%s: ports never opened", what));
    end
  endtask

  function automatic logic [27:0] config_word(input logic [7:0] enable, input logic [15:0] allowance,
                                              input logic [3:0] credits);
    return {enable, allowance, credits};
  endfunction

  // MAIN SEQUENCE
  logic [31:0] value;
  logic [27:0] old_config;
  logic [27:0] new_config;
  logic [27:0] default_config;
  logic        consistent;
  logic [31:0] base_before;
  logic [31:0] base_after;
  int          seed = 7;
  int          taken_before_ring_reset = 0;
  int          taken_before_rst = 0;
  int          snapshot_taken_before_ring_reset = 0;
  int          snapshot_taken_before_rst = 0;
  int          snapshot_taken_after_rst = 0;
  int          snapshot_kept = 0;
  int          opened_with_new = 0;

  initial begin
    default_config = config_word(ENABLE_DEFAULT, ALLOWANCE_DEFAULT, CREDITS_DEFAULT);

    // Power-up: both resets together from an unknown state.
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(3 * RING_PERIOD);
    ring_rst_n = 1'b1;
    pulse_rst_n();
    wait_ports_open("power-up");
    wait_config(default_config, "power-up");
    wait_ring(2);
    checks_on = 1'b1;

    // The sweeps below start a reset d core cycles after the ring write
    // that begins a transfer. The window runs from before the write takes
    // effect to after the clk_core side has taken the transfer, so the reset
    // meets every cycle of it.

    $display("%0t start: configuration, rst_n alone", $time);
    // CONFIGURATION, rst_n ALONE
    // The ring registers are kept, and the ports open only with them applied
    // again.
    for (int d = RST_FIRST; d < RST_LAST; d++) begin
      old_config = config_word(8'(d * 37 + 1), 16'(d * 401), 4'(d % 15 + 1));
      ring_write(8'h01, {24'd0, old_config[27:20]});
      ring_write(8'h02, {16'd0, old_config[19:4]});
      ring_write(8'h03, {28'd0, old_config[3:0]});
      wait_config(old_config, "before rst_n");
      new_config = {8'(~old_config[27:20]), old_config[19:0]};
      cfg_changes = 0;
      fork
        ring_traffic(2'b01, 8'h01, {24'd0, new_config[27:20]});
        begin
          @(posedge clk_ring_muxed);
          repeat (d) @(negedge clk_core);
          pulse_rst_n();
          if (cfg_changes > 0 && cfg_change_value[0] === new_config) begin
            taken_before_rst++;
          end
          @(negedge rst);
          if (cfg_valid !== 1'b0 || port_hold !== 1'b1) begin
            fail($sformatf("rst_n at %0d: configuration valid or ports open as rst ended", d));
          end
        end
      join
      // The ports open with the registers as the ring held them when the
      // transfer started, so the write may land before or after.
      wait_ports_open($sformatf("rst_n at %0d", d));
      if ({cfg_enable, cfg_allowance, cfg_credits} === new_config) begin
        opened_with_new++;
      end else if ({cfg_enable, cfg_allowance, cfg_credits} !== old_config) begin
        fail($sformatf("rst_n at %0d: ports opened with %h, ring held %h then %h", d,
                       {cfg_enable, cfg_allowance, cfg_credits}, old_config, new_config));
      end
      wait_config(new_config, $sformatf("after rst_n at %0d", d));
    end

    $display("%0t start: configuration, ring_rst_n alone", $time);
    // CONFIGURATION, ring_rst_n ALONE
    // The data path may take the new value, and otherwise keeps the old one
    // until the defaults arrive after the ring reset.
    for (int d = RING_FIRST; d < RING_LAST; d++) begin
      old_config = config_word(8'(d * 5 + 2), 16'(d * 77 + 9), 4'(d % 13 + 2));
      ring_write(8'h01, {24'd0, old_config[27:20]});
      ring_write(8'h02, {16'd0, old_config[19:4]});
      ring_write(8'h03, {28'd0, old_config[3:0]});
      wait_config(old_config, "before ring_rst_n");
      new_config = {8'(~old_config[27:20]), old_config[19:0]};
      cfg_changes = 0;
      fork
        ring_traffic(2'b01, 8'h01, {24'd0, new_config[27:20]});
        begin
          @(posedge clk_ring_muxed);
          repeat (d) @(negedge clk_core);
          pulse_ring_rst_n($unsigned($random(seed)) % CORE_PERIOD);
        end
      join
      wait_config(default_config, $sformatf("ring_rst_n at %0d", d));
      if (cfg_valid !== 1'b1 || port_hold !== 1'b0) begin
        fail($sformatf("ring_rst_n at %0d: cfg_valid dropped or ports held", d));
      end
      for (int c = 0; c < cfg_changes && c < 64; c++) begin
        if (cfg_change_value[c] !== new_config && cfg_change_value[c] !== default_config) begin
          fail($sformatf("ring_rst_n at %0d: configuration took %h", d, cfg_change_value[c]));
        end
      end
      if (cfg_changes > 0 && cfg_change_value[0] === new_config) begin
        taken_before_ring_reset++;
      end
      if (cfg_changes > 2) begin
        fail($sformatf("ring_rst_n at %0d: %0d captures", d, cfg_changes));
      end
      ring_read(8'h01, value);
      if (value !== {24'd0, ENABLE_DEFAULT}) begin
        fail($sformatf("ring_rst_n at %0d: ENABLE reads %h after the ring reset", d, value));
      end
    end

    $display("%0t start: snapshot, rst_n alone", $time);
    // SNAPSHOT, rst_n ALONE
    // The handshake finishes. rst_n leaves the snapshot registers alone, so
    // they keep the last copy or take a whole one before rst or after it
    // ends. Status reads give 0 after rst_n until a copy taken after it.
    for (int d = RST_FIRST; d < RST_LAST; d++) begin
      ring_write(8'h04, 32'h0);
      wait_snapshot_idle("before rst_n");
      snapshot_base(base_before, consistent);
      if (!consistent || base_before == 32'd0) begin
        fail($sformatf("snapshot before rst_n at %0d not consistent", d));
      end
      snapshot_changes = 0;
      fork
        ring_traffic(2'b01, 8'h04, 32'h0);
        begin
          @(posedge clk_ring_muxed);
          repeat (d) @(negedge clk_core);
          pulse_rst_n();
          if (snapshot_changes > 0) begin
            snapshot_taken_before_rst++;
          end
        end
      join
      wait_ports_open($sformatf("snapshot, rst_n at %0d", d));
      wait_snapshot_idle($sformatf("rst_n at %0d", d));

      // The counters start again from 0 after rst, so a copy taken after it has the smaller base
      snapshot_base(base_after, consistent);
      if (!consistent) begin
        fail($sformatf("snapshot after rst_n at %0d: base %h is not from one edge", d, base_after));
      end
      if (base_after == base_before) begin
        snapshot_kept++;
      end else if (base_after < base_before) begin
        snapshot_taken_after_rst++;
      end
      ring_read(8'h10, value);
      if (base_after < base_before && value !== snapshot_word(0)) begin
        fail($sformatf("rst_n at %0d: SINGLES[0] reads %h after a snapshot taken after rst, expected %h", d, value,
                       snapshot_word(0)));
      end else if (base_after >= base_before && value !== 32'd0) begin
        fail($sformatf("rst_n at %0d: SINGLES[0] reads %h with no snapshot since rst", d, value));
      end
    end

    $display("%0t start: snapshot, ring_rst_n alone", $time);
    // SNAPSHOT, ring_rst_n ALONE
    // The snapshot is either kept or taken whole, and the next one works.
    for (int d = RING_FIRST; d < RING_LAST; d++) begin
      ring_write(8'h04, 32'h0);
      wait_snapshot_idle("before ring_rst_n");
      snapshot_base(base_before, consistent);
      fork
        ring_traffic(2'b01, 8'h04, 32'h0);
        begin
          @(posedge clk_ring_muxed);
          repeat (d) @(negedge clk_core);
          pulse_ring_rst_n($unsigned($random(seed)) % CORE_PERIOD);
        end
      join
      wait_ring(6);
      snapshot_base(base_after, consistent);
      if (!consistent) begin
        fail($sformatf("snapshot after ring_rst_n at %0d not consistent", d));
      end
      if (base_after != base_before) begin
        snapshot_taken_before_ring_reset++;
      end
      ring_read(8'h05, value);
      if (value !== 32'd0) begin
        fail($sformatf("STATUS after ring_rst_n at %0d is %h", d, value));
      end
      ring_write(8'h04, 32'h0);
      wait_snapshot_idle($sformatf("after ring_rst_n at %0d", d));
      snapshot_base(base_after, consistent);
      if (!consistent || base_after == base_before) begin
        fail($sformatf("snapshot after ring_rst_n at %0d did not run", d));
      end
    end

    $display("%0t start: both resets", $time);
    // BOTH RESETS
    // rst_n and ring_rst_n start in random order and distance while the ring
    // carries traffic.
    for (int i = 0; i < 16; i++) begin
      ring_write(8'h01, 32'(i + 16));
      ring_write(8'h03, 32'(i % 7 + 1));
      fork
        begin
          for (int k = 0; k < 8; k++) begin
            ring_traffic(2'b01, 8'h02, 32'(i * 99 + k));
            ring_traffic(2'b01, 8'h04, 32'h0);
            ring_traffic(2'b10, 8'h10, 32'h0);
          end
        end
        begin
          #($unsigned($random(seed)) % (3 * RING_PERIOD));
          pulse_rst_n();
        end
        begin
          pulse_ring_rst_n($unsigned($random(seed)) % (3 * RING_PERIOD));
        end
      join
      wait_ports_open($sformatf("both resets %0d", i));
      begin
        logic [31:0] enable;
        logic [31:0] allowance;
        logic [31:0] credits;
        ring_read(8'h01, enable);
        ring_read(8'h02, allowance);
        ring_read(8'h03, credits);
        if (enable !== 32'hFF || credits !== 32'h8) begin
          fail($sformatf("both resets %0d: ring registers %h %h after the ring reset", i, enable, credits));
        end
        wait_config(config_word(enable[7:0], allowance[15:0], credits[3:0]), $sformatf("both resets %0d", i));
      end
      wait_snapshot_idle($sformatf("both resets %0d", i));
      cfg_changes = 0;
    end

    $display("%0t start: first cycle after a ring reset", $time);
    // FIRST CYCLE AFTER A RING RESET
    // A read whose command byte is sampled at the first edge out of reset.
    begin
      logic [7:0] bytes [6];
      logic [7:0] seen [6];
      bytes = '{8'h80, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
      ring_rst_n = 1'b0;
      wait_ring(4);
      ring_rst_n = 1'b1;
      @(negedge ring_rst);
      #200;
      fork
        begin
          for (int b = 0; b < 6; b++) begin
            ring_in_valid = 1'b1;
            ring_in_data  = bytes[b];
            @(posedge clk_ring_muxed);
            #200;
          end
          ring_in_valid = 1'b0;
        end
        begin
          @(posedge ring_out_valid);
          #1;
          seen[0] = ring_out_data;
          for (int b = 1; b < 6; b++) begin
            @(posedge clk_ring_muxed);
            #1;
            seen[b] = ring_out_data;
          end
        end
      join
      if (seen[0] !== 8'hC0 || {seen[5], seen[4], seen[3], seen[2]} !== 32'h48534D08) begin
        fail("read in the first cycle after the ring reset");
      end
      wait_config(default_config, "first cycle after ring reset");
    end

    $display("configuration transfer every %0d to %0d ps", shortest_transfer, longest_transfer);
    $display("rst_n sweep: new value taken before rst in %0d of %0d", taken_before_rst, RST_LAST - RST_FIRST);
    $display("ring_rst_n sweep: new value taken before the ring reset in %0d of %0d", taken_before_ring_reset,
             RING_LAST - RING_FIRST);
    $display("rst_n sweep: ports opened with the new value in %0d of %0d", opened_with_new, RST_LAST - RST_FIRST);
    $display("rst_n snapshot sweep: snapshot taken before rst in %0d, after rst in %0d, kept in %0d, of %0d",
             snapshot_taken_before_rst, snapshot_taken_after_rst, snapshot_kept, RST_LAST - RST_FIRST);
    $display("ring_rst_n snapshot sweep: snapshot taken before the ring reset in %0d of %0d",
             snapshot_taken_before_ring_reset, RING_LAST - RING_FIRST);
    if (taken_before_rst == 0 || taken_before_rst == RST_LAST - RST_FIRST
        || taken_before_ring_reset == 0 || taken_before_ring_reset == RING_LAST - RING_FIRST
        || snapshot_taken_before_rst == 0 || snapshot_taken_after_rst == 0 || snapshot_kept == 0
        || opened_with_new == 0 || opened_with_new == RST_LAST - RST_FIRST
        || snapshot_taken_before_ring_reset == 0 || snapshot_taken_before_ring_reset == RING_LAST - RING_FIRST) begin
      fail("a sweep did not reach both sides of a transfer");
    end
    if (errors == 0) begin
      $display("PASS tb_handshake");
    end else begin
      $display("FAIL tb_handshake: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL tb_handshake: time-out");
    $finish;
  end

endmodule
