// Four-state run of the sorter, tree, egress and late queue, checking control outputs after reset and frame order.
module tb_four_state;

  parameter int CHUNK_EVENTS = 8;
  parameter int FRAMES = 12;
  parameter int LATE_EVENTS = 10;

  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;

  logic           clk_core = 1'b0;
  logic           clk_div4;
  logic           rst = 1'b1;
  logic           port_hold = 1'b1;
  logic           cfg_valid = 1'b0;
  logic [3:0]     cfg_credits = 4'd6;
  logic           sort_valid = 1'b0;
  logic [2:0]     sort_stream = '0;
  logic [7:0]     sort_mask = '0;
  logic [511:0]   sort_events;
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

  always @* begin
    if (!clk_core) gate_enable = rst | (divide_count == 2'd3);
  end

  assign clk_div4 = clk_core & gate_enable;

  // DESIGN
  bitonic_sorter #(.CHUNK_EVENTS(CHUNK_EVENTS)) u_sorter (
    .clk_core (clk_core), .rst (rst), .sort_valid (sort_valid), .sort_stream (sort_stream),
    .sort_mask (sort_mask), .sort_events (sort_events), .sort_frame_start (sort_frame_start),
    .leaf_load_valid (leaf_load_valid), .leaf_load_stream (leaf_load_stream),
    .leaf_load_count (leaf_load_count), .leaf_load_events (leaf_load_events),
    .leaf_first_key_ahead (leaf_first_key_ahead)
  );

  merge_tree #(.CHUNK_EVENTS(CHUNK_EVENTS)) u_tree (
    .clk_core (clk_core), .half_rst ({2{rst}}), .root_rst (rst), .leaf_load_valid (leaf_load_valid),
    .leaf_load_stream (leaf_load_stream), .leaf_load_count (leaf_load_count),
    .leaf_load_events (leaf_load_events), .leaf_first_key_ahead (leaf_first_key_ahead),
    .root_valid (root_valid), .root_item (root_item),
    .root_credit (root_credit), .frame_done (frame_done)
  );

  egress_pack u_egress (
    .clk_core (clk_core), .clk_div4 (clk_div4), .rst (rst), .port_hold (port_hold),
    .cfg_valid (cfg_valid), .cfg_credits (cfg_credits), .root_valid (root_valid),
    .root_item (root_item), .root_credit (root_credit), .late_read_enable (late_read_enable),
    .late_empty (late_empty), .late_read_data (late_read_data), .out_valid (out_valid),
    .out_data (out_data), .out_keep (out_keep), .out_carried (out_carried), .out_late (out_late),
    .out_frame_end (out_frame_end), .out_credit (out_credit), .out_phase (out_phase),
    .beats_out (beats_out)
  );

  late_queue u_late (
    .clk_core (clk_core), .clk_div4 (clk_div4), .rst (rst), .late_write_valid (late_write_valid),
    .late_write_data (late_write_data), .late_full (late_full), .late_read_enable (late_read_enable),
    .late_empty (late_empty), .late_read_data (late_read_data)
  );

  // CONTROL OUTPUTS KNOWN
  // Checked from the fourth core edge of reset on. Event lanes of invalid sorter inputs are left
  // unknown on purpose, so data buses are not checked.
  int errors = 0;
  int reset_edges = 0;

  always @(posedge clk_core) begin
    if (rst) reset_edges = reset_edges + 1;
    if (reset_edges >= 4) begin
      if ($isunknown({leaf_load_valid, leaf_load_stream, leaf_load_count, root_valid, root_credit,
                      frame_done, late_full, late_empty, late_read_enable, out_valid, out_keep,
                      out_carried, out_late, out_frame_end, out_phase, beats_out})) begin
        $display("ERROR time %0t: unknown control output", $time);
        errors = errors + 1;
      end
      if (root_valid === 1'b1 && $isunknown(root_item[66:65])) begin
        $display("ERROR time %0t: unknown root item flags", $time);
        errors = errors + 1;
      end
    end
  end

  // FRAME READS AND LATE WRITES
  int          frames_sent = 0;
  int          stream_next = 0;
  int          credits = 2;
  int          late_sent = 0;
  logic [31:0] key_sum [FRAMES];

  initial begin
    for (int frame = 0; frame < FRAMES; frame++) key_sum[frame] = '0;
  end

  always @(posedge clk_core) begin
    if (frame_done) credits = credits + 1;
    sort_valid <= 1'b0;
    if (!port_hold && frames_sent < FRAMES && (stream_next != 0 || credits > 0)) begin
      logic [31:0] start;
      int          count;
      logic [7:0]  mask;
      if (stream_next == 0) credits = credits - 1;
      start = 32'hFFFF_8000 + 32'(frames_sent * FRAME_TICKS);
      count = (frames_sent % 3 == 1) ? stream_next % (CHUNK_EVENTS + 1) : CHUNK_EVENTS;
      if (frames_sent == 5) count = 0;
      mask = '0;
      sort_events <= 'x;
      for (int index = 0; index < count; index++) begin
        logic [31:0] key;
        int bank;
        bank = (stream_next + index) % CHUNK_EVENTS;
        key = start + 32'((stream_next * 977 + index * 1511 + frames_sent * 31) % FRAME_TICKS);
        sort_events[64*bank +: 64] <= {key, 16'(stream_next), 16'(index + 1)};
        mask[bank] = 1'b1;
        key_sum[frames_sent] = key_sum[frames_sent] + key;
      end
      sort_valid <= 1'b1;
      sort_stream <= 3'(stream_next);
      sort_mask <= mask;
      sort_frame_start <= start;
      stream_next = stream_next + 1;
      if (stream_next == 8) begin
        stream_next = 0;
        frames_sent = frames_sent + 1;
      end
    end

    late_write_valid <= 1'b0;
    if (!rst && !late_full && !late_write_valid && late_sent < LATE_EVENTS && frames_sent >= 2) begin
      late_write_valid <= 1'b1;
      late_write_data <= {32'(late_sent), 32'h0000_0001};
      late_sent = late_sent + 1;
    end
  end

  // MATCHER
  int          frames_received = 0;
  int          late_received = 0;
  int          credits_owed = 0;
  logic [31:0] received_sum = '0;
  logic [31:0] previous_offset = '0;
  logic        frame_started = 1'b0;

  always @(posedge clk_div4) begin
    out_credit <= 1'b0;
    if (credits_owed > 0) begin
      out_credit <= 1'b1;
      credits_owed = credits_owed - 1;
    end
    if (!rst && out_valid === 1'b1) begin
      credits_owed = credits_owed + 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (out_keep[lane] && out_late) begin
          late_received = late_received + 1;
        end else if (out_keep[lane]) begin
          logic [31:0] offset;
          // Frame 5 is empty and sends nothing
          if (frames_received == 5) frames_received = 6;
          offset = out_data[64*lane + 32 +: 32] - (32'hFFFF_8000 + 32'(frames_received * FRAME_TICKS));
          if (frame_started && offset < previous_offset) begin
            $display("ERROR frame %0d out of order", frames_received);
            errors = errors + 1;
          end
          previous_offset = offset;
          frame_started = 1'b1;
          received_sum = received_sum + out_data[64*lane + 32 +: 32];
        end
      end
      if (!out_late && out_frame_end) begin
        if (received_sum !== key_sum[frames_received]) begin
          $display("ERROR frame %0d keys differ", frames_received);
          errors = errors + 1;
        end
        frames_received = frames_received + 1;
        received_sum = '0;
        frame_started = 1'b0;
      end
    end
  end

  initial begin
    repeat (8) @(posedge clk_core);
    cfg_valid <= 1'b1;
    rst <= 1'b0;
    repeat (9) @(posedge clk_core);
    port_hold <= 1'b0;
    repeat (FRAMES * 100 + 400) @(posedge clk_core);
    if (frames_received != FRAMES || late_received != LATE_EVENTS) begin
      $display("ERROR %0d of %0d frames, %0d of %0d late events", frames_received, FRAMES,
               late_received, LATE_EVENTS);
      errors = errors + 1;
    end
    if (errors == 0) begin
      $display("PASS tb_four_state CHUNK_EVENTS=%0d", CHUNK_EVENTS);
    end else begin
      $display("FAIL tb_four_state errors=%0d", errors);
    end
    $finish;
  end

endmodule
