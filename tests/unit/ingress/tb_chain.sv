// Bench for the ingress chain: eight lanes, capture queues, crossbar, frame banks and frame control.
`timescale 1ns / 1ps

module tb_chain;

  parameter int CHUNK_EVENTS = 8;
  parameter int SEED = 1;
  parameter int TRANSFERS = 1500;              // per stream in the random phase

  localparam int STREAMS = 8;
  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int TICKS_PER_CYCLE = 57;         // 64 ticks a ns at 888.9 ps
  localparam int MAX_SENT = 4096;
  localparam int DONE_DELAY = 8 * CHUNK_EVENTS;
  localparam logic [15:0] ALLOWANCE = 16'(2 * FRAME_TICKS);

  logic        clk_core;
  logic        clk_div2;
  logic        rst;
  logic        div2_taken;
  logic        port_hold;
  logic [7:0]  cfg_enable;
  logic [15:0] cfg_allowance;
  logic [7:0]  in_valid;
  logic [63:0] in_data [STREAMS];
  logic [7:0]  in_ready;

  logic        grid_valid;
  logic [3:0]  grid_slot;
  logic [31:0] grid_start;
  logic [31:0] grid_floor;
  logic [7:0]  lane_enable;

  logic [1:0]  credit_return [STREAMS];
  logic [7:0]  entry_valid;
  logic [1:0]  entry_kind [STREAMS];
  logic [7:0]  entry_enabled;
  logic [63:0] entry_event [STREAMS];
  logic [3:0]  entry_slot [STREAMS];
  logic [2:0]  entry_index [STREAMS];
  logic [31:0] entry_watermark [STREAMS];
  logic [31:0] singles [STREAMS];
  logic [31:0] late_singles [STREAMS];
  logic [31:0] carried_singles [STREAMS];
  logic [31:0] dropped_singles [STREAMS];

  logic [7:0]   head_valid;
  logic [15:0]  head_kind;
  logic [7:0]   head_enabled;
  logic [511:0] head_event;
  logic [31:0]  head_slot;
  logic [23:0]  head_index;
  logic [255:0] head_watermark;
  logic [7:0]   head_pop;
  logic [8*CHUNK_EVENTS-1:0] head_bank;
  logic [7:0]   head_late;

  logic [CHUNK_EVENTS-1:0]    bank_write_enable;
  logic [CHUNK_EVENTS*7-1:0]  bank_write_address;
  logic [CHUNK_EVENTS*64-1:0] bank_write_data;
  logic                       late_full;
  logic                       late_write_valid;
  logic [63:0]                late_write_data;
  logic [7:0]                 mark_valid;
  logic [15:0]                mark_kind;
  logic [7:0]                 mark_enabled;
  logic [255:0]               mark_value;
  logic [7:0]                 fill_valid;
  logic [31:0]                fill_slot;
  logic [31:0]                fill_count;
  logic [31:0]                late_queue_drops;
  logic                       bank_read_enable;
  logic [6:0]                 bank_read_address;
  logic [CHUNK_EVENTS*64-1:0] bank_read_data;
  logic                       sort_valid;
  logic [2:0]                 sort_stream;
  logic [7:0]                 sort_mask;
  logic [511:0]               sort_events;
  logic [31:0]                sort_frame_start;
  logic                       frame_done;
  logic [31:0]                frames_closed;

  tb_clocks u_clocks (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .rst        (rst),
    .div2_taken (div2_taken)
  );

  // LANES AND CAPTURE QUEUES
  for (genvar s = 0; s < STREAMS; s++) begin : g_lane
    ingress_lane #(
      .CHUNK_EVENTS (CHUNK_EVENTS),
      .STREAM       (s)
    ) u_lane (
      .clk_div2        (clk_div2),
      .rst             (rst),
      .port_hold       (port_hold),
      .in_valid        (in_valid[s]),
      .in_data         (in_data[s]),
      .in_ready        (in_ready[s]),
      .cfg_enable      (lane_enable),
      .cfg_allowance   (cfg_allowance),
      .grid_valid      (grid_valid),
      .grid_slot       (grid_slot),
      .grid_start      (grid_start),
      .grid_floor      (grid_floor),
      .credit_return   (credit_return[s]),
      .entry_valid     (entry_valid[s]),
      .entry_kind      (entry_kind[s]),
      .entry_enabled   (entry_enabled[s]),
      .entry_event     (entry_event[s]),
      .entry_slot      (entry_slot[s]),
      .entry_index     (entry_index[s]),
      .entry_watermark (entry_watermark[s]),
      .singles         (singles[s]),
      .late_singles    (late_singles[s]),
      .carried_singles (carried_singles[s]),
      .dropped_singles (dropped_singles[s])
    );

    lane_capture #(
      .CHUNK_EVENTS (CHUNK_EVENTS),
      .STREAM       (s)
    ) u_capture (
      .clk             (clk_core),
      .rst             (rst),
      .div2_taken      (div2_taken),
      .entry_valid     (entry_valid[s]),
      .entry_kind      (entry_kind[s]),
      .entry_enabled   (entry_enabled[s]),
      .entry_event     (entry_event[s]),
      .entry_slot      (entry_slot[s]),
      .entry_index     (entry_index[s]),
      .entry_watermark (entry_watermark[s]),
      .credit_return   (credit_return[s]),
      .head_valid      (head_valid[s]),
      .head_kind       (head_kind[2*s +: 2]),
      .head_enabled    (head_enabled[s]),
      .head_event      (head_event[64*s +: 64]),
      .head_slot       (head_slot[4*s +: 4]),
      .head_index      (head_index[3*s +: 3]),
      .head_watermark  (head_watermark[32*s +: 32]),
      .head_bank       (head_bank[CHUNK_EVENTS*s +: CHUNK_EVENTS]),
      .head_late       (head_late[s]),
      .head_pop        (head_pop[s])
    );
  end

  write_crossbar #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_crossbar (
    .clk                (clk_core),
    .rst                (rst),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_enabled       (head_enabled),
    .head_event         (head_event),
    .head_slot          (head_slot),
    .head_index         (head_index),
    .head_watermark     (head_watermark),
    .head_bank          (head_bank),
    .head_late          (head_late),
    .head_pop           (head_pop),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .late_full          (late_full),
    .late_write_valid   (late_write_valid),
    .late_write_data    (late_write_data),
    .mark_valid         (mark_valid),
    .mark_kind          (mark_kind),
    .mark_enabled       (mark_enabled),
    .mark_value         (mark_value),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_count         (fill_count),
    .late_queue_drops   (late_queue_drops)
  );

  for (genvar b = 0; b < CHUNK_EVENTS; b++) begin : g_bank
    frame_bank u_bank (
      .clk           (clk_core),
      .rst           (rst),
      .write_enable  (bank_write_enable[b]),
      .write_address (bank_write_address[7*b +: 7]),
      .write_data    (bank_write_data[64*b +: 64]),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[64*b +: 64])
    );
  end

  frame_control #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_control (
    .clk               (clk_core),
    .rst               (rst),
    .cfg_enable        (cfg_enable),
    .cfg_allowance     (cfg_allowance),
    .mark_valid        (mark_valid),
    .mark_kind         (mark_kind),
    .mark_enabled      (mark_enabled),
    .mark_value        (mark_value),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_count        (fill_count),
    .grid_valid        (grid_valid),
    .grid_slot         (grid_slot),
    .grid_start        (grid_start),
    .grid_floor        (grid_floor),
    .lane_enable       (lane_enable),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .sort_valid        (sort_valid),
    .sort_stream       (sort_stream),
    .sort_mask         (sort_mask),
    .sort_events       (sort_events),
    .sort_frame_start  (sort_frame_start),
    .frame_done        (frame_done),
    .frames_closed     (frames_closed)
  );

  // BOOKKEEPING
  logic [31:0] sent_key [STREAMS][MAX_SENT];
  logic        sent_single [STREAMS][MAX_SENT];
  int          found [STREAMS][MAX_SENT];
  int          sent_count [STREAMS];
  int          in_frames;
  int          carried_seen;
  int          late_written;
  int          frames_read;
  int          reads_in_frame;
  logic [31:0] expected_start;
  int          errors;
  int          edges;
  int          sort_edge;
  logic        watch_sort;
  int          done_timer [8];
  int          done_count;
  logic        traffic;
  int          rate_percent;
  logic [31:0] now_tick;
  logic [7:0]  lane_enabled;
  logic [1:0]  lane_buffered [STREAMS];
  logic [7:0]  offering;                     // streams the traffic generator feeds
  int          seed;

  always @(posedge clk_core) begin
    edges = edges + 1;
    now_tick = now_tick + 32'(TICKS_PER_CYCLE);
  end

  function automatic int sent_index(input logic [63:0] data);
    return int'(data[27:16]);
  endfunction

  function automatic int sent_stream(input logic [63:0] data);
    return int'(data[30:28]);
  endfunction

  task automatic found_once(input logic [63:0] data, input string where);
    int s;
    int n;
    s = sent_stream(data);
    n = sent_index(data);
    if (n >= sent_count[s] || !sent_single[s][n] || sent_key[s][n] != data[63:32]) begin
      $display("ERROR %0t: %s holds an event that was never sent: %016x", $time, where, data);
      errors = errors + 1;
    end else begin
      found[s][n] = found[s][n] + 1;
      if (found[s][n] > 1) begin
        $display("ERROR %0t: %s holds stream %0d single %0d a second time", $time, where, s, n);
        errors = errors + 1;
      end
    end
  endtask

  for (genvar s = 0; s < STREAMS; s++) begin : g_probe
    assign lane_enabled[s] = g_lane[s].u_lane.enabled;
    assign lane_buffered[s] = g_lane[s].u_lane.buffer_count;
  end

  // SORTER INPUT, MODELLED TREE AND LATE QUEUE
  always @(posedge clk_core) begin
    if (!rst && late_write_valid) begin
      late_written = late_written + 1;
      found_once(late_write_data, "late queue");
    end
    #0.2;
    late_full = ($urandom % 64) == 0;
    frame_done = 1'b0;
    for (int k = 0; k < done_count; k++) begin
      done_timer[k] = done_timer[k] - 1;
    end
    if (done_count > 0 && done_timer[0] <= 0) begin
      frame_done = 1'b1;
      for (int k = 1; k < done_count; k++) begin
        done_timer[k-1] = done_timer[k];
      end
      done_count = done_count - 1;
    end
    if (sort_valid) begin
      if (watch_sort) begin
        sort_edge = edges;
        watch_sort = 1'b0;
      end
      if (reads_in_frame == 0 && frames_read > 0 && sort_frame_start != expected_start) begin
        $display("ERROR %0t: frame start %08x, expected %08x", $time, sort_frame_start, expected_start);
        errors = errors + 1;
      end
      if (sort_stream != 3'(reads_in_frame)) begin
        $display("ERROR %0t: read of stream %0d, expected %0d", $time, sort_stream, reads_in_frame);
        errors = errors + 1;
      end
      for (int b = 0; b < CHUNK_EVENTS; b++) begin
        if (sort_mask[b]) begin
          in_frames = in_frames + 1;
          found_once(sort_events[64*b +: 64], "frame");
          if (sent_stream(sort_events[64*b +: 64]) != int'(sort_stream)) begin
            $display("ERROR %0t: stream %0d chunk holds a single of stream %0d", $time, sort_stream,
                     sent_stream(sort_events[64*b +: 64]));
            errors = errors + 1;
          end
          if ($signed(sort_events[64*b + 32 +: 32] - sort_frame_start) < 0) begin
            carried_seen = carried_seen + 1;
            if ($signed(sort_events[64*b + 32 +: 32] - sort_frame_start) < -FRAME_TICKS) begin
              $display("ERROR %0t: key %08x more than a frame before its frame %08x", $time,
                       sort_events[64*b + 32 +: 32], sort_frame_start);
              errors = errors + 1;
            end
          end else if ($signed(sort_events[64*b + 32 +: 32] - sort_frame_start) >= FRAME_TICKS) begin
            $display("ERROR %0t: key %08x after its frame %08x", $time, sort_events[64*b + 32 +: 32],
                     sort_frame_start);
            errors = errors + 1;
          end
        end
      end
      reads_in_frame = reads_in_frame + 1;
      if (reads_in_frame == STREAMS) begin
        reads_in_frame = 0;
        frames_read = frames_read + 1;
        expected_start = sort_frame_start + 32'(FRAME_TICKS);
        done_timer[done_count] = DONE_DELAY;
        done_count = done_count + 1;
      end
    end
  end

  // INGRESS TRAFFIC
  // Each stream sends keys near real time with a jitter of up to three frames, so some singles
  // are late, and idle markers when it has nothing to send.
  task automatic offer(input int s);
    logic [31:0] key;
    logic        idle;
    idle = ($urandom % 100) >= rate_percent;
    if (idle) begin
      key = now_tick - 32'($urandom % 64);
    end else if (($urandom % 200) == 0) begin
      key = now_tick + 32'(($urandom % 20) * FRAME_TICKS);
    end else begin
      key = now_tick - 32'($urandom % (3 * FRAME_TICKS));
    end
    in_valid[s] = 1'b1;
    in_data[s] = {key, 1'b0, 3'(s), 12'(sent_count[s]), idle ? 16'd0 : 16'(1 + $urandom % 500)};
  endtask

  always @(posedge clk_div2) begin
    for (int s = 0; s < STREAMS; s++) begin
      if (!rst && in_valid[s] && in_ready[s] && lane_enabled[s]) begin
        sent_key[s][sent_count[s]] = in_data[s][63:32];
        sent_single[s][sent_count[s]] = in_data[s][15:0] != 16'd0;
        found[s][sent_count[s]] = 0;
        sent_count[s] = sent_count[s] + 1;
        in_valid[s] = 1'b0;
      end
    end
    #0.2;
    for (int s = 0; s < STREAMS; s++) begin
      if (traffic && offering[s] && !in_valid[s] && sent_count[s] < MAX_SENT - 1) begin
        offer(s);
      end
    end
  end

  task automatic wait_edges(input int count);
    repeat (count) @(posedge clk_core);
    #0.3;
  endtask

  // The stream's buffer is let empty first, so no single it accepted is discarded. While it is
  // disabled its transfers go on and are discarded, and frames close without it.
  task automatic disable_stream(input int s);
    int closed;
    offering[s] = 1'b0;
    while (in_valid[s] || lane_buffered[s] != 2'd0) begin
      wait_edges(1);
    end
    cfg_enable[s] = 1'b0;
    while (lane_enabled[s]) begin
      wait_edges(1);
    end
    offering[s] = 1'b1;
    closed = int'(frames_closed);
    wait_edges(40 * CHUNK_EVENTS);
    if (int'(frames_closed) == closed) begin
      $display("ERROR: no frame closed while stream %0d was disabled", s);
      errors = errors + 1;
    end
  endtask

  // Enabled in the cycle after a close, while it offers keys of the frames just closed.
  task automatic enable_after_close(input int s);
    logic [31:0] closed;
    closed = frames_closed;
    while (frames_closed == closed) begin
      @(posedge clk_core);
      #0.2;
    end
    cfg_enable[s] = 1'b1;
  endtask

  int total_singles;
  int total_late;
  int total_carried;
  int total_dropped;
  int accepted_singles;
  int missing;
  int first_edge;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    errors = 0;
    edges = 0;
    now_tick = 32'hFFF0_0000;
    in_frames = 0;
    carried_seen = 0;
    late_written = 0;
    frames_read = 0;
    reads_in_frame = 0;
    done_count = 0;
    watch_sort = 1'b0;
    traffic = 1'b0;
    offering = 8'hFF;
    rate_percent = 0;
    frame_done = 1'b0;
    late_full = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      sent_count[s] = 0;
      in_valid[s] = 1'b0;
      in_data[s] = '0;
    end
    port_hold = 1'b1;
    cfg_enable = 8'hFF;
    cfg_allowance = ALLOWANCE;
    u_clocks.reset_for(20);
    wait_edges(8);
    port_hold = 1'b0;

    // START: every stream's first transfer is an idle marker at one key
    @(posedge clk_div2);
    #0.2;
    for (int s = 0; s < STREAMS; s++) begin
      in_valid[s] = 1'b1;
      in_data[s] = {now_tick, 1'b0, 3'(s), 12'd0, 16'd0};
    end
    wait_edges(40);
    if (!grid_valid) begin
      $display("ERROR: no grid after every stream's first transfer");
      errors = errors + 1;
    end
    expected_start = grid_start;

    // LATENCY: seven streams pass frame 0, then stream 7's transfer closes it
    @(posedge clk_div2);
    #0.2;
    for (int s = 0; s < STREAMS - 1; s++) begin
      in_valid[s] = 1'b1;
      in_data[s] = {grid_start + 32'(FRAME_TICKS) + 32'(ALLOWANCE), 1'b0, 3'(s), 12'(sent_count[s]), 16'd0};
    end
    wait_edges(30);
    if (frames_closed != 32'd0) begin
      $display("ERROR: frame 0 closed before stream 7 passed it");
      errors = errors + 1;
    end
    @(posedge clk_div2);
    #0.2;
    in_valid[7] = 1'b1;
    in_data[7] = {grid_start + 32'(FRAME_TICKS) + 32'(ALLOWANCE), 1'b0, 3'd7, 12'(sent_count[7]), 16'd0};
    watch_sort = 1'b1;
    @(posedge clk_div2);
    #0.1;
    first_edge = edges;
    wait_edges(20);
    $display("latency: transfer at edge %0d, stream 0 data at the sorter at edge %0d (%0d cycles)", first_edge,
             sort_edge, sort_edge - first_edge);
    if (sort_edge - first_edge != 9) begin
      $display("ERROR: transfer to sorter took %0d cycles, budget 9", sort_edge - first_edge);
      errors = errors + 1;
    end

    // RANDOM TRAFFIC
    now_tick = grid_start + 32'(FRAME_TICKS) + 32'(ALLOWANCE);
    for (int phase = 0; phase < 3; phase++) begin
      rate_percent = (phase == 0) ? 30 : (phase == 1) ? 90 : 60;
      traffic = 1'b1;
      wait_edges(TRANSFERS / 4);
      disable_stream(phase + 2);
      wait_edges(TRANSFERS / 6);
      enable_after_close(phase + 2);
      wait_edges(TRANSFERS / 4);
    end
    traffic = 1'b0;

    // FLUSH: idle markers far ahead close every frame
    wait_edges(20);
    @(posedge clk_div2);
    #0.2;
    for (int s = 0; s < STREAMS; s++) begin
      in_valid[s] = 1'b1;
      in_data[s] = {now_tick + 32'(40 * FRAME_TICKS), 1'b0, 3'(s), 12'(sent_count[s]), 16'd0};
    end
    wait_edges(60 * (DONE_DELAY + 16));

    total_singles = 0;
    total_late = 0;
    total_carried = 0;
    total_dropped = 0;
    accepted_singles = 0;
    missing = 0;
    for (int s = 0; s < STREAMS; s++) begin
      total_singles = total_singles + int'(singles[s]);
      total_late = total_late + int'(late_singles[s]);
      total_carried = total_carried + int'(carried_singles[s]);
      total_dropped = total_dropped + int'(dropped_singles[s]);
      for (int n = 0; n < sent_count[s]; n++) begin
        if (sent_single[s][n]) begin
          accepted_singles = accepted_singles + 1;
          if (found[s][n] == 0) begin
            missing = missing + 1;
          end
        end
      end
    end
    $display("%0d singles accepted, counted %0d: %0d in frames (%0d carried), %0d late (%0d written, %0d dropped by the queue), %0d dropped; %0d frames",
             accepted_singles, total_singles, in_frames, total_carried, total_late, late_written,
             late_queue_drops, total_dropped, frames_read);
    if (total_singles != accepted_singles
        || in_frames + total_late + total_dropped != accepted_singles
        || late_written + int'(late_queue_drops) != total_late
        || missing != total_dropped + int'(late_queue_drops)
        || carried_seen != total_carried) begin
      $display("ERROR: outcomes do not add up (%0d singles not found)", missing);
      errors = errors + 1;
    end
    if (total_late == 0 || total_carried == 0 || total_dropped == 0 || late_queue_drops == 0) begin
      $display("ERROR: traffic missed an outcome");
      errors = errors + 1;
    end

    if (errors == 0) begin
      $display("PASS tb_chain CHUNK_EVENTS=%0d", CHUNK_EVENTS);
    end else begin
      $display("FAIL tb_chain CHUNK_EVENTS=%0d with %0d errors", CHUNK_EVENTS, errors);
    end
    $finish;
  end

endmodule
