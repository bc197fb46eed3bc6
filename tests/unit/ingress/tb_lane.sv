// Bench for one ingress lane and its capture queue against a reference model of the placement rules.
`timescale 1ns / 1ps

module tb_lane;

  parameter int CHUNK_EVENTS = 8;
  parameter int SEED = 1;

  localparam int STREAM = 2;
  localparam int FRAME_TICKS = 512 * CHUNK_EVENTS;
  localparam int EXPECT_DEPTH = 4096;
  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_LATE = 2'd1;
  localparam logic [1:0] KIND_WATERMARK = 2'd2;
  localparam logic [1:0] KIND_FIRST = 2'd3;

  logic        clk_core;
  logic        clk_div2;
  logic        rst;
  logic        div2_taken;

  logic        port_hold;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_ready;
  logic [7:0]  cfg_enable;
  logic [15:0] cfg_allowance;
  logic        grid_valid;
  logic [3:0]  grid_slot;
  logic [31:0] grid_start;
  logic [31:0] grid_floor;
  logic [1:0]  credit_return;
  logic        entry_valid;
  logic [1:0]  entry_kind;
  logic        entry_enabled;
  logic [63:0] entry_event;
  logic [3:0]  entry_slot;
  logic [2:0]  entry_index;
  logic [31:0] entry_watermark;
  logic [31:0] singles;
  logic [31:0] late_singles;
  logic [31:0] carried_singles;
  logic [31:0] dropped_singles;
  logic        head_valid;
  logic [1:0]  head_kind;
  logic        head_enabled;
  logic [63:0] head_event;
  logic [3:0]  head_slot;
  logic [2:0]  head_index;
  logic [31:0] head_watermark;
  logic        head_pop;
  logic [CHUNK_EVENTS-1:0] head_bank;

  tb_clocks u_clocks (
    .clk_core   (clk_core),
    .clk_div2   (clk_div2),
    .rst        (rst),
    .div2_taken (div2_taken)
  );

  ingress_lane #(
    .CHUNK_EVENTS (CHUNK_EVENTS),
    .STREAM       (STREAM)
  ) u_lane (
    .clk_div2        (clk_div2),
    .rst             (rst),
    .port_hold       (port_hold),
    .in_valid        (in_valid),
    .in_data         (in_data),
    .in_ready        (in_ready),
    .cfg_enable      (cfg_enable),
    .cfg_allowance   (cfg_allowance),
    .grid_valid      (grid_valid),
    .grid_slot       (grid_slot),
    .grid_start      (grid_start),
    .grid_floor      (grid_floor),
    .credit_return   (credit_return),
    .entry_valid     (entry_valid),
    .entry_kind      (entry_kind),
    .entry_enabled   (entry_enabled),
    .entry_event     (entry_event),
    .entry_slot      (entry_slot),
    .entry_index     (entry_index),
    .entry_watermark (entry_watermark),
    .singles         (singles),
    .late_singles    (late_singles),
    .carried_singles (carried_singles),
    .dropped_singles (dropped_singles)
  );

  lane_capture #(
    .CHUNK_EVENTS (CHUNK_EVENTS),
    .STREAM       (STREAM)
  ) u_capture (
    .clk             (clk_core),
    .rst             (rst),
    .div2_taken      (div2_taken),
    .entry_valid     (entry_valid),
    .entry_kind      (entry_kind),
    .entry_enabled   (entry_enabled),
    .entry_event     (entry_event),
    .entry_slot      (entry_slot),
    .entry_index     (entry_index),
    .entry_watermark (entry_watermark),
    .credit_return   (credit_return),
    .head_valid      (head_valid),
    .head_kind       (head_kind),
    .head_enabled    (head_enabled),
    .head_event      (head_event),
    .head_slot       (head_slot),
    .head_index      (head_index),
    .head_watermark  (head_watermark),
    .head_bank       (head_bank),
    .head_pop        (head_pop)
  );

  // REFERENCE MODEL
  logic [31:0] model_start;
  int          model_slot;
  logic [31:0] model_floor;
  logic [31:0] model_mark;
  logic [15:0] model_allowance;
  int          model_fill [16];
  logic [63:0] pending [64];
  int          pending_count;
  int          model_singles;
  int          model_late;
  int          model_carried;
  int          model_dropped;
  logic        model_hold;                 // no grid yet

  logic [1:0]  expect_kind [EXPECT_DEPTH];
  logic [63:0] expect_event [EXPECT_DEPTH];
  logic [3:0]  expect_slot [EXPECT_DEPTH];
  logic [2:0]  expect_index [EXPECT_DEPTH];
  logic [31:0] expect_mark [EXPECT_DEPTH];
  logic        expect_enabled [EXPECT_DEPTH];
  int          expect_write;
  int          expect_read;

  int          errors;
  int          entries_seen;
  logic [31:0] last_mark;
  logic        last_enabled;
  logic        mark_seen;
  int          pop_percent;
  int          seed;

  function automatic logic later(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return !difference[31] && difference != 32'd0;
  endfunction

  function automatic logic [31:0] latest(input logic [31:0] a, input logic [31:0] b);
    return later(b, a) ? b : a;
  endfunction

  task automatic expect_entry(input logic [1:0] kind, input logic [63:0] data, input int slot,
                              input int index, input logic [31:0] mark, input logic enabled);
    expect_kind[expect_write % EXPECT_DEPTH] = kind;
    expect_event[expect_write % EXPECT_DEPTH] = data;
    expect_slot[expect_write % EXPECT_DEPTH] = 4'(slot);
    expect_index[expect_write % EXPECT_DEPTH] = 3'(index);
    expect_mark[expect_write % EXPECT_DEPTH] = mark;
    expect_enabled[expect_write % EXPECT_DEPTH] = enabled;
    expect_write = expect_write + 1;
  endtask

  // Resolve pending transfers in order until one waits.
  task automatic model_run;
    logic [63:0] data;
    logic [31:0] key;
    logic [31:0] key_mark;
    logic [31:0] offset;
    logic [31:0] frame_end;
    int          frame;
    int          here;
    int          next;
    while (!model_hold && pending_count > 0) begin
      data = pending[0];
      key = data[63:32];
      key_mark = key - 32'(model_allowance);
      offset = key - model_start;
      frame = int'(offset / FRAME_TICKS);
      if (data[15:0] != 16'd0 && !offset[31] && frame >= 16) begin
        model_mark = latest(latest(model_mark, model_floor), key_mark);
        break;
      end
      for (int i = 1; i < pending_count; i++) begin
        pending[i-1] = pending[i];
      end
      pending_count = pending_count - 1;
      if (data[15:0] == 16'd0) begin
        model_mark = latest(latest(model_mark, model_floor), key_mark);
        continue;
      end
      model_singles = model_singles + 1;
      frame_end = model_start + 32'((frame + 1) * FRAME_TICKS);
      here = (model_slot + frame) % 16;
      next = (model_slot + frame + 1) % 16;
      if (offset[31] || !later(frame_end, model_mark)) begin
        model_late = model_late + 1;
        model_mark = latest(latest(model_mark, model_floor), key_mark);
        expect_entry(KIND_LATE, data, -1, -1, model_mark, 1'b1);
      end else if (model_fill[here] < CHUNK_EVENTS) begin
        model_mark = latest(latest(model_mark, model_floor), key_mark);
        expect_entry(KIND_WRITE, data, here, model_fill[here], model_mark, 1'b1);
        model_fill[here] = model_fill[here] + 1;
      end else if (frame + 1 <= 15 && model_fill[next] < CHUNK_EVENTS) begin
        model_carried = model_carried + 1;
        model_mark = latest(latest(model_mark, model_floor), key_mark);
        expect_entry(KIND_WRITE, data, next, model_fill[next], model_mark, 1'b1);
        model_fill[next] = model_fill[next] + 1;
      end else begin
        model_dropped = model_dropped + 1;
        model_mark = latest(latest(model_mark, model_floor), key_mark);
      end
    end
  endtask

  // CHECKER ON QUEUE POPS
  always @(posedge clk_core) begin
    if (head_valid && head_pop) begin
      entries_seen = entries_seen + 1;
      if (mark_seen && head_kind != KIND_FIRST && later(last_mark, head_watermark)) begin
        $display("ERROR %0t: watermark went back from %08x to %08x", $time, last_mark, head_watermark);
        errors = errors + 1;
      end
      if (head_bank != ((head_kind == KIND_WRITE) ? CHUNK_EVENTS'(1) << ((STREAM + head_index) % CHUNK_EVENTS) : '0)) begin
        $display("ERROR %0t: bank request %b for kind %0d index %0d", $time, head_bank, head_kind, head_index);
        errors = errors + 1;
      end
      if (head_kind != KIND_FIRST) begin
        last_mark = head_watermark;
        mark_seen = 1'b1;
      end
      last_enabled = head_enabled;
      if (head_kind == KIND_WRITE || head_kind == KIND_LATE || head_kind == KIND_FIRST) begin
        if (expect_read >= expect_write) begin
          $display("ERROR %0t: unexpected entry kind %0d event %016x", $time, head_kind, head_event);
          errors = errors + 1;
        end else begin
          if (head_kind != expect_kind[expect_read % EXPECT_DEPTH]
              || head_event != expect_event[expect_read % EXPECT_DEPTH]
              || head_enabled != expect_enabled[expect_read % EXPECT_DEPTH]
              || (head_kind == KIND_WRITE
                  && (head_slot != expect_slot[expect_read % EXPECT_DEPTH]
                      || head_index != expect_index[expect_read % EXPECT_DEPTH]))
              || (head_kind != KIND_FIRST && head_watermark != expect_mark[expect_read % EXPECT_DEPTH])) begin
            $display("ERROR %0t: entry %0d kind %0d event %016x slot %0d index %0d mark %08x, expected kind %0d event %016x slot %0d index %0d mark %08x",
                     $time, expect_read, head_kind, head_event, head_slot, head_index, head_watermark,
                     expect_kind[expect_read % EXPECT_DEPTH], expect_event[expect_read % EXPECT_DEPTH],
                     expect_slot[expect_read % EXPECT_DEPTH], expect_index[expect_read % EXPECT_DEPTH],
                     expect_mark[expect_read % EXPECT_DEPTH]);
            errors = errors + 1;
          end
          expect_read = expect_read + 1;
        end
      end
    end
  end

  // A bank request only with a valid write head.
  always @(posedge clk_core) begin
    if (!rst && !head_valid && head_bank != '0) begin
      $display("ERROR %0t: bank request %b without a head", $time, head_bank);
      errors = errors + 1;
    end
  end

  // Capture queue never overflows.
  always @(posedge clk_core) begin
    if (!rst && div2_taken && entry_valid && u_capture.head_valid && u_capture.tail_count == 2'd3
        && !(head_valid && head_pop)) begin
      $display("ERROR %0t: capture queue overflow", $time);
      errors = errors + 1;
    end
  end

  // MOCK CROSSBAR
  always @(posedge clk_core) begin
    #0.2;
    head_pop = ($urandom % 100) < pop_percent;
  end

  // STIMULUS
  task automatic wait_div2(input int cycles);
    repeat (cycles) @(posedge clk_div2);
    #0.2;
  endtask

  task automatic send(input logic [63:0] data, output logic accepted);
    int waited;
    in_valid = 1'b1;
    in_data = data;
    waited = 0;
    accepted = 1'b0;
    while (!accepted && waited < 80) begin
      @(posedge clk_div2);
      if (in_ready) begin
        accepted = 1'b1;
      end
      waited = waited + 1;
    end
    #0.2;
    in_valid = 1'b0;
    if (accepted) begin
      pending[pending_count] = data;
      pending_count = pending_count + 1;
      model_run();
    end
  endtask

  task automatic send_single(input logic [31:0] key, input logic [15:0] energy);
    logic accepted;
    send({key, 16'(expect_write), energy}, accepted);
    if (!accepted) begin
      $display("ERROR %0t: transfer with key %08x not accepted", $time, key);
      errors = errors + 1;
    end
  endtask

  // Let the lane and the queue empty, then check that every expected entry has been seen.
  task automatic drain(input string phase);
    int waited;
    waited = 0;
    while ((expect_read < expect_write || u_lane.buffer_count > (pending_count > 0 ? 1 : 0)
            || head_valid || u_lane.mark_pending) && waited < 400) begin
      wait_div2(1);
      waited = waited + 1;
    end
    wait_div2(8);
    if (expect_read != expect_write) begin
      $display("ERROR %s: %0d entries expected, %0d seen", phase, expect_write, expect_read);
      errors = errors + 1;
    end
    if (singles != 32'(model_singles) || late_singles != 32'(model_late)
        || carried_singles != 32'(model_carried) || dropped_singles != 32'(model_dropped)) begin
      $display("ERROR %s: counters %0d %0d %0d %0d, model %0d %0d %0d %0d", phase, singles, late_singles,
               carried_singles, dropped_singles, model_singles, model_late, model_carried, model_dropped);
      errors = errors + 1;
    end
    if (mark_seen && last_mark != model_mark && u_lane.enabled) begin
      $display("ERROR %s: last watermark %08x, model %08x", phase, last_mark, model_mark);
      errors = errors + 1;
    end
    $display("%s: %0d singles, %0d late, %0d carried, %0d dropped, %0d entries", phase, singles, late_singles,
             carried_singles, dropped_singles, entries_seen);
  endtask

  // Frame control releases R and moves the floor to at least the new S.
  task automatic release_frame(input int floor_frames);
    model_fill[model_slot] = 0;
    model_slot = (model_slot + 1) % 16;
    model_start = model_start + 32'(FRAME_TICKS);
    model_floor = latest(model_floor, model_start + 32'(floor_frames * FRAME_TICKS));
    model_mark = latest(model_mark, model_floor);
    model_run();
    @(posedge clk_core);
    #0.2;
    grid_slot = 4'(model_slot);
    grid_start = model_start;
    grid_floor = model_floor;
    wait_div2(4);
  endtask

  task automatic set_floor(input logic [31:0] floor);
    model_floor = floor;
    model_mark = latest(model_mark, model_floor);
    @(posedge clk_core);
    #0.2;
    grid_floor = floor;
    wait_div2(4);
  endtask

  // DIRECTED AND RANDOM PHASES
  logic [31:0] base;
  logic [31:0] now;
  logic [31:0] key;
  logic        accepted;
  int          cycles;
  int          ready_cycles;
  int          empty_offset;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    errors = 0;
    entries_seen = 0;
    mark_seen = 1'b0;
    last_mark = '0;
    expect_write = 0;
    expect_read = 0;
    pending_count = 0;
    model_hold = 1'b1;
    model_singles = 0;
    model_late = 0;
    model_carried = 0;
    model_dropped = 0;
    for (int i = 0; i < 16; i++) begin
      model_fill[i] = 0;
    end
    pop_percent = 100;
    head_pop = 1'b0;
    port_hold = 1'b1;
    in_valid = 1'b0;
    in_data = '0;
    cfg_enable = 8'h00;
    cfg_allowance = 16'd0;
    grid_valid = 1'b0;
    grid_slot = '0;
    grid_start = '0;
    grid_floor = '0;

    u_clocks.reset_for(20);
    wait_div2(3);

    // Ports held: in_ready low.
    cfg_enable = 8'h01 << STREAM;
    model_allowance = 16'(FRAME_TICKS / 2);
    cfg_allowance = model_allowance;
    wait_div2(3);
    if (in_ready) begin
      $display("ERROR: in_ready high while the port is held");
      errors = errors + 1;
    end
    port_hold = 1'b0;
    wait_div2(2);

    // START AFTER RESET
    base = 32'hFFFF_0000 - 32'(3 * FRAME_TICKS);
    expect_entry(KIND_FIRST, {base + 32'(FRAME_TICKS), 16'd7, 16'd100}, 0, 0, 0, 1'b1);
    send({base + 32'(FRAME_TICKS), 16'd7, 16'd100}, accepted);
    wait_div2(3);
    if (in_ready) begin
      $display("ERROR: in_ready high after the first transfer, before the grid");
      errors = errors + 1;
    end
    if (expect_read != 1) begin
      $display("ERROR: first-key entry not seen");
      errors = errors + 1;
    end
    model_start = base;
    model_slot = 0;
    model_floor = base;
    model_mark = base;
    @(posedge clk_core);
    #0.2;
    grid_start = base;
    grid_slot = '0;
    grid_floor = base;
    grid_valid = 1'b1;
    model_hold = 1'b0;
    model_run();
    drain("start");

    // FRAMES AND CHUNK INDEX
    for (int i = 0; i < CHUNK_EVENTS - 1; i++) begin
      send_single(base + 32'(FRAME_TICKS + 10 * i), 16'd200);
    end
    send_single(base + 32'(3 * FRAME_TICKS + 5), 16'd300);
    send_single(base + 32'(3 * FRAME_TICKS - 1), 16'd301);
    send_single(base + 32'(4 * FRAME_TICKS), 16'd302);
    drain("frames");

    // CARRY AND DROP
    for (int i = 0; i < CHUNK_EVENTS + 3; i++) begin
      send_single(base + 32'(5 * FRAME_TICKS + 100 + i), 16'd400);
    end
    for (int i = 0; i < 2 * CHUNK_EVENTS + 2; i++) begin
      send_single(base + 32'(7 * FRAME_TICKS + 100 + i), 16'd410);
    end
    drain("carry and drop");
    if (carried_singles < 32'(CHUNK_EVENTS)) begin
      $display("ERROR: carry phase carried only %0d", carried_singles);
      errors = errors + 1;
    end
    if (dropped_singles < 32'd2) begin
      $display("ERROR: carry phase dropped only %0d", dropped_singles);
      errors = errors + 1;
    end

    // LATE
    send_single(base - 32'd1, 16'd500);
    send_single(base + 32'(9 * FRAME_TICKS + 3 * FRAME_TICKS / 4), 16'd501);
    send_single(base + 32'(9 * FRAME_TICKS - 1), 16'd502);
    send_single(base + 32'(8 * FRAME_TICKS + 10), 16'd503);
    send_single(base + 32'(9 * FRAME_TICKS + 1), 16'd504);
    send_single(base + 32'(9 * FRAME_TICKS), 16'd0);
    drain("late");
    if (late_singles < 32'd3) begin
      $display("ERROR: late phase counted %0d", late_singles);
      errors = errors + 1;
    end

    // WAIT AT THE WINDOW'S END AND CARRY OUT OF THE WINDOW
    send_single(base + 32'(16 * FRAME_TICKS), 16'd600);
    wait_div2(6);
    if (!mark_seen || last_mark != base + 32'(16 * FRAME_TICKS) - 32'(model_allowance)) begin
      $display("ERROR: no watermark update before the single waits (%08x)", last_mark);
      errors = errors + 1;
    end
    send({base + 32'(15 * FRAME_TICKS + 1), 16'd1, 16'd601}, accepted);
    wait_div2(4);
    if (in_ready) begin
      $display("ERROR: in_ready high with a waiting single and a full buffer");
      errors = errors + 1;
    end
    release_frame(0);
    drain("wait");
    for (int i = 0; i < CHUNK_EVENTS + 2; i++) begin
      send_single(base + 32'(16 * FRAME_TICKS + 50 + i), 16'd610);
    end
    drain("out of window");

    // IDLE MARKERS AND THE FLOOR
    set_floor(base + 32'(11 * FRAME_TICKS));
    send_single(base + 32'(11 * FRAME_TICKS + 2), 16'd0);
    send_single(base + 32'(11 * FRAME_TICKS + 3), 16'd700);
    drain("floor");
    for (int i = 0; i < 12; i++) begin
      release_frame(11);
    end
    drain("release");

    // THROUGHPUT: one transfer a clk_div2 cycle
    pop_percent = 100;
    now = model_mark + 32'd1;
    cycles = 0;
    ready_cycles = 0;
    for (int i = 0; i < 40; i++) begin
      in_valid = 1'b1;
      in_data = {now + 32'(i * 16), 16'd9, 16'd800};
      @(posedge clk_div2);
      cycles = cycles + 1;
      if (in_ready) begin
        pending[pending_count] = in_data;
        pending_count = pending_count + 1;
        ready_cycles = ready_cycles + 1;
      end
      #0.2;
      model_run();
    end
    in_valid = 1'b0;
    drain("throughput");
    if (ready_cycles != cycles) begin
      $display("ERROR: %0d transfers in %0d clk_div2 cycles", ready_cycles, cycles);
      errors = errors + 1;
    end

    // RANDOM TRAFFIC
    for (int phase = 0; phase < 6; phase++) begin
      pop_percent = (phase % 2 == 0) ? 100 : 25;
      model_allowance = 16'($urandom % (3 * FRAME_TICKS));
      cfg_allowance = model_allowance;
      wait_div2(4);
      now = model_mark + 32'(model_allowance);
      for (int i = 0; i < 300; i++) begin
        now = now + 32'($urandom % (FRAME_TICKS / 16));
        case ($urandom % 60)
          0: key = model_start + 32'(16 * FRAME_TICKS + $urandom % FRAME_TICKS);
          1: key = model_start - 32'($urandom % FRAME_TICKS);
          2, 3, 4, 5, 6, 7, 8, 9: key = now - 32'($urandom % (2 * FRAME_TICKS));
          default: key = now - 32'($urandom % (FRAME_TICKS / 4));
        endcase
        send({key, 16'($urandom), 16'(($urandom % 8 == 0) ? 0 : 1 + $urandom % 1000)}, accepted);
        if (!accepted) begin
          // Only a waiting single may stall the lane that long.
          if (pending_count == 0 || pending[0][15:0] == 16'd0) begin
            $display("ERROR %0t: lane stalled without a waiting single", $time);
            errors = errors + 1;
          end
          release_frame(0);
        end
        if (now - model_start > 32'(13 * FRAME_TICKS)) begin
          wait_div2(20);
          release_frame($urandom % 3);
        end
      end
      while (pending_count > 0) begin
        wait_div2(20);
        release_frame(0);
      end
      drain($sformatf("random %0d", phase));
    end

    // DISABLE WITH SINGLES BUFFERED: the four with credits are placed, the two behind are discarded
    pop_percent = 0;
    wait_div2(20);
    empty_offset = 0;
    while (empty_offset == 0) begin
      for (int k = 14; k >= 1; k--) begin
        if (model_fill[(model_slot + k) % 16] == 0
            && later(model_start + 32'((k + 1) * FRAME_TICKS), model_mark)) begin
          empty_offset = k;
        end
      end
      if (empty_offset == 0) begin
        release_frame(0);
      end
    end
    model_hold = 1'b1;
    now = model_start + 32'(empty_offset * FRAME_TICKS);
    for (int i = 0; i < 7; i++) begin
      send({now + 32'(i), 16'd3, 16'd850}, accepted);
      if (accepted != (i < 6)) begin
        $display("ERROR: buffered transfer %0d accepted %0d", i, accepted);
        errors = errors + 1;
      end
    end
    pending_count = 4;
    model_hold = 1'b0;
    model_run();
    cfg_enable = 8'h00;
    wait_div2(6);
    if (u_lane.buffer_count != 2'd0) begin
      $display("ERROR: disabled lane kept %0d buffered transfers", u_lane.buffer_count);
      errors = errors + 1;
    end

    // DISABLE: in_ready high, transfers discarded, W follows F
    pop_percent = 100;
    wait_div2(10);
    if (!in_ready || last_enabled) begin
      $display("ERROR: disabled lane has in_ready %0d, last reported enable %0d", in_ready, last_enabled);
      errors = errors + 1;
    end
    in_valid = 1'b1;
    in_data = {model_start + 32'(FRAME_TICKS), 16'd1, 16'd900};
    wait_div2(4);
    in_valid = 1'b0;
    set_floor(model_mark + 32'(FRAME_TICKS));
    wait_div2(6);
    if (last_mark != model_floor || u_lane.singles != 32'(model_singles)) begin
      $display("ERROR: disabled lane watermark %08x, floor %08x", last_mark, model_floor);
      errors = errors + 1;
    end
    cfg_enable = 8'h01 << STREAM;
    wait_div2(6);
    send_single(model_start + 32'(FRAME_TICKS), 16'd901);
    drain("disable");

    if (errors == 0) begin
      $display("PASS tb_lane CHUNK_EVENTS=%0d", CHUNK_EVENTS);
    end else begin
      $display("FAIL tb_lane CHUNK_EVENTS=%0d with %0d errors", CHUNK_EVENTS, errors);
    end
    $finish;
  end

endmodule
