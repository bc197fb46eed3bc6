// Bench for frame control and the frame banks, with the lanes, crossbar and merge tree modelled.
`timescale 1ns / 1ps

module tb_frame_control;

  parameter int CHUNK_EVENTS = 8;
  parameter int SEED = 1;

  localparam int STREAMS = 8;
  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int FRAMES = 64;
  localparam int DONE_DELAY = 30;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_WATERMARK = 2'd2;
  localparam logic [1:0] KIND_FIRST = 2'd3;

  logic                       clk;
  logic                       rst;
  logic [7:0]                 cfg_enable;
  logic [15:0]                cfg_allowance;
  logic [7:0]                 mark_valid;
  logic [15:0]                mark_kind;
  logic [7:0]                 mark_enabled;
  logic [255:0]               mark_value;
  logic [7:0]                 fill_valid;
  logic [31:0]                fill_slot;
  logic [31:0]                fill_count;
  logic                       grid_valid;
  logic [3:0]                 grid_slot;
  logic [31:0]                grid_start;
  logic [31:0]                grid_floor;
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
  logic [7:0]                 lane_enable;
  logic [CHUNK_EVENTS-1:0]    write_enable;
  logic [6:0]                 write_address [CHUNK_EVENTS];
  logic [63:0]                write_data [CHUNK_EVENTS];

  frame_control #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_control (
    .clk               (clk),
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

  for (genvar b = 0; b < CHUNK_EVENTS; b++) begin : g_bank
    frame_bank u_bank (
      .clk           (clk),
      .rst           (rst),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[64*b +: 64])
    );
  end

  initial begin
    clk = 1'b0;
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // MODEL OF WRITTEN CHUNKS
  int          chunk_fill [FRAMES][STREAMS];
  logic [63:0] chunk_event [FRAMES][STREAMS][8];
  logic [31:0] origin;                         // S of frame 0
  int          frames_read;
  int          reads_in_frame;
  int          errors;
  int          edges;
  int          sort_edge;                      // edge that set sort_valid first after a request
  logic        watch_sort;
  logic        tree_stalled;
  int          done_timer [4];
  int          done_count;
  int          seed;

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // SORTER INPUT CHECK AND MODELLED TREE
  always @(posedge clk) begin
    #0.1;
    frame_done = 1'b0;
    for (int k = 0; k < done_count; k++) begin
      done_timer[k] = done_timer[k] - 1;
    end
    if (done_count > 0 && done_timer[0] <= 0 && !tree_stalled) begin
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
      check_read();
    end
  end

  task automatic check_read;
    int frame;
    int index;
    logic [7:0] mask;
    frame = frames_read;
    if (sort_stream != 3'(reads_in_frame) || sort_frame_start != origin + 32'(frame * FRAME_TICKS)) begin
      $display("ERROR %0t: read stream %0d start %08x, expected stream %0d start %08x", $time, sort_stream,
               sort_frame_start, reads_in_frame, origin + 32'(frame * FRAME_TICKS));
      errors = errors + 1;
    end
    mask = '0;
    for (int b = 0; b < CHUNK_EVENTS; b++) begin
      index = (b - reads_in_frame + 2 * CHUNK_EVENTS) % CHUNK_EVENTS;
      if (index < chunk_fill[frame % FRAMES][reads_in_frame]) begin
        mask[b] = 1'b1;
        if (sort_events[64*b +: 64] != chunk_event[frame % FRAMES][reads_in_frame][index]) begin
          $display("ERROR %0t: frame %0d stream %0d bank %0d holds %016x, expected %016x", $time, frame,
                   reads_in_frame, b, sort_events[64*b +: 64], chunk_event[frame % FRAMES][reads_in_frame][index]);
          errors = errors + 1;
        end
      end
    end
    if (sort_mask != mask) begin
      $display("ERROR %0t: frame %0d stream %0d mask %02x, expected %02x", $time, frame, reads_in_frame,
               sort_mask, mask);
      errors = errors + 1;
    end
    reads_in_frame = reads_in_frame + 1;
    if (reads_in_frame == STREAMS) begin
      for (int s = 0; s < STREAMS; s++) begin
        chunk_fill[frame % FRAMES][s] = 0;
      end
      reads_in_frame = 0;
      frames_read = frames_read + 1;
      done_timer[done_count] = DONE_DELAY;
      done_count = done_count + 1;
    end
  endtask

  // MODELLED CROSSBAR
  task automatic idle_inputs;
    mark_valid = '0;
    fill_valid = '0;
    write_enable = '0;
  endtask

  task automatic step;
    @(posedge clk);
    #0.2;
    idle_inputs();
  endtask

  task automatic send_mark(input int s, input logic [1:0] kind, input logic enabled, input logic [31:0] value);
    mark_valid[s] = 1'b1;
    mark_kind[2*s +: 2] = kind;
    mark_enabled[s] = enabled;
    mark_value[32*s +: 32] = value;
  endtask

  // Write a chunk one event a cycle, each with its fill count and watermark.
  task automatic write_chunk(input int frame, input int s, input int count);
    int bank;
    for (int i = 0; i < count; i++) begin
      bank = (s + i) % CHUNK_EVENTS;
      chunk_event[frame % FRAMES][s][i] = {origin + 32'(frame * FRAME_TICKS + i), 16'(s), 16'(frame * 8 + i + 1)};
      write_enable[bank] = 1'b1;
      write_address[bank] = {4'(frame % 16), 3'(s)};
      write_data[bank] = chunk_event[frame % FRAMES][s][i];
      fill_valid[s] = 1'b1;
      fill_slot[4*s +: 4] = 4'(frame % 16);
      fill_count[4*s +: 4] = 4'(i + 1);
      send_mark(s, KIND_WRITE, 1'b1, origin + 32'(frame * FRAME_TICKS));
      chunk_fill[frame % FRAMES][s] = i + 1;
      step();
    end
  endtask

  function automatic int released;
    return int'((grid_start - origin) / FRAME_TICKS);
  endfunction

  task automatic wait_edges(input int count);
    repeat (count) step();
  endtask

  int          closed_before;
  int          last_stream;
  logic [31:0] earliest;
  int          mark_edge;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    errors = 0;
    edges = 0;
    frames_read = 0;
    reads_in_frame = 0;
    done_count = 0;
    watch_sort = 1'b0;
    tree_stalled = 1'b0;
    frame_done = 1'b0;
    for (int f = 0; f < FRAMES; f++) begin
      for (int s = 0; s < STREAMS; s++) begin
        chunk_fill[f][s] = 0;
      end
    end
    for (int b = 0; b < CHUNK_EVENTS; b++) begin
      write_address[b] = '0;
      write_data[b] = '0;
    end
    mark_kind = '0;
    mark_enabled = '0;
    mark_value = '0;
    fill_slot = '0;
    fill_count = '0;
    idle_inputs();
    cfg_enable = 8'b1011_1111;
    cfg_allowance = 16'd1000;
    rst = 1'b1;
    wait_edges(4);
    rst = 1'b0;
    wait_edges(2);

    // START: keys on both sides of the wrap; stream 5 gives the earliest key and is then disabled
    earliest = 32'hFFFF_F000;
    send_mark(5, KIND_FIRST, 1'b1, earliest - 32'd5000);
    step();
    for (int s = 0; s < 5; s++) begin
      send_mark(s, KIND_FIRST, 1'b1, earliest + 32'(s * 3000));
      step();
    end
    wait_edges(20);
    if (grid_valid) begin
      $display("ERROR: grid set before stream 7 gave its key");
      errors = errors + 1;
    end
    cfg_enable[5] = 1'b0;
    wait_edges(20);
    if (grid_valid) begin
      $display("ERROR: grid set while stream 5 has not withdrawn");
      errors = errors + 1;
    end
    send_mark(5, KIND_FIRST, 1'b0, 32'd0);
    step();
    send_mark(7, KIND_FIRST, 1'b1, earliest + 32'd100);
    step();
    wait_edges(14);
    if (!grid_valid || grid_start != earliest - 32'd1000 || grid_floor != grid_start || grid_slot != 4'd0) begin
      $display("ERROR: grid %0d start %08x floor %08x slot %0d, expected start %08x", grid_valid, grid_start,
               grid_floor, grid_slot, earliest - 32'd1000);
      errors = errors + 1;
    end
    origin = grid_start;

    // CLOSE ONLY WHEN THE LAST ENABLED STREAM PASSES, AND THE LATENCY TO THE SORTER
    for (int s = 0; s < STREAMS; s++) begin
      write_chunk(0, s, s % (CHUNK_EVENTS + 1));
    end
    for (int s = 0; s < STREAMS; s++) begin
      if (s != 2) begin
        send_mark(s, KIND_WATERMARK, 1'b1, origin + 32'(FRAME_TICKS));
      end
    end
    step();
    send_mark(2, KIND_WATERMARK, 1'b1, origin + 32'(FRAME_TICKS) - 32'd1);
    wait_edges(12);
    if (frames_closed != 32'd0) begin
      $display("ERROR: frame closed with stream 2 before its end");
      errors = errors + 1;
    end
    watch_sort = 1'b1;
    send_mark(2, KIND_WATERMARK, 1'b1, origin + 32'(FRAME_TICKS));
    mark_edge = edges + 1;
    wait_edges(10);
    if (frames_closed != 32'd1 || sort_edge - mark_edge != 5) begin
      $display("ERROR: %0d frames closed, watermark taken at edge %0d, first read data at edge %0d",
               frames_closed, mark_edge, sort_edge);
      errors = errors + 1;
    end
    $display("latency: watermark taken at edge %0d, stream 0 data at the sorter at edge %0d", mark_edge, sort_edge);

    // FRAMES WITH RANDOM FILLS, WATERMARKS IN RANDOM ORDER
    for (int f = 1; f < 40; f++) begin
      while (f >= released() + 16) begin
        step();
      end
      for (int s = 0; s < STREAMS; s++) begin
        write_chunk(f, s, $urandom % (CHUNK_EVENTS + 1));
      end
      last_stream = $urandom % STREAMS;
      for (int s = 0; s < STREAMS; s++) begin
        if (s != last_stream) begin
          send_mark(s, KIND_WATERMARK, 1'b1, origin + 32'((f + 1) * FRAME_TICKS + $urandom % 100));
        end
      end
      step();
      send_mark(last_stream, KIND_WATERMARK, 1'b1, origin + 32'((f + 1) * FRAME_TICKS));
      step();
      wait_edges($urandom % 4);
    end
    wait_edges(200);
    if (frames_closed != 32'd40 || frames_read != 40) begin
      $display("ERROR: %0d frames closed, %0d read, expected 40", frames_closed, frames_read);
      errors = errors + 1;
    end

    // WINDOW: with the tree stalled, two frames are read and at most 16 stay closed
    tree_stalled = 1'b1;
    for (int s = 0; s < STREAMS; s++) begin
      send_mark(s, KIND_WATERMARK, 1'b1, origin + 32'(80 * FRAME_TICKS));
    end
    step();
    wait_edges(120);
    if (frames_closed != 32'(released() + 16) || frames_read != 42) begin
      $display("ERROR: stalled tree, %0d closed, %0d released, %0d read", frames_closed, released(), frames_read);
      errors = errors + 1;
    end
    $display("window: %0d frames closed, %0d released, %0d read", frames_closed, released(), frames_read);
    tree_stalled = 1'b0;
    wait_edges(40 * 80);
    if (frames_closed != 32'd80 || frames_read != 80 || grid_floor != origin + 32'(80 * FRAME_TICKS)) begin
      $display("ERROR: after the stall, %0d closed, %0d read, floor %08x", frames_closed, frames_read, grid_floor);
      errors = errors + 1;
    end

    // A DISABLED STREAM COUNTS UNTIL ITS LANE SAYS SO
    for (int s = 0; s < STREAMS; s++) begin
      if (s != 3) begin
        send_mark(s, KIND_WATERMARK, 1'b1, origin + 32'(81 * FRAME_TICKS));
      end
    end
    cfg_enable[3] = 1'b0;
    step();
    wait_edges(12);
    if (frames_closed != 32'd80) begin
      $display("ERROR: frame closed before stream 3's lane reported its disable");
      errors = errors + 1;
    end
    send_mark(3, KIND_WATERMARK, 1'b0, origin + 32'(80 * FRAME_TICKS));
    step();
    wait_edges(12);
    if (frames_closed != 32'd81) begin
      $display("ERROR: frame not closed after stream 3 was disabled (%0d closed)", frames_closed);
      errors = errors + 1;
    end

    // NO STREAM ENABLED: nothing closes
    cfg_enable = 8'h00;
    for (int s = 0; s < STREAMS; s++) begin
      send_mark(s, KIND_WATERMARK, 1'b0, origin + 32'(90 * FRAME_TICKS));
    end
    step();
    wait_edges(40);
    if (frames_closed != 32'd81) begin
      $display("ERROR: %0d frames closed with no stream enabled", frames_closed);
      errors = errors + 1;
    end
    wait_edges(200);

    if (errors == 0 && frames_read == 81) begin
      $display("PASS tb_frame_control CHUNK_EVENTS=%0d", CHUNK_EVENTS);
    end else begin
      $display("FAIL tb_frame_control CHUNK_EVENTS=%0d with %0d errors, %0d frames read", CHUNK_EVENTS, errors,
               frames_read);
    end
    $finish;
  end

endmodule
