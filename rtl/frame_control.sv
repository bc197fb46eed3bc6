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
  output logic [7:0]                 lane_enable,      // ENABLE as frame control applies it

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
  localparam logic [31:0] FRAME_STEP = 32'(FRAME_TICKS);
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
  logic [6:0]  scan_terms_earliest;        // scan_key against scan_earliest before its last update
  logic [6:0]  scan_terms_previous;        // scan_key against the key before it
  logic        scan_took;                  // the key before scan_key was taken as the earliest
  logic        scan_earlier;
  logic [15:0] allowance;
  logic [4:0]  start_terms;                // borrow terms of the start key subtraction
  logic [3:1]  start_borrow;               // borrow into each byte of the start key
  logic [31:0] start_key;
  logic        start_ready;
  logic        first_arrived;              // a first-key entry arrived in the cycle before
  logic        grid_load;                  // scan complete, set the grid

  // WATERMARKS AND CLOSE
  logic [31:0] watermark [STREAMS];
  logic [6:0]  end_terms [STREAMS];         // watermark against the open frame's end
  logic [7:0]  past_end;                   // watermark at or after the open frame's end
  logic [31:0] open_end;
  logic [5:0]  end_step_terms;             // carry terms of open_end + FRAME_TICKS
  logic [5:0]  start_step_terms;           // carry terms of grid_start + FRAME_TICKS
  logic [2:0]  closed_full;                // byte of frames_closed at 255
  logic [3:0]  closed_carry;
  logic [4:0]  closed_count;               // closed frames not yet released, 0 to 16
  logic        close_stale;                // past_end was computed against an older end
  logic [1:0]  grid_settle;                // grid load one and two cycles ago
  logic        close_now;

  // READS AND RELEASE
  logic        reading;
  logic [2:0]  read_stream;
  logic [1:0]  leaf_credits;
  logic        read_start;
  logic        release_next;
  logic        release_now;
  logic [3:0]  fill [SLOTS][STREAMS];
  logic [15:0] slot_select;                // one-hot slot of R
  logic [15:0] release_slot;               // slot_select during a release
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

  // Borrow terms of a - b by byte: bits 2:0 a below b in bytes 0 to 2, bits 4:3 a equal to b in bytes 1
  // and 2
  function automatic logic [4:0] borrow_terms(input logic [31:0] a, input logic [31:0] b);
    logic [4:0] terms;
    for (int k = 0; k < 3; k++) begin
      terms[k] = a[8*k +: 8] < b[8*k +: 8];
    end
    terms[3] = a[15:8] == b[15:8];
    terms[4] = a[23:16] == b[23:16];
    return terms;
  endfunction

  // Serial compare terms: the borrow terms, then the sign of a - b, taken from byte 3 alone without
  // (bit 5) and with (bit 6) a borrow into that byte
  function automatic logic [6:0] order_terms(input logic [31:0] a, input logic [31:0] b);
    logic sign;
    logic sign_borrow;
    sign = a[31] ^ b[31] ^ (a[30:24] < b[30:24]);
    sign_borrow = a[31] ^ b[31] ^ (a[30:24] <= b[30:24]);
    return {sign_borrow, sign, borrow_terms(a, b)};
  endfunction

  function automatic logic top_borrow(input logic [4:0] terms);
    logic borrow;
    borrow = terms[2] | (terms[4] & (terms[1] | (terms[3] & terms[0])));
    return borrow;
  endfunction

  // a is before b when a - b is negative
  function automatic logic order_before(input logic [6:0] terms);
    logic earlier;
    earlier = top_borrow(terms[4:0]) ? terms[6] : terms[5];
    return earlier;
  endfunction

  // Carry terms of value + FRAME_TICKS for bytes 0 to 2: bits 2:0 make a carry, bits 5:3 pass one on
  function automatic logic [5:0] step_terms(input logic [31:0] value);
    logic [5:0] terms;
    logic [8:0] sum;
    for (int k = 0; k < 3; k++) begin
      sum = {1'b0, value[8*k +: 8]} + {1'b0, FRAME_STEP[8*k +: 8]};
      terms[k] = sum[8];
      terms[3 + k] = sum[7:0] == 8'hFF;
    end
    return terms;
  endfunction

  function automatic logic [31:0] step_sum(input logic [31:0] value, input logic [5:0] terms);
    logic [3:0]  carry;
    logic [31:0] sum;
    carry[0] = 1'b0;
    for (int k = 1; k < 4; k++) begin
      carry[k] = terms[k - 1] | (terms[k + 2] & carry[k - 1]);
    end
    for (int k = 0; k < 4; k++) begin
      sum[8*k +: 8] = value[8*k +: 8] + FRAME_STEP[8*k +: 8] + 8'(carry[k]);
    end
    return sum;
  endfunction

  // ENABLED STREAMS
  // ENABLE comes from the ring bridge at the far edge of the block, so it is registered here before
  // any logic, and the lanes take it from this register as well. Frame control and the lanes then
  // see each change at the same edges relative to each other as they would without the register.
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable <= 8'hFF;
    end else begin
      lane_enable <= cfg_enable;
    end
  end

  // A stream counts from the moment its ENABLE bit is set, and stays counted until its lane has
  // delivered an entry that says it is disabled, which follows every single it wrote before.
  assign enabled = lane_enable | reported;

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
  // It starts again whenever the set of keys changes. Each key's byte terms are registered as it
  // is loaded, against the earliest key so far and against the key before it, because that key
  // may become the earliest at the same edge.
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

  assign scan_earlier = scan_took ? order_before(scan_terms_previous) : order_before(scan_terms_earliest);
  assign start_borrow[1] = start_terms[0];
  assign start_borrow[2] = start_terms[1] | (start_terms[3] & start_terms[0]);
  assign start_borrow[3] = top_borrow(start_terms);

  always_ff @(posedge clk) begin
    if (rst) begin
      allowance <= '0;
    end else begin
      allowance <= cfg_allowance;
    end
  end

  // The start key is the earliest key less the allowance, subtracted by bytes at step 9 and
  // finished with the borrows between bytes at step 10.
  always_ff @(posedge clk) begin
    if (rst) begin
      scan_mask <= '0;
      scan_step <= '0;
      scan_select <= 8'd1;
      scan_found <= 1'b0;
      scan_earliest <= '0;
      scan_key <= '0;
      scan_key_valid <= 1'b0;
      scan_terms_earliest <= '0;
      scan_terms_previous <= '0;
      scan_took <= 1'b0;
      start_terms <= '0;
      start_key <= '0;
      grid_load <= 1'b0;
    end else if (!start_ready || first_arrived || candidates != scan_mask) begin
      scan_mask <= candidates;
      scan_step <= '0;
      scan_select <= 8'd1;
      scan_found <= 1'b0;
      scan_key_valid <= 1'b0;
      scan_took <= 1'b0;
      grid_load <= 1'b0;
    end else if (scan_step < 4'd9) begin
      scan_key <= scan_pick;
      scan_key_valid <= (scan_select & scan_mask) != '0;
      scan_terms_earliest <= order_terms(scan_pick, scan_earliest);
      scan_terms_previous <= order_terms(scan_pick, scan_key);
      scan_select <= scan_select << 1;
      scan_took <= scan_key_valid && (!scan_found || scan_earlier);
      if (scan_key_valid && (!scan_found || scan_earlier)) begin
        scan_earliest <= scan_key;
        scan_found <= 1'b1;
      end
      scan_step <= scan_step + 4'd1;
    end else if (scan_step == 4'd9) begin
      start_terms <= borrow_terms(scan_earliest, {16'd0, allowance});
      start_key[7:0] <= scan_earliest[7:0] - allowance[7:0];
      start_key[15:8] <= scan_earliest[15:8] - allowance[15:8];
      start_key[31:16] <= scan_earliest[31:16];
      scan_step <= 4'd10;
    end else if (scan_step == 4'd10) begin
      for (int k = 1; k < 4; k++) begin
        start_key[8*k +: 8] <= start_key[8*k +: 8] - 8'(start_borrow[k]);
      end
      grid_load <= 1'b1;
      scan_step <= 4'd11;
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
  // The byte terms of each watermark against the open frame's end are registered and combined in
  // the close cycle, so neither cycle holds a carry chain longer than one byte.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int s = 0; s < STREAMS; s++) begin
        end_terms[s] <= '0;
      end
    end else begin
      for (int s = 0; s < STREAMS; s++) begin
        end_terms[s] <= order_terms(watermark[s], open_end);
      end
    end
  end

  for (genvar s = 0; s < STREAMS; s++) begin : gen_past_end
    assign past_end[s] = !order_before(end_terms[s]);
  end

  // CLOSE
  // Frames close in order while the open frame lies in the window. The cycle after a close is
  // skipped, because past_end then still refers to the frame just closed.
  assign close_now = grid_valid && !close_stale && !grid_settle[1] && !closed_count[4] && enabled != '0
                     && (enabled & ~past_end) == '0;

  // READ AND RELEASE
  // The oldest closed frame is always R, because R is released as soon as its eighth read has
  // gone out.
  assign read_start = grid_valid && !reading && leaf_credits != 2'd0
                      && (closed_count != 5'd0 || close_now);
  assign release_next = reading && read_stream == 3'd6;

  // FRAME STEPS
  // open_end and grid_start advance by one frame from carry terms registered in the cycle before.
  // Closes are at least two cycles apart and releases nine, so the terms always belong to the
  // current value. At grid load open_end takes the start key and is stepped two cycles later, and
  // the cycle after that step is skipped like the one after a close.
  always_ff @(posedge clk) begin
    if (rst) begin
      end_step_terms <= '0;
      start_step_terms <= '0;
      grid_settle <= '0;
    end else begin
      end_step_terms <= step_terms(open_end);
      start_step_terms <= step_terms(grid_start);
      grid_settle <= {grid_settle[0], grid_load};
    end
  end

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
      open_end <= start_key;
      closed_count <= '0;
      close_stale <= 1'b1;
    end else begin
      close_stale <= close_now || grid_settle[1];
      if (close_now) begin
        grid_floor <= open_end;
      end
      if (close_now || grid_settle[1]) begin
        open_end <= step_sum(open_end, end_step_terms);
      end
      if (release_now) begin
        grid_slot <= grid_slot + 4'd1;
        grid_start <= step_sum(grid_start, start_step_terms);
      end
      closed_count <= closed_count + 5'(close_now) - 5'(release_now);
    end
  end

  // FRAMES_CLOSED
  // The count steps by bytes. A byte steps when every byte below it is at 255, as registered from
  // the count in the cycle before, which is current because closes are at least two cycles apart.
  // The value is exact at every edge.
  assign closed_carry = {&closed_full, &closed_full[1:0], closed_full[0], 1'b1};

  always_ff @(posedge clk) begin
    if (rst) begin
      frames_closed <= '0;
      closed_full <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        closed_full[k] <= frames_closed[8*k +: 8] == 8'hFF;
      end
      if (close_now) begin
        for (int k = 0; k < 4; k++) begin
          frames_closed[8*k +: 8] <= frames_closed[8*k +: 8] + 8'(closed_carry[k]);
        end
      end
    end
  end

  // The release of R is known one cycle ahead, with its one-hot slot for the fill counts.
  always_ff @(posedge clk) begin
    if (rst) begin
      release_now <= 1'b0;
      release_slot <= '0;
    end else begin
      release_now <= release_next;
      release_slot <= slot_select & {16{release_next}};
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
          end else if (release_slot[slot]) begin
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
