// Random chunks through the bitonic sorter, checked for order, contents, carried bits and latency.
module tb_bitonic_sorter;

  parameter int CHUNK_EVENTS = 8;
  parameter int CHUNKS = 20000;

  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int LATENCY = 4;

  logic           clk_core = 1'b0;
  logic           rst = 1'b1;
  logic           sort_valid = 1'b0;
  logic [2:0]     sort_stream = '0;
  logic [7:0]     sort_mask = '0;
  logic [511:0]   sort_events = '0;
  logic [31:0]    sort_frame_start = '0;
  logic           leaf_load_valid;
  logic [2:0]     leaf_load_stream;
  logic [3:0]     leaf_load_count;
  logic [519:0]   leaf_load_events;
  logic [31:0]    leaf_first_key_ahead;
  logic [31:0]    key_ahead_before = '0;    // leaf_first_key_ahead in the cycle before

  always #1 clk_core = !clk_core;

  bitonic_sorter #(.CHUNK_EVENTS(CHUNK_EVENTS)) u_sorter (
    .clk_core             (clk_core),
    .rst                  (rst),
    .sort_valid           (sort_valid),
    .sort_stream          (sort_stream),
    .sort_mask            (sort_mask),
    .sort_events          (sort_events),
    .sort_frame_start     (sort_frame_start),
    .leaf_load_valid      (leaf_load_valid),
    .leaf_load_stream     (leaf_load_stream),
    .leaf_load_count      (leaf_load_count),
    .leaf_load_events     (leaf_load_events),
    .leaf_first_key_ahead (leaf_first_key_ahead)
  );

  // EXPECTED RESULTS
  // Each entry is {offset from the frame start with its sign bit flipped, carried, event}, so a
  // plain numeric sort gives the serial order.
  typedef logic [96:0] entry_t;
  typedef struct {
    int        cycle;
    logic [2:0] stream;
    logic [31:0] start;
    entry_t    entries[$];
  } chunk_t;

  chunk_t expected[$];
  int     cycle = 0;
  int     errors = 0;
  int     checked = 0;

  function automatic entry_t make_entry(logic [31:0] start, logic carried, logic [63:0] single);
    logic [31:0] offset;
    offset = single[63:32] - start;
    return {offset ^ 32'h8000_0000, carried, single};
  endfunction

  function automatic bit same_entries(const ref entry_t first[$], const ref entry_t second[$]);
    if (first.size() != second.size()) return 1'b0;
    foreach (first[index]) begin
      if (first[index] !== second[index]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic drive_chunk(input bit valid);
    chunk_t      chunk;
    logic [31:0] start;
    int          count;
    int          stream;
    logic [31:0] pool[4];
    logic [63:0] single;

    start = $urandom;
    if ($urandom_range(0, 3) == 0) begin
      start = 32'hFFFF_F000 + $urandom_range(0, 8191);
    end
    stream = $urandom_range(0, 7);
    count = $urandom_range(0, CHUNK_EVENTS);
    if ($urandom_range(0, 3) == 0) count = CHUNK_EVENTS;
    for (int k = 0; k < 4; k++) begin
      pool[k] = start + $urandom_range(0, 2*FRAME_TICKS - 1) - FRAME_TICKS;
    end

    sort_valid <= valid;
    sort_stream <= 3'(stream);
    sort_frame_start <= start;
    chunk.cycle = cycle;
    chunk.stream = 3'(stream);
    chunk.start = start;
    chunk.entries = {};

    for (int lane = 0; lane < 8; lane++) begin
      single = {$urandom, $urandom};
      sort_events[64*lane +: 64] <= single;
    end
    sort_mask <= 8'($urandom);
    if (valid) begin
      logic [7:0] mask;
      mask = '0;
      for (int index = 0; index < count; index++) begin
        int bank;
        logic [31:0] key;
        bank = (stream + index) % CHUNK_EVENTS;
        case ($urandom_range(0, 3))
          0:       key = pool[$urandom_range(0, 3)];
          1:       key = start - 32'(1 + $urandom_range(0, FRAME_TICKS - 1));
          default: key = start + 32'($urandom_range(0, FRAME_TICKS - 1));
        endcase
        single = {key, 16'($urandom), 16'($urandom_range(1, 65535))};
        sort_events[64*bank +: 64] <= single;
        mask[bank] = 1'b1;
        chunk.entries.push_back(make_entry(start, $signed(key - start) < 0, single));
      end
      sort_mask <= mask;
      expected.push_back(chunk);
    end
  endtask

  // STIMULUS AND CHECK
  // One clocked process: it checks the outputs of the cycle that ends at this edge, then drives
  // the inputs for the next cycle.
  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    repeat (4) @(posedge clk_core);
    rst <= 1'b0;
    for (int chunk = 0; chunk < CHUNKS + LATENCY + 2; chunk++) begin
      @(posedge clk_core);
      cycle++;
      check_outputs();
      if (chunk < CHUNKS) begin
        drive_chunk($urandom_range(0, 7) != 0);
      end else begin
        sort_valid <= 1'b0;
      end
    end
    if (expected.size() != 0) begin
      $display("ERROR %0d chunks never left the sorter", expected.size());
      errors++;
    end
    if (checked < CHUNKS / 2) begin
      $display("ERROR only %0d chunks checked", checked);
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_bitonic_sorter CHUNK_EVENTS=%0d chunks=%0d", CHUNK_EVENTS, checked);
    end else begin
      $display("FAIL tb_bitonic_sorter errors=%0d", errors);
    end
    $finish;
  end

  task automatic check_outputs();
    // The leaves use the first key in place of lane 0 of the load, so the two must agree at every load.
    // Between loads the bench drives keys far apart, for which no lane need sort first.
    if (leaf_load_valid && leaf_load_events[63:32] !== key_ahead_before) begin
      $display("ERROR cycle %0d: first key %08x a cycle ahead, lane 0 holds %08x", cycle, key_ahead_before,
               leaf_load_events[63:32]);
      errors++;
    end
    key_ahead_before = leaf_first_key_ahead;

    if (leaf_load_valid) begin
      chunk_t chunk;
      entry_t seen[$];
      entry_t want[$];
      if (expected.size() == 0) begin
        $display("ERROR cycle %0d: unexpected leaf load", cycle);
        errors++;
      end else begin
        chunk = expected.pop_front();
        if (cycle - chunk.cycle != LATENCY) begin
          $display("ERROR cycle %0d: latency %0d", cycle, cycle - chunk.cycle);
          errors++;
        end
        if (leaf_load_stream != chunk.stream || int'(leaf_load_count) != chunk.entries.size()) begin
          $display("ERROR cycle %0d: stream %0d count %0d, expected %0d %0d", cycle,
                   leaf_load_stream, leaf_load_count, chunk.stream, chunk.entries.size());
          errors++;
        end
        for (int lane = 0; lane < int'(leaf_load_count) && lane < CHUNK_EVENTS; lane++) begin
          logic [64:0] stored;
          stored = leaf_load_events[65*lane +: 65];
          seen.push_back(make_entry(chunk.start, stored[64], stored[63:0]));
          if (lane > 0 && seen[lane][96:65] < seen[lane-1][96:65]) begin
            $display("ERROR cycle %0d: lane %0d out of order", cycle, lane);
            errors++;
          end
        end
        want = chunk.entries;
        want.sort();
        seen.sort();
        if (!same_entries(seen, want)) begin
          $display("ERROR cycle %0d: contents differ", cycle);
          errors++;
        end
        checked++;
      end
    end
  endtask

endmodule
