// Frames through the sorter and merge tree, checked frame by frame against the events sent in.
module tb_merge_tree;

  parameter int CHUNK_EVENTS = 8;

  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int BUFFER_DEPTH = 3;
  localparam int MAX_FRAMES = 4096;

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
  logic           root_valid;
  logic [66:0]    root_item;
  logic           root_credit = 1'b0;
  logic           frame_done;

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

  merge_tree #(
    .CHUNK_EVENTS (CHUNK_EVENTS),
    .BUFFER_DEPTH (BUFFER_DEPTH)
  ) u_tree (
    .clk_core             (clk_core),
    .half_rst             ({2{rst}}),
    .root_rst             (rst),
    .leaf_load_valid      (leaf_load_valid),
    .leaf_load_stream     (leaf_load_stream),
    .leaf_load_count      (leaf_load_count),
    .leaf_load_events     (leaf_load_events),
    .leaf_first_key_ahead (leaf_first_key_ahead),
    .root_valid           (root_valid),
    .root_item            (root_item),
    .root_credit          (root_credit),
    .frame_done           (frame_done)
  );

  // TEST STATE
  // An expected entry is {offset from the frame start with its sign bit flipped, carried, event}.
  typedef logic [96:0] entry_t;

  entry_t      frame_expected [MAX_FRAMES][$];
  logic [31:0] frame_start [MAX_FRAMES];
  int          cycle = 0;
  int          errors = 0;

  // Settings of the running phase
  int          frames_to_send;
  int          full_chunks;          // every chunk holds CHUNK_EVENTS events
  int          empty_percent;        // chance of an empty chunk
  int          equal_key_percent;    // chance of a key from a small pool
  int          gap_percent;          // chance of an idle cycle before a frame read
  int          stall_percent;        // chance that the consumer takes nothing in a cycle

  // Frame reads
  int          frames_sent;
  int          stream_next;
  int          frame_credits;
  logic [31:0] first_start;

  // Consumer
  logic [66:0] consumer_buffer[$];
  logic        consumer_popped;
  int          frames_checked;
  int          frame_done_count;
  logic        last_emitted;
  entry_t      output_entries[$];
  int          output_items;
  logic        output_empty_token;

  // Throughput and latency
  int          first_emit_cycle;
  int          last_emit_cycle;
  int          emit_cycles;
  int          leaf7_load_cycle;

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

  // FRAME READS
  // Stands in for frame control: two leaf credits, eight streams in eight consecutive cycles.
  task automatic drive_read();
    logic [31:0] start;
    logic [31:0] pool[4];
    logic [7:0]  mask;
    int          count;
    logic [31:0] key;
    logic [63:0] single;

    sort_valid <= 1'b0;
    if (stream_next == 0) begin
      if (frames_sent >= frames_to_send || frame_credits == 0) return;
      if ($urandom_range(0, 99) < gap_percent) return;
      frame_credits--;
      frame_start[frames_sent % MAX_FRAMES] = first_start + 32'(frames_sent * FRAME_TICKS);
      frame_expected[frames_sent % MAX_FRAMES] = {};
    end

    start = frame_start[frames_sent % MAX_FRAMES];
    for (int k = 0; k < 4; k++) begin
      pool[k] = start + $urandom_range(0, 2*FRAME_TICKS - 1) - FRAME_TICKS;
    end
    count = $urandom_range(0, CHUNK_EVENTS);
    if ($urandom_range(0, 1) == 0) count = CHUNK_EVENTS;
    if ($urandom_range(0, 99) < empty_percent) count = 0;
    if (full_chunks != 0) count = CHUNK_EVENTS;

    mask = '0;
    for (int lane = 0; lane < 8; lane++) begin
      sort_events[64*lane +: 64] <= {$urandom, $urandom};
    end
    for (int index = 0; index < count; index++) begin
      int bank;
      bank = (stream_next + index) % CHUNK_EVENTS;
      if ($urandom_range(0, 99) < equal_key_percent) begin
        key = pool[$urandom_range(0, 3)];
      end else if ($urandom_range(0, 4) == 0) begin
        key = start - 32'(1 + $urandom_range(0, FRAME_TICKS - 1));
      end else begin
        key = start + 32'($urandom_range(0, FRAME_TICKS - 1));
      end
      single = {key, 16'($urandom), 16'($urandom_range(1, 65535))};
      sort_events[64*bank +: 64] <= single;
      mask[bank] = 1'b1;
      frame_expected[frames_sent % MAX_FRAMES].push_back(make_entry(start, $signed(key - start) < 0, single));
    end

    sort_valid <= 1'b1;
    sort_stream <= 3'(stream_next);
    sort_mask <= mask;
    sort_frame_start <= start;
    stream_next++;
    if (stream_next == 8) begin
      stream_next = 0;
      frames_sent++;
    end
  endtask

  // CONSUMER
  // Stands in for the egress input buffer: BUFFER_DEPTH entries, one credit returned a cycle
  // after each item leaves.
  task automatic finish_frame();
    int          frame;
    entry_t      want[$];
    frame = frames_checked % MAX_FRAMES;
    want = frame_expected[frame];
    if (want.size() == 0) begin
      if (!output_empty_token || output_items != 1) begin
        $display("ERROR cycle %0d: empty frame %0d gave %0d items", cycle, frames_checked, output_items);
        errors++;
      end
    end else begin
      if (output_empty_token) begin
        $display("ERROR cycle %0d: frame %0d has an empty token among events", cycle, frames_checked);
        errors++;
      end
      want.sort();
      output_entries.sort();
      if (!same_entries(output_entries, want)) begin
        $display("ERROR cycle %0d: frame %0d contents differ (%0d events, %0d expected)", cycle,
                 frames_checked, output_entries.size(), want.size());
        errors++;
      end
    end
    frames_checked++;
    output_entries = {};
    output_items = 0;
    output_empty_token = 1'b0;
  endtask

  task automatic consume_item(logic [66:0] item);
    logic [31:0] start;
    entry_t      entry;
    start = frame_start[frames_checked % MAX_FRAMES];
    output_items++;
    if (item[66]) begin
      output_empty_token = 1'b1;
      if (!item[65]) begin
        $display("ERROR cycle %0d: empty token without last", cycle);
        errors++;
      end
    end else begin
      entry = make_entry(start, item[64], item[63:0]);
      if (output_entries.size() > 0 && entry[96:65] < output_entries[output_entries.size()-1][96:65]) begin
        $display("ERROR cycle %0d: frame %0d out of order", cycle, frames_checked);
        errors++;
      end
      output_entries.push_back(entry);
    end
    if (item[65]) begin
      finish_frame();
    end
  endtask

  task automatic consume();
    root_credit <= consumer_popped;
    consumer_popped = 1'b0;

    if (root_valid) begin
      consumer_buffer.push_back(root_item);
      if (consumer_buffer.size() > BUFFER_DEPTH) begin
        $display("ERROR cycle %0d: root sent without a credit", cycle);
        errors++;
      end
      if (first_emit_cycle < 0) first_emit_cycle = cycle;
      last_emit_cycle = cycle;
      emit_cycles++;
    end

    if (frame_done !== last_emitted) begin
      $display("ERROR cycle %0d: frame_done %0b after last %0b", cycle, frame_done, last_emitted);
      errors++;
    end
    if (frame_done) begin
      frame_done_count++;
      frame_credits++;
    end
    last_emitted = root_valid & root_item[65];

    if (leaf_load_valid && leaf_load_stream == 3'd7 && leaf7_load_cycle < 0) begin
      leaf7_load_cycle = cycle;
    end

    if (consumer_buffer.size() > 0 && $urandom_range(0, 99) >= stall_percent) begin
      consume_item(consumer_buffer.pop_front());
      consumer_popped = 1'b1;
    end
  endtask

  // PHASES
  task automatic run_phase(string name, int frames, int full, int empty, int equal, int gap, int stall);
    int timeout;
    frames_to_send = frames;
    full_chunks = full;
    empty_percent = empty;
    equal_key_percent = equal;
    gap_percent = gap;
    stall_percent = stall;
    frames_sent = 0;
    stream_next = 0;
    frame_credits = 2;
    first_start = $urandom;
    if ($urandom_range(0, 1) == 0) first_start = 32'hFFFF_FFFF - 32'($urandom_range(0, frames * FRAME_TICKS));
    consumer_buffer = {};
    consumer_popped = 1'b0;
    frames_checked = 0;
    frame_done_count = 0;
    last_emitted = 1'b0;
    output_entries = {};
    output_items = 0;
    output_empty_token = 1'b0;
    first_emit_cycle = -1;
    last_emit_cycle = -1;
    emit_cycles = 0;
    leaf7_load_cycle = -1;

    rst <= 1'b1;
    root_credit <= 1'b0;
    sort_valid <= 1'b0;
    repeat (3) @(posedge clk_core);
    rst <= 1'b0;

    timeout = 0;
    while (frames_checked < frames && timeout < frames * 1000 + 100) begin
      @(posedge clk_core);
      cycle++;
      timeout++;
      consume();
      drive_read();
    end
    repeat (8) begin
      @(posedge clk_core);
      cycle++;
      consume();
      drive_read();
    end
    if (frames_checked != frames || frame_done_count != frames) begin
      $display("ERROR phase %s: %0d frames checked, %0d frame_done pulses, %0d sent", name,
               frames_checked, frame_done_count, frames);
      errors++;
    end
    if (consumer_buffer.size() != 0 || root_valid) begin
      $display("ERROR phase %s: items after the last frame", name);
      errors++;
    end
    $display("phase %s: %0d frames, %0d root items in %0d cycles (first at cycle %0d, last at %0d)",
             name, frames_checked, emit_cycles, last_emit_cycle - first_emit_cycle + 1,
             first_emit_cycle, last_emit_cycle);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Full frames back to back, consumer never stalls: one root item every cycle.
    run_phase("full_rate", 40, 1, 0, 10, 0, 0);
    if (emit_cycles != last_emit_cycle - first_emit_cycle + 1) begin
      $display("ERROR full_rate: %0d bubbles at the root", last_emit_cycle - first_emit_cycle + 1 - emit_cycles);
      errors++;
    end
    if (emit_cycles != 40 * 8 * CHUNK_EVENTS) begin
      $display("ERROR full_rate: %0d root items", emit_cycles);
      errors++;
    end
    // Leaf 7 is written at the edge after its load cycle; the root item reaches the egress buffer
    // at the edge after the root emits it.
    $display("latency: leaf 7 written at edge %0d, first root item in the egress buffer at edge %0d",
             leaf7_load_cycle + 1, first_emit_cycle + 1);
    if (first_emit_cycle + 1 - (leaf7_load_cycle + 1) != 3) begin
      $display("ERROR full_rate: first root item %0d cycles after leaf 7 is written",
               first_emit_cycle - leaf7_load_cycle);
      errors++;
    end

    // Random chunks with empty leaves, equal keys, gaps and stalls.
    run_phase("random", 1500, 0, 25, 30, 10, 30);
    run_phase("mostly_empty", 600, 0, 85, 30, 5, 10);
    run_phase("all_empty", 100, 0, 100, 0, 0, 0);
    run_phase("heavy_stall", 400, 0, 10, 50, 0, 80);
    run_phase("equal_keys", 400, 1, 0, 100, 0, 20);

    if (errors == 0) begin
      $display("PASS tb_merge_tree CHUNK_EVENTS=%0d", CHUNK_EVENTS);
    end else begin
      $display("FAIL tb_merge_tree errors=%0d", errors);
    end
    $finish;
  end

endmodule
