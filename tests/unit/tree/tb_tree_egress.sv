// Sorter, merge tree, egress packer and late queue together, checked for frame order, throughput and latency.
module tb_tree_egress;

  parameter int CHUNK_EVENTS = 8;

  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int BUFFER_DEPTH = 3;
  localparam int MAX_FRAMES = 1024;

  logic           clk_core = 1'b0;
  logic           clk_div4;
  logic           rst = 1'b1;
  logic           port_hold = 1'b1;
  logic           cfg_valid = 1'b1;
  logic [3:0]     cfg_credits = 4'd8;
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
  logic           root_credit;
  logic           frame_done;
  logic           late_write_valid = 1'b0;
  logic [63:0]    late_write_data = '0;
  logic           late_full;
  logic           late_read_enable;
  logic           late_empty;
  logic [63:0]    late_read_data;
  logic           out_valid;
  logic [255:0]   out_data;
  logic [3:0]     out_keep;
  logic [3:0]     out_carried;
  logic           out_late;
  logic           out_frame_end;
  logic           out_credit = 1'b0;
  logic           out_phase;
  logic [31:0]    beats_out;

  // CLOCKS
  logic [1:0]     divide_count = '0;
  logic           gate_enable;

  always #1 clk_core = !clk_core;

  always @(posedge clk_core) begin
    divide_count <= rst ? 2'd0 : divide_count + 2'd1;
  end

  always_latch begin
    if (!clk_core) gate_enable = rst | (divide_count == 2'd3);
  end

  assign clk_div4 = clk_core & gate_enable;

  // DESIGN
  bitonic_sorter #(.CHUNK_EVENTS(CHUNK_EVENTS)) u_sorter (
    .clk_core, .rst, .sort_valid, .sort_stream, .sort_mask, .sort_events, .sort_frame_start,
    .leaf_load_valid, .leaf_load_stream, .leaf_load_count, .leaf_load_events, .leaf_first_key_ahead
  );

  merge_tree #(.CHUNK_EVENTS(CHUNK_EVENTS), .BUFFER_DEPTH(BUFFER_DEPTH)) u_tree (
    .clk_core, .half_rst ({2{rst}}), .root_rst (rst), .leaf_load_valid, .leaf_load_stream, .leaf_load_count,
    .leaf_load_events, .leaf_first_key_ahead, .root_valid, .root_item, .root_credit, .frame_done
  );

  egress_pack #(.BUFFER_DEPTH(BUFFER_DEPTH)) u_egress (
    .clk_core, .clk_div4, .rst, .port_hold, .cfg_valid, .cfg_credits,
    .root_valid, .root_item, .root_credit,
    .late_read_enable, .late_empty, .late_read_data,
    .out_valid, .out_data, .out_keep, .out_carried, .out_late, .out_frame_end, .out_credit,
    .out_phase, .beats_out
  );

  late_queue u_late (
    .clk_core, .clk_div4, .rst, .late_write_valid, .late_write_data, .late_full,
    .late_read_enable, .late_empty, .late_read_data
  );

  // TEST STATE
  typedef logic [96:0] entry_t;    // {offset with sign flipped, carried, event}

  entry_t      frame_expected [MAX_FRAMES][$];
  logic [31:0] frame_start [MAX_FRAMES];
  int          errors = 0;
  int          full_chunks;
  int          late_percent;
  int          frames_to_send;
  int          frames_sent;
  int          stream_next;
  int          frame_credits;
  logic [31:0] first_start;
  int          frames_received;
  entry_t      received[$];
  int          late_received;
  int          late_written;
  int          credits_owed;
  logic        inside_frame;
  time         leaf7_time;
  time         valid_time;
  time         start_time;
  time         end_time;
  int          window_events;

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

  // FRAME READS AND LATE WRITES (clk_core)
  always @(posedge clk_core) begin
    if (frame_done) frame_credits++;
    sort_valid <= 1'b0;
    if (!rst && !port_hold && frames_sent < frames_to_send && (stream_next != 0 || frame_credits > 0)) begin
      logic [31:0] start;
      logic [7:0]  mask;
      int          count;
      if (stream_next == 0) begin
        frame_credits--;
        frame_start[frames_sent % MAX_FRAMES] = first_start + 32'(frames_sent * FRAME_TICKS);
        frame_expected[frames_sent % MAX_FRAMES] = {};
      end
      start = frame_start[frames_sent % MAX_FRAMES];
      count = (full_chunks != 0) ? CHUNK_EVENTS : $urandom_range(0, CHUNK_EVENTS);
      mask = '0;
      for (int index = 0; index < count; index++) begin
        int          bank;
        logic [31:0] key;
        logic [63:0] single;
        bank = (stream_next + index) % CHUNK_EVENTS;
        key = start + 32'($urandom_range(0, FRAME_TICKS - 1)) - (($urandom_range(0, 4) == 0) ? 32'(FRAME_TICKS) : 32'd0);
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
    end

    late_write_valid <= 1'b0;
    if (!rst && !late_full && !late_write_valid && $urandom_range(0, 999) < late_percent) begin
      late_write_valid <= 1'b1;
      late_write_data <= {32'(late_written), 32'hCAFE_0000};
      late_written++;
    end

    if (leaf_load_valid && leaf_load_stream == 3'd7 && leaf7_time == 0) leaf7_time = $time;
  end

  // MATCHER (clk_div4)
  task automatic finish_frame();
    entry_t want[$];
    want = frame_expected[frames_received % MAX_FRAMES];
    want.sort();
    received.sort();
    if (!same_entries(received, want)) begin
      $display("ERROR frame %0d: %0d events received, %0d expected or contents differ", frames_received,
               received.size(), want.size());
      errors++;
    end
    received = {};
    frames_received++;
    // Empty frames send nothing, so their turn passes here
    while (frames_received < frames_sent && frame_expected[frames_received % MAX_FRAMES].size() == 0) begin
      frames_received++;
    end
  endtask

  always @(posedge clk_div4) begin
    out_credit <= 1'b0;
    if (credits_owed > 0) begin
      out_credit <= 1'b1;
      credits_owed--;
    end
    if (!rst && out_valid) begin
      credits_owed++;
      if (out_late) begin
        if (inside_frame) begin
          $display("ERROR late beat inside a frame");
          errors++;
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (out_keep[lane]) begin
            if (out_data[64*lane + 32 +: 32] != 32'(late_received)) begin
              $display("ERROR late event %0d out of order", late_received);
              errors++;
            end
            late_received++;
          end
        end
      end else begin
        while (frames_received < frames_sent && frame_expected[frames_received % MAX_FRAMES].size() == 0) begin
          frames_received++;
        end
        if (frames_received == 3 && start_time == 0) start_time = $time;
        for (int lane = 0; lane < 4; lane++) begin
          if (out_keep[lane]) begin
            entry_t entry;
            entry = make_entry(frame_start[frames_received % MAX_FRAMES], out_carried[lane], out_data[64*lane +: 64]);
            if (received.size() > 0 && entry[96:65] < received[received.size()-1][96:65]) begin
              $display("ERROR frame %0d out of order", frames_received);
              errors++;
            end
            received.push_back(entry);
            if (frames_received >= 3 && frames_received <= 34) window_events++;
          end
        end
        inside_frame = !out_frame_end;
        if (out_frame_end) begin
          if (frames_received == 34) end_time = $time;
          finish_frame();
        end
      end
    end
  end

  // out_valid changes just after the clk_div4 edge that loads it
  always @(posedge out_valid) if (valid_time == 0) valid_time = $time;

  // PHASES
  task automatic run_phase(string name, int frames, int full, int late);
    frames_to_send = frames;
    full_chunks = full;
    late_percent = late;
    port_hold <= 1'b1;
    repeat (6) @(posedge clk_core);
    rst <= 1'b1;
    repeat (6) @(posedge clk_core);
    frames_sent = 0;
    stream_next = 0;
    frame_credits = 2;
    first_start = $urandom;
    frames_received = 0;
    received = {};
    late_received = 0;
    late_written = 0;
    credits_owed = 0;
    inside_frame = 1'b0;
    leaf7_time = 0;
    valid_time = 0;
    start_time = 0;
    end_time = 0;
    window_events = 0;
    rst <= 1'b0;
    repeat (9) @(posedge clk_core);
    port_hold <= 1'b0;
    repeat (frames * 200 + 2000) begin
      @(posedge clk_core);
      if (frames_received == frames && late_received == late_written) break;
    end
    late_percent = 0;
    repeat (200) @(posedge clk_core);
    if (frames_received != frames || late_received != late_written) begin
      $display("ERROR phase %s: %0d of %0d frames and %0d of %0d late events received", name,
               frames_received, frames, late_received, late_written);
      errors++;
    end
    $display("phase %s: %0d frames and %0d late events received", name, frames_received, late_received);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    frames_to_send = 0;
    late_percent = 0;

    run_phase("full_frames", 40, 1, 0);
    // leaf7_time is the edge of the load cycle, so the leaf is written one cycle later.
    $display("latency: out_valid %0d cycles after leaf 7 is written",
             (valid_time - leaf7_time) / 2 - 1);
    // The window runs from the first beat of frame 4 to the end of the last beat of frame 35.
    $display("throughput: %0d events from the first beat of frame 4 to the last beat of frame 35 in %0d core cycles, %0d per 1000",
             window_events, (end_time - start_time) / 2 + 4, window_events * 2000 / int'(end_time - start_time + 8));
    if ((valid_time - leaf7_time) / 2 - 1 > 11) begin
      $display("ERROR latency");
      errors++;
    end
    if (window_events != 32 * 8 * CHUNK_EVENTS || window_events * 2000 / int'(end_time - start_time + 8) < 975) begin
      $display("ERROR throughput");
      errors++;
    end

    run_phase("random_frames_and_late", 300, 0, 30);

    if (errors == 0) begin
      $display("PASS tb_tree_egress CHUNK_EVENTS=%0d", CHUNK_EVENTS);
    end else begin
      $display("FAIL tb_tree_egress errors=%0d", errors);
    end
    $finish;
  end

endmodule
