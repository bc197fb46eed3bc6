// Frame control: sets the frame grid, closes frames, reads their chunks and releases the oldest frame.
module frame_control #(
  parameter int CHUNK_EVENTS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // CONFIGURATION
  input  logic [7:0]                 cfg_enable,
  input  logic [15:0]                cfg_allowance,

  // CROSSBAR
  input  logic [7:0]                 mark_valid,
  input  logic [15:0]                mark_kind,
  input  logic [7:0]                 mark_enabled,
  input  logic [255:0]               mark_value,
  input  logic [7:0]                 fill_valid,
  input  logic [31:0]                fill_slot,
  input  logic [31:0]                fill_count,

  // FRAME GRID TO THE LANES
  output logic                       grid_valid,
  output logic [3:0]                 grid_slot,
  output logic [31:0]                grid_start,
  output logic [31:0]                grid_floor,

  // FRAME BANK READS
  output logic                       bank_read_enable,
  output logic [6:0]                 bank_read_address,
  input  logic [CHUNK_EVENTS*64-1:0] bank_read_data,

  // SORTER AND MERGE TREE
  output logic                       sort_valid,
  output logic [2:0]                 sort_stream,
  output logic [7:0]                 sort_mask,
  output logic [511:0]               sort_events,
  output logic [31:0]                sort_frame_start,
  input  logic                       frame_done,

  // COUNTERS
  output logic [31:0]                frames_closed
);

  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int STREAMS = 8;
  localparam int SLOTS = 16;
  localparam logic [1:0] KIND_FIRST = 2'd3;
  localparam logic [1:0] LEAF_CREDITS = 2'd2;

  // START AFTER RESET
  logic [7:0]  reported;                   // enabled bit of each lane's last delivered entry
  logic [7:0]  enabled;
  logic [7:0]  first_valid;
  logic [31:0] first_key [STREAMS];
  logic [7:0]  candidates;
  logic [7:0]  scan_mask;
  logic [3:0]  scan_step;
  logic [7:0]  scan_select;                // one-hot stream whose key is taken next
  logic [31:0] scan_pick;
  logic        scan_found;
  logic [31:0] scan_earliest;
  logic [31:0] scan_key;
  logic        scan_key_valid;
  logic        scan_earlier;
  logic [31:0] start_key;
  logic        start_ready;
  logic        first_arrived;              // a first-key entry arrived in the cycle before
  logic        grid_load;                  // scan complete, set the grid

  // WATERMARKS AND CLOSE
  logic [31:0] watermark [STREAMS];
  logic [31:0] watermark_ahead [STREAMS];
  logic [7:0]  past_end;                   // watermark at or after the open frame's end
  logic [31:0] open_end;
  logic [4:0]  closed_count;               // closed frames not yet released, 0 to 16
  logic        close_stale;                // past_end was computed against an older end
  logic        close_now;

  // READS AND RELEASE
  logic        reading;
  logic [2:0]  read_stream;
  logic [1:0]  leaf_credits;
  logic        read_start;
  logic        release_now;
  logic [3:0]  fill [SLOTS][STREAMS];
  logic [15:0] slot_select;                // one-hot slot of R
  logic [3:0]  row_select [STREAMS];
  logic [3:0]  read_row [STREAMS];          // fill counts of R's slot
  logic [7:0]  update_valid;               // fill count updates, one cycle after the crossbar
  logic [3:0]  update_slot [STREAMS];
  logic [3:0]  update_count [STREAMS];

  // SORTER PIPELINE
  logic        fetch_valid;
  logic [2:0]  fetch_stream;
  logic [31:0] fetch_start;
  logic [3:0]  fetch_fill;
  logic        mask_valid;
  logic [2:0]  mask_stream;
  logic [31:0] mask_start;
  logic [7:0]  mask_bits;
  logic [7:0]  fetch_mask;

  function automatic int chunk_index(input int bank, input int stream);
    int index;
    index = bank - stream + 2 * CHUNK_EVENTS;
    for (int k = 0; k < 3; k++) begin
      if (index >= CHUNK_EVENTS) begin
        index = index - CHUNK_EVENTS;
      end
    end
    return index;
  endfunction

  // ENABLED STREAMS
  // A stream counts from the moment its ENABLE bit is set, and stays counted until its lane has
  // delivered an entry that says it is disabled, which follows every single it wrote before.
  assign enabled = cfg_enable | reported;

  // FIRST KEYS AND REPORTED ENABLES
  always_ff @(posedge clk) begin
    if (rst) begin
      reported <= '0;
      first_valid <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        first_key[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (mark_valid[s]) begin
          reported[s] <= mark_enabled[s];
        end
        if (mark_valid[s] && mark_kind[2*s +: 2] == KIND_FIRST) begin
          first_valid[s] <= mark_enabled[s];
          first_key[s] <= mark_value[32*s +: 32];
        end
      end
    end
  end

  // EARLIEST FIRST KEY
  // The scan takes one stream's key a cycle into a register and compares it in the next cycle.
  // It starts again whenever the set of keys changes.
  assign candidates = enabled & first_valid;
  assign start_ready = !grid_valid && enabled != '0 && (enabled & ~first_valid) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_arrived <= 1'b0;
    end else begin
      first_arrived <= 1'b0;
      for (int s = 0; s < STREAMS; s++) begin
        if (mark_valid[s] && mark_kind[2*s +: 2] == KIND_FIRST) begin
          first_arrived <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    scan_pick = '0;
    for (int s = 0; s < STREAMS; s++) begin
      scan_pick = scan_pick | ({32{scan_select[s]}} & first_key[s]);
    end
  end

  assign scan_earlier = $signed(scan_key - scan_earliest) < 0;

  always_ff @(posedge clk) begin
    if (rst) begin
      scan_mask <= '0;
      scan_step <= '0;
      scan_select <= 8'd1;
      scan_found <= 1'b0;
      scan_earliest <= '0;
      scan_key <= '0;
      scan_key_valid <= 1'b0;
      start_key <= '0;
      grid_load <= 1'b0;
    end else if (!start_ready || first_arrived || candidates != scan_mask) begin
      scan_mask <= candidates;
      scan_step <= '0;
      scan_select <= 8'd1;
      scan_found <= 1'b0;
      scan_key_valid <= 1'b0;
      grid_load <= 1'b0;
    end else if (scan_step < 4'd9) begin
      scan_key <= scan_pick;
      scan_key_valid <= (scan_select & scan_mask) != '0;
      scan_select <= scan_select << 1;
      if (scan_key_valid && (!scan_found || scan_earlier)) begin
        scan_earliest <= scan_key;
        scan_found <= 1'b1;
      end
      scan_step <= scan_step + 4'd1;
    end else if (scan_step == 4'd9) begin
      start_key <= scan_earliest - {16'd0, cfg_allowance};
      grid_load <= 1'b1;
      scan_step <= 4'd10;
    end else begin
      grid_load <= 1'b0;
    end
  end

  // WATERMARKS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        watermark[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        if (grid_load) begin
          watermark[s] <= start_key;
        end else if (grid_valid && mark_valid[s] && mark_kind[2*s +: 2] != KIND_FIRST) begin
          watermark[s] <= mark_value[32*s +: 32];
        end
      end
    end
  end

  // PER-STREAM END CHECK
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      watermark_ahead[s] = watermark[s] - open_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      past_end <= '0;
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        past_end[s] <= !watermark_ahead[s][31];
      end
    end
  end

  // CLOSE
  // Frames close in order while the open frame lies in the window. The cycle after a close is
  // skipped, because past_end then still refers to the frame just closed.
  assign close_now = grid_valid && !close_stale && !closed_count[4] && enabled != '0
                     && (enabled & ~past_end) == '0;

  // READ AND RELEASE
  // The oldest closed frame is always R, because R is released as soon as its eighth read has
  // gone out.
  assign read_start = grid_valid && !reading && leaf_credits != 2'd0
                      && (closed_count != 5'd0 || close_now);
  assign release_now = reading && read_stream == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      grid_valid <= 1'b0;
      grid_slot <= '0;
      grid_start <= '0;
      grid_floor <= '0;
      open_end <= '0;
      closed_count <= '0;
      close_stale <= 1'b0;
    end else if (grid_load) begin
      grid_valid <= 1'b1;
      grid_slot <= '0;
      grid_start <= start_key;
      grid_floor <= start_key;
      open_end <= start_key + 32'(FRAME_TICKS);
      closed_count <= '0;
      close_stale <= 1'b1;
    end else begin
      close_stale <= close_now;
      if (close_now) begin
        grid_floor <= open_end;
        open_end <= open_end + 32'(FRAME_TICKS);
      end
      if (release_now) begin
        grid_slot <= grid_slot + 4'd1;
        grid_start <= grid_start + 32'(FRAME_TICKS);
      end
      closed_count <= closed_count + 5'(close_now) - 5'(release_now);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_closed <= '0;
    end else if (close_now) begin
      frames_closed <= frames_closed + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      read_stream <= '0;
      leaf_credits <= LEAF_CREDITS;
    end else begin
      if (read_start) begin
        reading <= 1'b1;
        read_stream <= '0;
      end else if (release_now) begin
        reading <= 1'b0;
      end else if (reading) begin
        read_stream <= read_stream + 3'd1;
      end
      leaf_credits <= leaf_credits - 2'(read_start) + 2'(frame_done && leaf_credits != LEAF_CREDITS);
    end
  end

  assign bank_read_enable = reading;
  assign bank_read_address = {grid_slot, read_stream};

  // FILL COUNTS
  // Updates are registered once before they reach the 128 counts. The last update of a frame
  // still reaches R's row register at the edge that starts the frame's earliest read. A write
  // for a slot can't meet that slot's release, since lanes reach a slot only after they have seen
  // its release.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_valid <= '0;
      for (int s = 0; s < STREAMS; s++) begin
        update_slot[s] <= '0;
        update_count[s] <= '0;
      end
    end else begin
      update_valid <= fill_valid;
      for (int s = 0; s < STREAMS; s++) begin
        update_slot[s] <= fill_slot[4*s +: 4];
        update_count[s] <= fill_count[4*s +: 4];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int s = 0; s < STREAMS; s++) begin
          fill[slot][s] <= '0;
        end
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (update_valid[s] && update_slot[s] == 4'(slot)) begin
            fill[slot][s] <= update_count[s];
          end else if (release_now && slot_select[slot]) begin
            fill[slot][s] <= '0;
          end
        end
      end
    end
  end

  // FILL COUNTS OF R
  // Loaded every cycle, so the row is that of the current R from the cycle after each release.
  // R's counts are final before it closes, and a read starts no earlier than the cycle after the
  // release of the frame before.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_select <= 16'd1;
    end else if (grid_load) begin
      slot_select <= 16'd1;
    end else if (release_now) begin
      slot_select <= {slot_select[14:0], slot_select[15]};
    end
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      row_select[s] = '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        row_select[s] = row_select[s] | ({4{slot_select[slot]}} & fill[slot][s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        read_row[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        read_row[s] <= row_select[s];
      end
    end
  end

  // SORTER PIPELINE
  // Stream, mask and start key follow the read through the bank's address, macro and read-data
  // stages, so they leave together with the data.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      fetch_mask[b] = 1'b0;
      if (b < CHUNK_EVENTS) begin
        for (int s = 0; s < STREAMS; s++) begin
          if (fetch_stream == 3'(s) && fetch_fill > 4'(chunk_index(b, s))) begin
            fetch_mask[b] = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      fetch_stream <= '0;
      fetch_start <= '0;
      fetch_fill <= '0;
      mask_valid <= 1'b0;
      mask_stream <= '0;
      mask_start <= '0;
      mask_bits <= '0;
      sort_valid <= 1'b0;
      sort_stream <= '0;
      sort_frame_start <= '0;
      sort_mask <= '0;
    end else begin
      fetch_valid <= reading;
      fetch_stream <= read_stream;
      fetch_start <= grid_start;
      fetch_fill <= read_row[read_stream];
      mask_valid <= fetch_valid;
      mask_stream <= fetch_stream;
      mask_start <= fetch_start;
      mask_bits <= fetch_valid ? fetch_mask : 8'd0;
      sort_valid <= mask_valid;
      sort_stream <= mask_stream;
      sort_frame_start <= mask_start;
      sort_mask <= mask_bits;
    end
  end

  assign sort_events = 512'(bank_read_data);

endmodule
