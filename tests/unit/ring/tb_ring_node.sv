// Unit bench of ring_node and ring_bridge: packets through a chain of three nodes, registers and snapshots.
`timescale 1ps / 1ps

module tb_ring_node;

  localparam int CORE_PERIOD = 888;
  localparam int RING_PERIOD = 10000;
  localparam int NODES       = 3;
  localparam int LOG_EDGES   = 20000;

  localparam logic [1:0] NOP   = 2'b00;
  localparam logic [1:0] WRITE = 2'b01;
  localparam logic [1:0] READ  = 2'b10;
  localparam logic [1:0] DONE  = 2'b11;

  logic clk_core = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #2711;
    forever #(RING_PERIOD / 2) clk_ring = ~clk_ring;
  end

  // CLOCKS AND RESETS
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
  logic       cfg_valid_first;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (1'b0),
    .cfg_valid      (cfg_valid_first),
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

  // COUNTERS
  // Every counter moves on every clk_core edge, each by its own offset from
  // one base, so a snapshot taken at one edge is seen to be consistent.
  logic [31:0]  count_base;
  logic [255:0] singles;
  logic [255:0] late;
  logic [255:0] carried;
  logic [255:0] dropped;
  logic [31:0]  late_queue_drops;
  logic [31:0]  frames_closed;
  logic [31:0]  beats_out;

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

  // NODE CHAIN
  logic        link_valid [NODES + 1];
  logic [7:0]  link_data [NODES + 1];
  logic        cfg_valid [NODES];
  logic [7:0]  cfg_enable [NODES];
  logic [15:0] cfg_allowance [NODES];
  logic [3:0]  cfg_credits [NODES];
  logic        snapshot_req [NODES];
  int          snapshot_starts [NODES];

  assign cfg_valid_first = cfg_valid[0];

  genvar node;
  generate
    for (node = 0; node < NODES; node++) begin : gen_node
      logic         config_req;
      logic [7:0]   config_hold_enable;
      logic [15:0]  config_hold_allowance;
      logic [3:0]   config_hold_credits;
      logic         config_ack;
      logic         snapshot_ack;
      logic         snapshot_cleared;
      logic [255:0] snapshot_singles;
      logic [255:0] snapshot_late;
      logic [255:0] snapshot_carried;
      logic [255:0] snapshot_dropped;
      logic [31:0]  snapshot_late_queue_drops;
      logic [31:0]  snapshot_frames_closed;
      logic [31:0]  snapshot_beats_out;

      ring_node #(
        .CHUNK_EVENTS (4 + 2 * node)
      ) u_node (
        .clk_ring                  (clk_ring_muxed),
        .ring_rst                  (ring_rst),
        .core_rst_ring             (core_rst_ring),
        .ring_in_valid             (link_valid[node]),
        .ring_in_data              (link_data[node]),
        .ring_out_valid            (link_valid[node + 1]),
        .ring_out_data             (link_data[node + 1]),
        .config_req                (config_req),
        .config_hold_enable        (config_hold_enable),
        .config_hold_allowance     (config_hold_allowance),
        .config_hold_credits       (config_hold_credits),
        .config_ack                (config_ack),
        .snapshot_req              (snapshot_req[node]),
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
        .cfg_valid                 (cfg_valid[node]),
        .cfg_enable                (cfg_enable[node]),
        .cfg_allowance             (cfg_allowance[node]),
        .cfg_credits               (cfg_credits[node]),
        .snapshot_req              (snapshot_req[node]),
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

      initial snapshot_starts[node] = 0;

      always @(snapshot_req[node]) begin
        if (!ring_rst && $time > 0) begin
          snapshot_starts[node]++;
        end
      end
    end
  endgenerate

  typedef logic [5:0][7:0] packet_t;   // byte b in [b]

  function automatic packet_t make_packet(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2,
                                          input logic [7:0] b3, input logic [7:0] b4, input logic [7:0] b5);
    return {b5, b4, b3, b2, b1, b0};
  endfunction

  // RING LOG
  // Each ring edge gets an index, and the bench keeps every link as sampled
  // at that edge.
  int   errors = 0;
  int   ring_edge = 0;
  logic log_valid [NODES + 1][LOG_EDGES];
  logic [7:0] log_data [NODES + 1][LOG_EDGES];
  logic log_ring_rst [LOG_EDGES];

  always @(posedge clk_ring_muxed) begin
    log_ring_rst[ring_edge] = ring_rst;
    for (int n = 0; n <= NODES; n++) begin
      log_valid[n][ring_edge] = link_valid[n];
      log_data[n][ring_edge]  = link_data[n];
    end
    ring_edge++;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR %0t %s", $time, message);
    end
  endtask

  // RING DRIVER
  initial begin
    link_valid[0] = 1'b0;
    link_data[0]  = 8'd0;
  end

  // Drives `count` bytes on consecutive edges and returns the edge index at
  // which the first is sampled.
  task automatic drive_bytes(input packet_t bytes, input int count, output int first_edge);
    for (int b = 0; b < count; b++) begin
      @(posedge clk_ring_muxed);
      #200;
      if (b == 0) begin
        first_edge = ring_edge;
      end
      link_valid[0] = 1'b1;
      link_data[0]  = bytes[b];
    end
  endtask

  task automatic drive_idle(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk_ring_muxed);
      #200;
      link_valid[0] = 1'b0;
      link_data[0]  = 8'h5C;
    end
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(posedge clk_ring_muxed);
    #1;
  endtask

  // Checks that link `to` carries `expected` exactly 2 cycles a node after
  // link `from` carried the packet, and nothing just before or after.
  task automatic expect_bytes(input int from_link, input int to_link, input int first_edge,
                              input packet_t expected, input int count, input string what);
    int edge_out;
    edge_out = first_edge + 2 * (to_link - from_link);
    if (ring_edge <= edge_out + count) begin
      wait_ring(edge_out + count + 1 - ring_edge);
    end
    for (int b = 0; b < count; b++) begin
      if (log_valid[to_link][edge_out + b] !== 1'b1 || log_data[to_link][edge_out + b] !== expected[b]) begin
        fail($sformatf("%s: byte %0d on link %0d is %b/%h, expected 1/%h", what, b, to_link,
                       log_valid[to_link][edge_out + b], log_data[to_link][edge_out + b], expected[b]));
      end
    end
    if (log_valid[to_link][edge_out - 1] !== log_valid[from_link][first_edge - 1]) begin
      fail($sformatf("%s: valid before the packet on link %0d", what, to_link));
    end
  endtask

  // PACKETS
  function automatic logic [7:0] command(input logic [1:0] operation, input int hops);
    return {operation, 6'(hops)};
  endfunction

  // Sends one packet through the chain and returns its data as it leaves
  // the last node. The command and address bytes are checked here.
  task automatic transaction(input logic [1:0] operation, input int hops, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] result);
    packet_t bytes;
    packet_t expected;
    int first_edge;
    int edge_out;
    bytes[0] = command(operation, hops);
    bytes[1] = address;
    for (int b = 0; b < 4; b++) begin
      bytes[2 + b] = data[8 * b +: 8];
    end
    drive_bytes(bytes, 6, first_edge);
    drive_idle(1);
    edge_out = first_edge + 2 * NODES;
    wait_ring(edge_out + 7 - ring_edge);
    expected[0] = bytes[0];
    if (operation == READ || operation == WRITE) begin
      expected[0] = hops < NODES ? command(DONE, 0) : command(operation, hops - NODES);
    end
    expected[1] = address;
    for (int b = 0; b < 6; b++) begin
      if (log_valid[NODES][edge_out + b] !== 1'b1) begin
        fail($sformatf("packet %h %h: byte %0d not valid on the last link", bytes[0], address, b));
      end
    end
    if (log_valid[NODES][edge_out + 6] !== 1'b0 || log_valid[NODES][edge_out - 1] !== 1'b0) begin
      fail($sformatf("packet %h %h: valid around the packet on the last link", bytes[0], address));
    end
    for (int b = 0; b < 2; b++) begin
      if (log_data[NODES][edge_out + b] !== expected[b]) begin
        fail($sformatf("packet %h %h: byte %0d is %h, expected %h", bytes[0], address, b,
                       log_data[NODES][edge_out + b], expected[b]));
      end
    end
    for (int b = 0; b < 4; b++) begin
      result[8 * b +: 8] = log_data[NODES][edge_out + 2 + b];
    end
    if ((operation != READ || hops >= NODES) && result !== data) begin
      fail($sformatf("packet %h %h: data changed to %h", bytes[0], address, result));
    end
    // Each node adds exactly two cycles.
    for (int n = 1; n <= NODES; n++) begin
      if (log_valid[n][first_edge + 2 * n] !== 1'b1 || log_valid[n][first_edge + 2 * n - 1] !== 1'b0) begin
        fail($sformatf("packet %h %h: node %0d latency is not two cycles", bytes[0], address, n - 1));
      end
      if (log_data[n][first_edge + 2 * n + 1] !== address) begin
        fail($sformatf("packet %h %h: address byte moved on link %0d", bytes[0], address, n));
      end
    end
  endtask

  task automatic ring_write(input int node_index, input logic [7:0] address, input logic [31:0] value);
    logic [31:0] unused;
    transaction(WRITE, node_index, address, value, unused);
  endtask

  task automatic ring_read(input int node_index, input logic [7:0] address, output logic [31:0] value);
    transaction(READ, node_index, address, 32'hA5C3_3CA5, value);
  endtask

  task automatic expect_read(input int node_index, input logic [7:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    ring_read(node_index, address, value);
    if (value !== expected) begin
      fail($sformatf("%s: node %0d address %h read %h, expected %h", what, node_index, address, value, expected));
    end
  endtask

  function automatic logic [31:0] allowance_limit(input int node_index);
    return 32'(15 * 512 * (4 + 2 * node_index) - 1);
  endfunction

  // Waits until node's bridge holds the expected configuration.
  task automatic expect_config(input int node_index, input logic [7:0] enable, input logic [15:0] allowance,
                               input logic [3:0] credits, input string what);
    int waited;
    waited = 0;
    while (waited < 10 && !(cfg_valid[node_index] === 1'b1 && cfg_enable[node_index] === enable
                            && cfg_allowance[node_index] === allowance && cfg_credits[node_index] === credits)) begin
      wait_ring(1);
      waited++;
    end
    if (waited == 10) begin
      fail($sformatf("%s: node %0d configuration %b %h %h %h, expected %h %h %h", what, node_index,
                     cfg_valid[node_index], cfg_enable[node_index], cfg_allowance[node_index],
                     cfg_credits[node_index], enable, allowance, credits));
    end
  endtask

  // Reads every status register after a snapshot and checks that all come
  // from one clk_core edge.
  task automatic check_snapshot(input int node_index, output logic [31:0] base);
    logic [31:0] value;
    logic [7:0]  address;
    for (int index = 0; index < 35; index++) begin
      address = index < 32 ? 8'h10 + 8'(index) : 8'h30 + 8'(index - 32);
      ring_read(node_index, address, value);
      if (index == 0) begin
        base = value - counter_offset(0);
      end else if (value !== base + counter_offset(index)) begin
        fail($sformatf("snapshot: address %h read %h, expected %h", address, value, base + counter_offset(index)));
      end
    end
  endtask

  task automatic wait_snapshot_done(input int node_index);
    logic [31:0] status;
    int polls;
    polls = 0;
    status = 32'd1;
    while (status !== 32'd0 && polls < 20) begin
      ring_read(node_index, 8'h05, status);
      polls++;
    end
    if (status !== 32'd0) begin
      fail("snapshot never finished");
    end
  endtask

  // MAIN SEQUENCE
  logic [31:0] value;
  logic [31:0] base;
  logic [31:0] base_next;
  packet_t     packet;
  int          first_edge;
  int          starts_before;
  logic        held_seen;

  initial begin
    drive_idle(1);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(3);
    ring_rst_n = 1'b1;
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_ring(6);

    // Defaults, and ID of each node by hop count.
    for (int n = 0; n < NODES; n++) begin
      expect_read(n, 8'h00, {24'h48534D, 8'(4 + 2 * n)}, "ID");
      expect_read(n, 8'h01, 32'hFF, "ENABLE default");
      expect_read(n, 8'h02, 32'h0, "ALLOWANCE default");
      expect_read(n, 8'h03, 32'h8, "CREDITS default");
      expect_read(n, 8'h04, 32'h0, "SNAPSHOT reads 0");
      expect_read(n, 8'h05, 32'h0, "STATUS idle");
      expect_read(n, 8'h10, 32'h0, "SINGLES[0] before any snapshot");
      expect_read(n, 8'h32, 32'h0, "BEATS_OUT before any snapshot");
      expect_config(n, 8'hFF, 16'd0, 4'd8, "defaults");
    end

    // A read or write with a hop count beyond the ring reaches nobody.
    transaction(READ, 3, 8'h00, 32'h1234_5678, value);
    transaction(WRITE, 5, 8'h01, 32'h0000_0011, value);
    for (int n = 0; n < NODES; n++) begin
      expect_read(n, 8'h01, 32'hFF, "write beyond the ring");
    end

    // No-operation and done packets pass unchanged, whatever their hop count.
    transaction(NOP, 0, 8'h01, 32'h0000_0022, value);
    transaction(NOP, 2, 8'h01, 32'h0000_0022, value);
    transaction(DONE, 0, 8'h01, 32'h0000_0033, value);
    transaction(DONE, 1, 8'h01, 32'h0000_0033, value);
    for (int n = 0; n < NODES; n++) begin
      expect_read(n, 8'h01, 32'hFF, "no operation and done");
    end

    // Writes with hop counts 0 and 2.
    ring_write(0, 8'h01, 32'hFFFF_FF0F);
    ring_write(2, 8'h01, 32'h0000_005A);
    expect_read(0, 8'h01, 32'h0F, "ENABLE hop 0");
    expect_read(1, 8'h01, 32'hFF, "ENABLE untouched");
    expect_read(2, 8'h01, 32'h5A, "ENABLE hop 2");
    expect_config(0, 8'h0F, 16'd0, 4'd8, "ENABLE hop 0");
    expect_config(2, 8'h5A, 16'd0, 4'd8, "ENABLE hop 2");

    // ALLOWANCE keeps bits 15:0 and saturates at 15 frames less one tick.
    for (int n = 0; n < NODES; n++) begin
      ring_write(n, 8'h02, 32'h0000_FFFF);
      expect_read(n, 8'h02, allowance_limit(n), "ALLOWANCE 0xFFFF");
      ring_write(n, 8'h02, allowance_limit(n) + 1);
      expect_read(n, 8'h02, allowance_limit(n), "ALLOWANCE limit + 1");
      ring_write(n, 8'h02, allowance_limit(n));
      expect_read(n, 8'h02, allowance_limit(n), "ALLOWANCE limit");
      expect_config(n, n == 0 ? 8'h0F : n == 2 ? 8'h5A : 8'hFF, 16'(allowance_limit(n)), 4'd8, "ALLOWANCE limit");
      ring_write(n, 8'h02, allowance_limit(n) - 1);
      expect_read(n, 8'h02, allowance_limit(n) - 1, "ALLOWANCE limit - 1");
      ring_write(n, 8'h02, 32'h0001_0005);
      expect_read(n, 8'h02, 32'h5, "ALLOWANCE upper bits");
      ring_write(n, 8'h02, 32'h0);
      expect_read(n, 8'h02, 32'h0, "ALLOWANCE 0");
    end

    // CREDITS keeps bits 3:0 and stores 0 as 1.
    ring_write(1, 8'h03, 32'h0);
    expect_read(1, 8'h03, 32'h1, "CREDITS 0");
    expect_config(1, 8'hFF, 16'd0, 4'd1, "CREDITS 0");
    ring_write(1, 8'h03, 32'hF);
    expect_read(1, 8'h03, 32'hF, "CREDITS 15");
    ring_write(1, 8'h03, 32'h10);
    expect_read(1, 8'h03, 32'h1, "CREDITS 0x10");
    ring_write(1, 8'h03, 32'hF7);
    expect_read(1, 8'h03, 32'h7, "CREDITS 0xF7");
    expect_config(1, 8'hFF, 16'd0, 4'd7, "CREDITS 7");

    // Read-only and unused addresses.
    ring_write(1, 8'h00, 32'h0);
    expect_read(1, 8'h00, {24'h48534D, 8'd6}, "write to ID");
    ring_write(1, 8'h05, 32'h1);
    expect_read(1, 8'h05, 32'h0, "write to STATUS");
    ring_write(1, 8'h10, 32'h1234);
    ring_write(1, 8'h40, 32'h1234);
    ring_write(1, 8'hFF, 32'h1234);
    expect_read(1, 8'h06, 32'h0, "unused 0x06");
    expect_read(1, 8'h0F, 32'h0, "unused 0x0F");
    expect_read(1, 8'h33, 32'h0, "unused 0x33");
    expect_read(1, 8'h40, 32'h0, "unused 0x40");
    expect_read(1, 8'h91, 32'h0, "unused 0x91");
    expect_read(1, 8'hFF, 32'h0, "unused 0xFF");
    expect_read(1, 8'h01, 32'hFF, "ENABLE after ignored writes");

    // Runs shorter than six bytes change no register. Their command byte is
    // handled as for a whole packet, which is all a node can know two cycles in.
    packet = make_packet(command(WRITE, 0), 8'h01, 8'h77, 8'h00, 8'h00, 8'h00);
    for (int count = 1; count < 6; count++) begin
      drive_bytes(packet, count, first_edge);
      drive_idle(1);
      wait_ring(8);
      for (int b = 1; b < count; b++) begin
        if (log_valid[1][first_edge + 2 + b] !== 1'b1 || log_data[1][first_edge + 2 + b] !== packet[b]) begin
          fail($sformatf("short run of %0d: byte %0d changed", count, b));
        end
      end
      if (log_valid[1][first_edge + 2 + count] !== 1'b0) begin
        fail($sformatf("short run of %0d: too many bytes", count));
      end
    end
    expect_read(0, 8'h01, 32'h0F, "short write runs");

    // A short read run is not answered past its end, and the next packet
    // starts at the first valid byte after the gap.
    packet = make_packet(command(READ, 0), 8'h00, 8'h11, 8'h22, 8'h33, 8'h44);
    drive_bytes(packet, 4, first_edge);
    drive_idle(1);
    wait_ring(8);
    if (log_valid[1][first_edge + 6] !== 1'b0) begin
      fail("short read run grew");
    end
    expect_read(0, 8'h00, {24'h48534D, 8'd4}, "read after a short run");

    // Back-to-back packets: a write, then a read of it, with no gap.
    begin
      packet_t first_packet;
      packet_t second_packet;
      packet_t expected;
      int edge_a;
      int edge_b;
      first_packet  = make_packet(command(WRITE, 1), 8'h01, 8'h3C, 8'h00, 8'h00, 8'h00);
      second_packet = make_packet(command(READ, 1), 8'h01, 8'h00, 8'h00, 8'h00, 8'h00);
      drive_bytes(first_packet, 6, edge_a);
      drive_bytes(second_packet, 6, edge_b);
      drive_idle(1);
      expected = make_packet(command(DONE, 0), 8'h01, 8'h3C, 8'h00, 8'h00, 8'h00);
      expect_bytes(0, NODES, edge_a, expected, 6, "back-to-back write");
      expect_bytes(0, NODES, edge_b, expected, 6, "back-to-back read");
      if (edge_b != edge_a + 6) begin
        fail("back-to-back packets were not driven back to back");
      end
    end

    // SNAPSHOT
    // A snapshot copies every counter at one clk_core edge while the
    // counters move on every edge.
    starts_before = snapshot_starts[2];
    ring_write(2, 8'h04, 32'h0);
    wait_snapshot_done(2);
    check_snapshot(2, base);
    if (snapshot_starts[2] != starts_before + 1) begin
      fail("snapshot did not start exactly once");
    end
    if (base == 32'd0) begin
      fail("snapshot base is 0");
    end

    // The snapshot stays put until the next one.
    wait_ring(20);
    check_snapshot(2, base_next);
    if (base_next !== base) begin
      fail("snapshot moved without a request");
    end

    // A snapshot with writes to the configuration around it: the SNAPSHOT
    // write is followed at once by an ENABLE write and then an ALLOWANCE write,
    // and all three take effect.
    begin
      packet_t snapshot_packet;
      packet_t enable_packet;
      packet_t allowance_packet;
      int edges [3];
      snapshot_packet  = make_packet(command(WRITE, 2), 8'h04, 8'h00, 8'h00, 8'h00, 8'h00);
      enable_packet    = make_packet(command(WRITE, 2), 8'h01, 8'hC3, 8'h00, 8'h00, 8'h00);
      allowance_packet = make_packet(command(WRITE, 2), 8'h02, 8'h34, 8'h12, 8'h00, 8'h00);
      starts_before = snapshot_starts[2];
      drive_bytes(snapshot_packet, 6, edges[0]);
      drive_bytes(enable_packet, 6, edges[1]);
      drive_bytes(allowance_packet, 6, edges[2]);
      drive_idle(1);
      wait_snapshot_done(2);
      check_snapshot(2, base_next);
      if (base_next == base || snapshot_starts[2] != starts_before + 1) begin
        fail("snapshot with writes around it did not run once");
      end
      expect_read(2, 8'h01, 32'hC3, "ENABLE written during a snapshot");
      expect_read(2, 8'h02, 32'h1234, "ALLOWANCE written during a snapshot");
      expect_config(2, 8'hC3, 16'h1234, 4'd8, "configuration written during a snapshot");
      base = base_next;
    end

    // A SNAPSHOT write while one is in progress is ignored. The clk_core side
    // is held back here so that the second write lands inside the first.
    starts_before = snapshot_starts[2];
    held_seen = gen_node[2].u_bridge.snapshot_seen;
    force gen_node[2].u_bridge.snapshot_seen = held_seen;
    ring_write(2, 8'h04, 32'h0);
    expect_read(2, 8'h05, 32'h1, "STATUS busy");
    ring_write(2, 8'h04, 32'h0);
    expect_read(2, 8'h05, 32'h1, "STATUS still busy");
    release gen_node[2].u_bridge.snapshot_seen;
    wait_snapshot_done(2);
    if (snapshot_starts[2] != starts_before + 1) begin
      fail($sformatf("SNAPSHOT writes while busy started %0d snapshots", snapshot_starts[2] - starts_before));
    end
    check_snapshot(2, base_next);
    if (base_next == base) begin
      fail("held snapshot did not copy");
    end

    // During a ring reset the ring forwards nothing and the registers return
    // to their defaults. The data path keeps its configuration until the
    // defaults arrive, and the snapshot is kept.
    base = base_next;
    begin
      int reset_edges;
      int first_check;
      first_check = ring_edge;
      fork
        begin
          for (int k = 0; k < 6; k++) begin
            packet = make_packet(command(READ, 0), 8'h00, 8'h00, 8'h00, 8'h00, 8'h00);
            drive_bytes(packet, 6, first_edge);
          end
          drive_idle(1);
        end
        begin
          wait_ring(8);
          @(negedge clk_ring);
          ring_rst_n = 1'b0;
          wait_ring(4);
          @(negedge clk_ring);
          ring_rst_n = 1'b1;
        end
      join
      wait_ring(8);
      reset_edges = 0;
      for (int k = first_check; k < ring_edge - 1; k++) begin
        if (log_ring_rst[k] === 1'b1) begin
          reset_edges++;
          for (int n = 1; n <= NODES; n++) begin
            if (log_valid[n][k + 1] !== 1'b0) begin
              fail($sformatf("ring_out_valid of node %0d high during the ring reset", n - 1));
            end
          end
        end
      end
      if (reset_edges < 4) begin
        fail($sformatf("ring reset lasted %0d edges", reset_edges));
      end
    end
    for (int n = 0; n < NODES; n++) begin
      expect_read(n, 8'h01, 32'hFF, "ENABLE after ring reset");
      expect_read(n, 8'h02, 32'h0, "ALLOWANCE after ring reset");
      expect_read(n, 8'h03, 32'h8, "CREDITS after ring reset");
      expect_config(n, 8'hFF, 16'd0, 4'd8, "defaults after ring reset");
    end
    check_snapshot(2, base_next);
    if (base_next !== base) begin
      fail("ring reset changed the snapshot");
    end

    // rst_n leaves the snapshot registers alone, and every status read gives
    // 0 from then until a snapshot taken after the reset.
    begin
      logic [31:0] held_word;
      held_word = gen_node[2].snapshot_singles[31:0];
      @(negedge clk_core);
      rst_n = 1'b0;
      repeat (16) @(negedge clk_core);
      rst_n = 1'b1;
      wait_ring(3);
      if (gen_node[2].snapshot_singles[31:0] !== held_word) begin
        fail("rst_n changed the snapshot registers");
      end
      for (int index = 0; index < 35; index++) begin
        expect_read(2, index < 32 ? 8'h10 + 8'(index) : 8'h30 + 8'(index - 32), 32'h0, "status read after rst_n");
      end
      wait_ring(40);
      expect_read(0, 8'h10, 32'h0, "SINGLES[0] on node 0 after rst_n");
      expect_read(2, 8'h32, 32'h0, "BEATS_OUT long after rst_n");
      ring_write(2, 8'h04, 32'h0);
      wait_snapshot_done(2);
      check_snapshot(2, base_next);
      if (base_next >= base) begin
        fail($sformatf("snapshot after rst_n has base %h, not below %h", base_next, base));
      end
      expect_read(0, 8'h10, 32'h0, "SINGLES[0] on node 0 with only node 2 copied");
    end

    if (errors == 0) begin
      $display("PASS tb_ring_node");
    end else begin
      $display("FAIL tb_ring_node: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL tb_ring_node: time-out");
    $finish;
  end

endmodule
