`timescale 1ns/1ps

module helston_smt_tb;
  import helston_model::*;

  // REGISTER MAP
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_ENABLE = 8'h01;
  localparam logic [7:0] REG_ALLOWANCE = 8'h02;
  localparam logic [7:0] REG_CREDITS = 8'h03;
  localparam logic [7:0] REG_SNAPSHOT = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h05;
  localparam logic [7:0] REG_SINGLES = 8'h10;
  localparam logic [7:0] REG_LATE = 8'h18;
  localparam logic [7:0] REG_CARRIED = 8'h20;
  localparam logic [7:0] REG_DROPPED = 8'h28;
  localparam logic [7:0] REG_LATE_QUEUE_DROPS = 8'h30;
  localparam logic [7:0] REG_FRAMES_CLOSED = 8'h31;
  localparam logic [7:0] REG_BEATS_OUT = 8'h32;

  localparam logic [1:0] OP_NOP = 2'b00;
  localparam logic [1:0] OP_WRITE = 2'b01;
  localparam logic [1:0] OP_READ = 2'b10;
  localparam logic [1:0] OP_DONE = 2'b11;

  localparam logic [23:0] ID_MARK = 24'h48534D;

  // A ring write reaches the data path within about 60 ns; we allow three times that
  localparam real SETTLE_NS = 200.0;
  localparam int QUIET_CYCLES = 400;

  // PORTS
  logic         clk_core = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_ring = 1'b0;
  logic         ring_rst_n;
  logic         scan_mode;
  logic         scan_enable;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic [7:0]   in_valid;
  logic [511:0] in_data;
  logic [7:0]   in_ready;
  logic         in_phase;
  logic         out_valid;
  logic [255:0] out_data;
  logic [3:0]   out_keep;
  logic [3:0]   out_carried;
  logic         out_late;
  logic         out_frame_end;
  logic         out_credit;
  logic         out_phase;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;

  helston_smt dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .clk_ring      (clk_ring),
    .ring_rst_n    (ring_rst_n),
    .scan_mode     (scan_mode),
    .scan_enable   (scan_enable),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .in_phase      (in_phase),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .out_keep      (out_keep),
    .out_carried   (out_carried),
    .out_late      (out_late),
    .out_frame_end (out_frame_end),
    .out_credit    (out_credit),
    .out_phase     (out_phase),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data)
  );

  // RUN CONTROL
  string        test_name;
  int           seed;
  real          period_ns;
  bit           started = 1'b0;
  bit           failed = 1'b0;
  bit           trace;
  longint       cycle = 0;
  longint       ring_cycle = 0;
  helston_model model;
  int           chunk_events;
  longint       frame_length;

  function automatic void fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, reason, cycle, $realtime);
      $finish;
    end
  endfunction

  function automatic void check_model();
    if (model != null && model.error != "") begin
      fail({"model: ", model.error});
    end
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // CLOCKS
  // Edges are placed on an accumulated time, so the period holds on average at 1 ps precision
  initial begin
    real next_edge;
    clk_core = 0;
    period_ns = 0.8889;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns given, using %0.4f ns", period_ns);
    end
    next_edge = 0.0;
    forever begin
      next_edge = next_edge + period_ns / 2.0;
      #(next_edge - $realtime);
      clk_core = ~clk_core;
    end
  end

  // clk_ring is started off any clk_core edge, and the two drift against each other
  initial begin
    clk_ring = 0;
    #3.217;
    forever begin
      #5.0;
      clk_ring = ~clk_ring;
    end
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;
  end

  always @(posedge clk_ring) begin
    ring_cycle = ring_cycle + 1;
  end

  // DIVIDER AND RESET TRACKING
  bit     phase_known;
  longint release_edge;
  bit     reset_active;
  longint hold_edge;
  longint hold_in_edge;
  longint hold_out_edge;
  bit     ports_open;
  longint open_cycle;
  bit     closing;
  real    logic_reset_ns;

  function automatic bit div2_edge(longint m);
    if (!phase_known || m < release_edge + 3) begin
      return 0;
    end
    return ((m - release_edge - 3) % 2) == 0;
  endfunction

  function automatic bit div4_edge(longint m);
    if (!phase_known || m < release_edge + 5) begin
      return 0;
    end
    return ((m - release_edge - 5) % 4) == 0;
  endfunction

  function automatic longint next_div2(longint m);
    longint e;
    e = m + 1;
    while (!div2_edge(e)) begin
      e++;
    end
    return e;
  endfunction

  function automatic longint next_div4(longint m);
    longint e;
    e = m + 1;
    while (!div4_edge(e)) begin
      e++;
    end
    return e;
  endfunction

  // INGRESS STIMULUS
  logic [63:0] offer_queue[8][$];
  int          offer_rate[8];
  bit          transferred[8];
  bit          stream_quiet[8];
  int          next_id;
  int          idle_id;
  int          bench_singles[8];
  int          discarded[8];
  longint      last_transfer_cycle;
  longint      gen_high[8];
  longint      accepted_high[8];
  logic [31:0] grid_key;
  longint      allowance_ceiling;
  longint      offer_from[8];
  longint      idle_cycle[8];

  // ENABLE CHANGES IN TRAFFIC
  // Transfers taken while a stream's ENABLE change is on its way stay out of the model until the
  // egress has shown which of them the lane took.
  bit          moving[8];
  int          moving_ids[8][$];
  logic [63:0] moving_data[int];
  longint      moving_cycle[int];
  longint      moving_frame[int];
  bit          moving_carried[int];
  bit          moving_late[int];

  function automatic logic [63:0] make_single(int stream, logic [31:0] key);
    logic [27:0] id;
    id = next_id[27:0];
    next_id++;
    return {key, stream[2:0], id[27:15], 1'b1, id[14:0]};
  endfunction

  function automatic logic [63:0] make_idle(int stream, logic [31:0] key);
    return {key, stream[2:0], 13'h0, 16'h0};
  endfunction

  function automatic int id_of(logic [63:0] data);
    return int'({data[28:16], data[14:0]});
  endfunction

  function automatic int stream_of(logic [63:0] data);
    return int'(data[31:29]);
  endfunction

  function automatic logic [31:0] key_at(longint frame, longint offset);
    longint position;
    position = frame * frame_length + offset;
    return grid_key + position[31:0];
  endfunction

  function automatic void track_key(int stream, longint position);
    if (position > gen_high[stream]) begin
      gen_high[stream] = position;
    end
  endfunction

  function automatic void push_single(int stream, longint position);
    offer_queue[stream].push_back(make_single(stream, key_at(0, position)));
    track_key(stream, position);
  endfunction

  function automatic void push_idle(int stream, longint position);
    offer_queue[stream].push_back(make_idle(stream, key_at(0, position)));
    track_key(stream, position);
  endfunction

  function automatic void flush_offers();
    for (int s = 0; s < 8; s++) begin
      offer_queue[s].delete();
      in_valid[s] = 0;
      transferred[s] = 0;
    end
  endfunction

  // EGRESS STIMULUS AND SCOREBOARD STATE
  int          credit_mode;
  int          credit_limit;
  int          outstanding;
  int          owed;
  int          extra_credits;
  longint      credit_edge;
  bit          credit_is_extra;
  bit          credit_until_beat;      // a spare credit at every edge up to the first beat
  int          beats_at_spare_credit;
  int          beats_out;
  longint      last_beat_cycle;
  bit          frame_open;
  logic [63:0] frame_events[$];
  bit          frame_carried[$];
  longint      frame_first_cycle;
  longint      first_beat[longint];
  longint      last_beat[longint];
  int          carried_seen[8];
  int          late_beats_full;
  int          late_beats_partial;
  int          stream_seen[8];
  int          last_late_id[8];
  longint      release_queue_frame[$];
  longint      release_queue_cycle[$];
  longint      released_floor;
  bit          held_beat_valid;
  logic [255:0] held_data;
  logic [3:0]  held_keep;
  logic [3:0]  held_carried;
  logic        held_late;
  logic        held_frame_end;
  longint      beat_log_cycle[$];
  int          beat_log_events[$];

  // RING SHADOW AND DATA PATH CONFIGURATION
  logic [7:0]  reg_enable;
  logic [15:0] reg_allowance;
  logic [3:0]  reg_credits;

  // CORE MONITOR
  logic [7:0]   prev_in_ready;
  logic         prev_in_phase;
  logic         prev_out_valid;
  logic [255:0] prev_out_data;
  logic [3:0]   prev_out_keep;
  logic [3:0]   prev_out_carried;
  logic         prev_out_late;
  logic         prev_out_frame_end;
  logic         prev_out_phase;

  always @(negedge clk_core) begin
    if (started && !failed) begin
      core_step();
    end
  end

  function automatic void core_step();
    longint m;
    m = cycle;

    if (reset_active && m == hold_edge + 8) begin
      phase_known = 0;
      logic_reset_ns = $realtime;
    end

    check_phase(m);
    check_stability(m);
    check_holds(m);

    if (div4_edge(m)) begin
      egress_edge(m);
    end

    if (div2_edge(m + 1)) begin
      for (int s = 0; s < 8; s++) begin
        if (in_valid[s] && in_ready[s]) begin
          take_transfer(s, m + 1);
        end
      end
    end else begin
      drive_offers();
    end

    if (reset_active && m == hold_in_edge) begin
      flush_offers();
    end

    prev_in_ready = in_ready;
    prev_in_phase = in_phase;
    prev_out_valid = out_valid;
    prev_out_data = out_data;
    prev_out_keep = out_keep;
    prev_out_carried = out_carried;
    prev_out_late = out_late;
    prev_out_frame_end = out_frame_end;
    prev_out_phase = out_phase;
  endfunction

  // in_phase and out_phase against the edges that the release of rst_n fixes
  function automatic void check_phase(longint m);
    logic expected_in;
    logic expected_out;

    if (m >= hold_edge + 10 && m <= release_edge + 2 && (reset_active || m > hold_edge)) begin
      if (in_phase !== 1'b0) begin
        fail("in_phase is not 0 in reset or before the first clk_div2 edge");
      end
    end
    if (m >= hold_edge + 10 && m <= release_edge + 4 && (reset_active || m > hold_edge)) begin
      if (out_phase !== 1'b0) begin
        fail("out_phase is not 0 in reset or before the first clk_div4 edge");
      end
    end

    if (!phase_known || (reset_active && m > hold_edge + 7)) begin
      return;
    end
    if (m >= release_edge + 3) begin
      expected_in = ((((m - release_edge - 3) / 2) % 2) == 0);
      if (in_phase !== expected_in) begin
        fail($sformatf("in_phase is %b after edge R0+%0d, expected %b", in_phase, m - release_edge, expected_in));
      end
    end
    if (m >= release_edge + 5) begin
      expected_out = ((((m - release_edge - 5) / 4) % 2) == 0);
      if (out_phase !== expected_out) begin
        fail($sformatf("out_phase is %b after edge R0+%0d, expected %b", out_phase, m - release_edge, expected_out));
      end
    end
  endfunction

  // Registers on the divided clocks change only at their own edges
  function automatic void check_stability(longint m);
    if (!phase_known || m < release_edge + 4 || (reset_active && m > hold_edge + 7)) begin
      return;
    end
    if (!div2_edge(m)) begin
      if (in_ready !== prev_in_ready || in_phase !== prev_in_phase) begin
        fail("in_ready or in_phase changed between clk_div2 edges");
      end
    end
    if (m >= release_edge + 6 && !div4_edge(m)) begin
      if (out_valid !== prev_out_valid || out_keep !== prev_out_keep || out_carried !== prev_out_carried ||
          out_late !== prev_out_late || out_frame_end !== prev_out_frame_end || out_phase !== prev_out_phase ||
          out_data !== prev_out_data) begin
        fail("an egress output changed between clk_div4 edges");
      end
    end
  endfunction

  // No port takes or gives anything while the logic behind it is held or in reset
  function automatic void check_holds(longint m);
    if (ports_open) begin
      if ($isunknown(in_ready) || $isunknown(out_valid)) begin
        fail("in_ready or out_valid unknown while the ports are open");
      end
      for (int s = 0; s < 8; s++) begin
        if (!model.enable[s] && !stream_quiet[s] && !moving[s] && m > open_cycle && in_ready[s] !== 1'b1) begin
          fail($sformatf("in_ready of disabled stream %0d is low", s));
        end
      end
      return;
    end
    if (m >= hold_in_edge && in_ready !== 8'h00) begin
      if (reset_active || m <= release_edge + 2) begin
        fail($sformatf("in_ready is %h while the ports are held for reset (hold edge %0d, release %0d)", in_ready, hold_edge, release_edge));
      end else if (!div2_edge(m)) begin
        fail("the ingress ports opened off a clk_div2 edge");
      end else begin
        ports_open = 1;
        open_cycle = m;
        held_beat_valid = 0;
        outstanding = 0;
        owed = 0;
        credit_limit = (reg_credits == 0) ? 1 : int'(reg_credits);
        note($sformatf("ports open %0d cycles after release, credits %0d", m - release_edge, credit_limit));
      end
    end
    if (m >= hold_out_edge && !ports_open && out_valid !== 1'b0) begin
      fail("out_valid is high while the egress is held for reset");
    end
  endfunction

  // EGRESS
  // A beat after edge m was decided from the count before m, so the credit sampled at m comes after it
  function automatic void egress_edge(longint m);
    bit beat_sent;
    beat_sent = 0;
    if (closing && m >= hold_out_edge) begin
      closing = 0;
      frame_open = 0;
      frame_events.delete();
      frame_carried.delete();
    end

    if (out_valid === 1'b1) begin
      if (closing) begin
        take_closing_beat();
      end else if (!ports_open) begin
        fail("out_valid is high while the egress is held");
      end else begin
        if (m == open_cycle) begin
          fail("a beat left at the edge where the port opened");
        end
        outstanding++;
        owed++;
        beats_out++;
        beat_sent = 1;
        last_beat_cycle = m;
        if (outstanding > credit_limit) begin
          fail($sformatf("%0d beats outstanding against %0d credits", outstanding, credit_limit));
        end
        for (int lane = 0; lane < 4; lane++) begin
          if (!out_keep[lane] && (out_data[64 * lane +: 64] != 0 || out_carried[lane])) begin
            fail($sformatf("lane %0d without an event does not carry zeros", lane));
          end
        end
        take_beat(m);
        held_beat_valid = 1;
        held_data = out_data;
        held_keep = out_keep;
        held_carried = out_carried;
        held_late = out_late;
        held_frame_end = out_frame_end;
      end
    end else if (out_valid !== 1'b0 && ports_open) begin
      fail("out_valid is unknown");
    end else if (ports_open && held_beat_valid) begin
      if (out_data !== held_data || out_keep !== held_keep || out_carried !== held_carried ||
          out_late !== held_late || out_frame_end !== held_frame_end) begin
        fail("the egress outputs did not hold the last beat while out_valid was low");
      end
    end

    // The first beat after the spare credits must leave at an edge that samples one
    if (credit_until_beat && beat_sent) begin
      if (credit_edge != m || !credit_is_extra) begin
        fail("the first beat left at an edge without a spare credit");
      end
      credit_until_beat = 0;
      beats_at_spare_credit = beats_out;
    end

    if (credit_edge == m) begin
      if (!credit_is_extra) begin
        outstanding--;
      end
      credit_edge = -1;
    end

    out_credit = 0;
    if (ports_open && !reset_active) begin
      if (credit_until_beat) begin
        out_credit = 1;
        credit_edge = m + 4;
        credit_is_extra = 1;
      end else if (extra_credits > 0) begin
        out_credit = 1;
        credit_edge = m + 4;
        credit_is_extra = 1;
        extra_credits--;
      end else if (owed > 0 && (credit_mode == 0 || (credit_mode == 2 && $urandom_range(99) < 30))) begin
        out_credit = 1;
        credit_edge = m + 4;
        credit_is_extra = 0;
        owed--;
      end
    end
  endfunction

  function automatic void take_closing_beat();
    for (int lane = 0; lane < 4; lane++) begin
      if (out_keep[lane]) begin
        logic [63:0] data;
        int id;
        data = out_data[64 * lane +: 64];
        id = id_of(data);
        if (!model.singles.exists(id) || model.singles[id].data != data || model.singles[id].seen) begin
          fail($sformatf("beat after rst_n fell holds an event that was never accepted: %h", data));
        end else begin
          model.singles[id].seen = 1;
        end
      end
    end
  endfunction

  function automatic void take_beat(longint m);
    int events;
    if (trace) begin
      $display("[%0d] beat keep %b carried %b late %b end %b data %h", m, out_keep, out_carried, out_late,
               out_frame_end, out_data);
    end
    if (!(out_keep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111})) begin
      fail($sformatf("out_keep %b is not filled from lane 0", out_keep));
    end
    if ((out_carried & ~out_keep) != 0) begin
      fail("out_carried set on an empty lane");
    end
    events = $countones(out_keep);
    beat_log_cycle.push_back(m);
    beat_log_events.push_back(events);

    if (out_late) begin
      if (out_carried != 0 || out_frame_end) begin
        fail("a late beat has out_carried or out_frame_end set");
      end
      if (frame_open) begin
        fail("a late beat falls between two beats of one frame");
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (out_keep[lane]) begin
          take_late(out_data[64 * lane +: 64]);
        end
      end
      if (out_keep == 4'b1111) begin
        late_beats_full++;
      end else begin
        late_beats_partial++;
      end
      return;
    end

    if (!frame_open) begin
      frame_open = 1;
      frame_first_cycle = m;
      frame_events.delete();
      frame_carried.delete();
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (out_keep[lane]) begin
        frame_events.push_back(out_data[64 * lane +: 64]);
        frame_carried.push_back(out_carried[lane]);
      end
    end
    if (!out_frame_end && out_keep != 4'b1111) begin
      fail("a partial beat that does not end its frame");
    end
    if (out_frame_end) begin
      finish_frame(m);
      frame_open = 0;
    end
  endfunction

  function automatic void take_late(logic [63:0] data);
    int id;
    int stream;
    id = id_of(data);
    stream = stream_of(data);
    if (moving_data.exists(id)) begin
      if (moving_data[id] != data) begin
        fail($sformatf("late beat holds an unknown event %h", data));
      end
      if (moving_late.exists(id) || moving_frame.exists(id)) begin
        fail($sformatf("late event %0d sent twice", id));
      end
      if (id <= last_late_id[stream]) begin
        fail($sformatf("late singles of stream %0d leave out of arrival order", stream));
      end
      moving_late[id] = 1;
      stream_seen[stream]++;
      last_late_id[stream] = id;
      return;
    end
    if (!model.singles.exists(id) || model.singles[id].data != data) begin
      fail($sformatf("late beat holds an unknown event %h", data));
      return;
    end
    if (model.singles[id].epoch != model.epoch) begin
      fail($sformatf("late beat holds event %0d from before the last reset", id));
    end
    if (model.singles[id].fate != FATE_LATE) begin
      fail($sformatf("event %0d (stream %0d, frame %0d) sent as late, model says %s", id, stream,
                     model.singles[id].frame, model.singles[id].fate.name()));
    end
    if (model.singles[id].seen) begin
      fail($sformatf("late event %0d sent twice", id));
    end
    if (id <= last_late_id[stream]) begin
      fail($sformatf("late singles of stream %0d leave out of arrival order", stream));
    end
    model.singles[id].seen = 1;
    stream_seen[stream]++;
    last_late_id[stream] = id;
  endfunction

  function automatic void finish_frame(longint m);
    longint frame;
    longint previous;
    int observed[$];
    int expected[$];
    bit observed_set[int];

    frame = model.frame_of_key(frame_events[0][63:32]) + (frame_carried[0] ? 1 : 0);
    previous = 0;
    for (int i = 0; i < frame_events.size(); i++) begin
      logic [63:0] data;
      longint position;
      longint key_frame;
      int id;
      data = frame_events[i];
      position = model.position_of(data[63:32]);
      key_frame = model.frame_of(position);
      id = id_of(data);
      if (key_frame != frame && key_frame != frame - 1) begin
        fail($sformatf("frame %0d holds key %h of frame %0d", frame, data[63:32], key_frame));
      end
      if (frame_carried[i] != (key_frame == frame - 1)) begin
        fail($sformatf("out_carried is %b for key %h in frame %0d", frame_carried[i], data[63:32], frame));
      end
      if (i > 0 && position < previous) begin
        fail($sformatf("keys out of order in frame %0d", frame));
      end
      previous = position;
      if (moving_data.exists(id)) begin
        if (moving_data[id] != data) begin
          fail($sformatf("frame %0d holds an event that was never accepted: %h", frame, data));
        end
        if (moving_late.exists(id) || moving_frame.exists(id)) begin
          fail($sformatf("event %0d sent twice", id));
        end
        moving_frame[id] = frame;
        moving_carried[id] = frame_carried[i];
        stream_seen[stream_of(data)]++;
        if (frame_carried[i]) begin
          carried_seen[stream_of(data)]++;
        end
        continue;
      end
      if (!model.singles.exists(id) || model.singles[id].data != data) begin
        fail($sformatf("frame %0d holds an event that was never accepted: %h", frame, data));
        return;
      end
      if (model.singles[id].epoch != model.epoch) begin
        fail($sformatf("frame %0d holds event %0d from before the last reset", frame, id));
      end
      if (model.singles[id].seen) begin
        fail($sformatf("event %0d sent twice", id));
      end
      model.singles[id].seen = 1;
      stream_seen[stream_of(data)]++;
      observed.push_back(id);
      observed_set[id] = 1;
      if (frame_carried[i]) begin
        carried_seen[stream_of(data)]++;
      end
    end

    model.frame_sent(frame, observed);
    check_model();
    expected = model.sent_members;
    foreach (expected[i]) begin
      if (!observed_set.exists(expected[i])) begin
        fail($sformatf("frame %0d lacks event %0d of stream %0d (%s)", frame, expected[i],
                       model.singles[expected[i]].stream, model.singles[expected[i]].fate.name()));
      end
    end
    if (expected.size() != observed.size()) begin
      foreach (observed[i]) begin
        if (model.singles[observed[i]].target != frame ||
            !(model.singles[observed[i]].fate inside {FATE_PLACED, FATE_CARRIED})) begin
          fail($sformatf("frame %0d holds event %0d of stream %0d, which the model gives %s in frame %0d", frame,
                         observed[i], model.singles[observed[i]].stream, model.singles[observed[i]].fate.name(),
                         model.singles[observed[i]].target));
        end
      end
      fail($sformatf("frame %0d has %0d events, expected %0d", frame, observed.size(), expected.size()));
    end

    first_beat[frame] = frame_first_cycle;
    last_beat[frame] = m;
    release_queue_frame.push_back(frame);
    release_queue_cycle.push_back(frame_first_cycle);
  endfunction

  // Frames whose first beat has left were released some time before
  function automatic longint released_at(longint at);
    while (release_queue_cycle.size() > 0 && release_queue_cycle[0] <= at - 8) begin
      if (release_queue_frame[0] + 1 > released_floor) begin
        released_floor = release_queue_frame[0] + 1;
      end
      void'(release_queue_frame.pop_front());
      void'(release_queue_cycle.pop_front());
    end
    return released_floor;
  endfunction

  // INGRESS
  function automatic void take_transfer(int stream, longint at);
    logic [63:0] data;
    data = in_data[64 * stream +: 64];
    if (trace) begin
      $display("[%0d] stream %0d transfer %h", at, stream, data);
    end
    transferred[stream] = 1;
    last_transfer_cycle = at;
    if (reset_active) begin
      return;
    end
    if (data[15:0] == 0) begin
      idle_cycle[stream] = at;
    end
    if (moving[stream]) begin
      if (data[15:0] == 0) begin
        fail($sformatf("stream %0d sent an idle marker while its ENABLE change was on its way", stream));
      end
      moving_ids[stream].push_back(id_of(data));
      moving_data[id_of(data)] = data;
      moving_cycle[id_of(data)] = at;
      return;
    end
    if (!model.enable[stream]) begin
      discarded[stream]++;
      return;
    end
    if (data[15:0] != 0) begin
      bench_singles[stream]++;
    end
    if (data[15:0] == 0) begin
      idle_id--;
    end
    model.accept(stream, data, at, released_at(at), (data[15:0] != 0) ? id_of(data) : idle_id);
    check_model();
    if (model.grid_set && model.position_of(data[63:32]) > accepted_high[stream]) begin
      accepted_high[stream] = model.position_of(data[63:32]);
    end
  endfunction

  function automatic void drive_offers();
    for (int s = 0; s < 8; s++) begin
      if (transferred[s]) begin
        transferred[s] = 0;
        in_valid[s] = 0;
        void'(offer_queue[s].pop_front());
      end
      if (!in_valid[s] && offer_queue[s].size() > 0 && !stream_quiet[s] && cycle + 2 >= offer_from[s]) begin
        if ($urandom_range(99) < offer_rate[s]) begin
          in_valid[s] = 1;
          in_data[64 * s +: 64] = offer_queue[s][0];
        end
      end
    end
  endfunction

  // RING DRIVER AND MONITOR
  typedef struct {
    bit         valid;
    logic [7:0] data;
    int         request;
    int         position;
    logic [7:0] expect_value;
    logic [7:0] expect_mask;
  } ring_byte_t;

  ring_byte_t  ring_tx[$];
  ring_byte_t  ring_history[8];
  int          next_request;
  logic [47:0] ring_result[int];
  int          ring_count[int];
  bit          ring_done[int];
  bit          ring_reset_active;
  longint      ring_reset_cycle;
  longint      ring_release_cycle;
  real         ring_address_ns[int];   // when each packet's address byte was driven

  always @(negedge clk_ring) begin
    if (started && !failed) begin
      ring_step();
    end
  end

  function automatic void ring_step();
    ring_byte_t sent;
    ring_byte_t drive;
    bit relaxed;
    bit settling;

    // byte sampled at edge r-1 must leave at edge r+1
    sent = ring_history[(ring_cycle - 1) % 8];
    relaxed = ring_reset_active || (ring_cycle <= ring_release_cycle + 5);
    if (ring_reset_active && ring_cycle >= ring_reset_cycle + 3 && ring_out_valid !== 1'b0) begin
      fail("ring_out_valid is high while ring_rst_n is in effect");
    end

    // ring_rst_n takes effect three ring edges after it falls, through its synchronizer and the output
    // register, and the outputs before that hold the registers' power-up state
    settling = ring_reset_active && ring_cycle < ring_reset_cycle + 3;
    if (!settling && (!relaxed || ring_out_valid === 1'b1)) begin
      if (ring_out_valid !== sent.valid) begin
        fail($sformatf("ring_out_valid is %b, expected %b two ring cycles after the input", ring_out_valid, sent.valid));
      end else if (sent.valid) begin
        if ((ring_out_data & sent.expect_mask) !== (sent.expect_value & sent.expect_mask)) begin
          fail($sformatf("ring byte %0d of request %0d is %h, expected %h", sent.position, sent.request,
                         ring_out_data, sent.expect_value));
        end
        if (sent.request >= 0) begin
          logic [47:0] bytes;
          bytes = ring_result.exists(sent.request) ? ring_result[sent.request] : 48'h0;
          bytes[8 * sent.position +: 8] = ring_out_data;
          ring_result[sent.request] = bytes;
          ring_count[sent.request] = ring_count.exists(sent.request) ? ring_count[sent.request] + 1 : 1;
          if (sent.position == 5 && ring_count[sent.request] == 6) begin
            ring_done[sent.request] = 1;
          end
        end
      end
    end

    drive.valid = 0;
    drive.data = 0;
    drive.request = -1;
    drive.position = 0;
    drive.expect_value = 0;
    drive.expect_mask = 0;
    if (ring_tx.size() > 0) begin
      drive = ring_tx.pop_front();
    end
    if (drive.valid && drive.request >= 0 && drive.position == 1) begin
      ring_address_ns[drive.request] = $realtime;
    end
    ring_in_valid = drive.valid;
    ring_in_data = drive.valid ? drive.data : 8'h00;
    ring_history[(ring_cycle + 1) % 8] = drive;
  endfunction

  function automatic void shadow_defaults();
    reg_enable = 8'hFF;
    reg_allowance = 16'h0;
    reg_credits = 4'd8;
  endfunction

  function automatic void clear_epoch();
    for (int s = 0; s < 8; s++) begin
      bench_singles[s] = 0;
      discarded[s] = 0;
      carried_seen[s] = 0;
      stream_seen[s] = 0;
      gen_high[s] = 0;
      accepted_high[s] = 0;
    end
    beats_out = 0;
    released_floor = 0;
    release_queue_frame.delete();
    release_queue_cycle.delete();
    first_beat.delete();
    last_beat.delete();
    owed = 0;
    outstanding = 0;
    extra_credits = 0;
    credit_edge = -1;
    credit_until_beat = 0;
  endfunction

  // SEQUENCES
  // Sequence tasks live in a class so that the simulator compiles each once instead of inlining it at
  // every call.
  class bench_sequences;

    function automatic int queue_packet(logic [1:0] op, logic [5:0] hop, logic [7:0] address, logic [31:0] data,
                                        int length);
      int request;
      logic [7:0] bytes[6];
      request = next_request++;
      bytes[0] = {op, hop};
      bytes[1] = address;
      bytes[2] = data[7:0];
      bytes[3] = data[15:8];
      bytes[4] = data[23:16];
      bytes[5] = data[31:24];
      for (int i = 0; i < length; i++) begin
        ring_byte_t item;
        item.valid = 1;
        item.data = bytes[i];
        item.request = (length == 6) ? request : -1;
        item.position = i;
        item.expect_value = bytes[i];
        item.expect_mask = 8'hFF;
        if (i == 0) begin
          if (op == OP_WRITE || op == OP_READ) begin
            item.expect_value = (hop == 0) ? {OP_DONE, 6'd0} : {op, hop - 6'd1};
          end
        end
        if (i >= 2 && op == OP_READ && hop == 0) begin
          item.expect_mask = 8'h00;
        end
        ring_tx.push_back(item);
      end
      return request;
    endfunction

    function automatic void queue_gap(int cycles);
      for (int i = 0; i < cycles; i++) begin
        ring_byte_t item;
        item.valid = 0;
        item.data = 0;
        item.request = -1;
        item.position = 0;
        item.expect_value = 0;
        item.expect_mask = 0;
        ring_tx.push_back(item);
      end
    endfunction

    task automatic wait_request(int request, output bit done);
      int waited;
      waited = 0;
      while (!ring_done.exists(request) && waited < 200) begin
        @(negedge clk_ring);
        waited++;
      end
      done = ring_done.exists(request);
    endtask

    function automatic logic [31:0] result_data(int request);
      return ring_result[request][47:16];
    endfunction

    task automatic ring_access(logic [1:0] op, logic [5:0] hop, logic [7:0] address, logic [31:0] data,
                               output logic [31:0] result);
      int request;
      bit done;
      request = queue_packet(op, hop, address, data, 6);
      wait_request(request, done);
      if (!done) begin
        fail($sformatf("ring request to address %h never came back", address));
      end
      result = result_data(request);
    endtask

    function automatic void shadow_write(logic [7:0] address, logic [31:0] data);
      case (address)
        REG_ENABLE: reg_enable = data[7:0];
        REG_ALLOWANCE: reg_allowance = 16'(model.stored_allowance(longint'(data[15:0])));
        REG_CREDITS: reg_credits = (data[3:0] == 0) ? 4'd1 : data[3:0];
        default: ;
      endcase
    endfunction


    function automatic bit shadow_known(logic [7:0] address, output logic [31:0] value);
      value = 0;
      case (address)
        REG_ID: value = {ID_MARK, 8'(chunk_events)};
        REG_ENABLE: value = {24'h0, reg_enable};
        REG_ALLOWANCE: value = {16'h0, reg_allowance};
        REG_CREDITS: value = {28'h0, reg_credits};
        REG_SNAPSHOT: value = 0;
        REG_STATUS: return 0;
        default: begin
          if (address >= 8'h10 && address <= 8'h32) begin
            return 0;
          end
        end
      endcase
      return 1;
    endfunction

    task automatic ring_write(logic [7:0] address, logic [31:0] data);
      logic [31:0] result;
      ring_access(OP_WRITE, 0, address, data, result);
      shadow_write(address, data);
    endtask

    task automatic ring_read(logic [7:0] address, output logic [31:0] value);
      ring_access(OP_READ, 0, address, 32'hA5A5_5A5A, value);
    endtask

    // Snapshot of the counters, polled until STATUS bit 0 clears
    task automatic take_snapshot(logic [31:0] data, output logic [31:0] status);
      int polls;
      ring_write(REG_SNAPSHOT, data);
      status = 1;
      polls = 0;
      while (status[0] && polls < 100) begin
        ring_read(REG_STATUS, status);
        polls++;
      end
      if (status[0]) begin
        fail("STATUS bit 0 never cleared after a snapshot");
      end
    endtask

    task automatic ring_expect(logic [7:0] address);
      logic [31:0] value;
      logic [31:0] expected;
      ring_read(address, value);
      if (shadow_known(address, expected) && value !== expected) begin
        fail($sformatf("register %h reads %h, expected %h", address, value, expected));
      end
    endtask

    task automatic ring_read_block(logic [7:0] addresses[$], output logic [31:0] values[$]);
      int requests[$];
      bit done;
      values.delete();
      foreach (addresses[i]) begin
        requests.push_back(queue_packet(OP_READ, 0, addresses[i], 32'h0, 6));
      end
      foreach (requests[i]) begin
        wait_request(requests[i], done);
        if (!done) begin
          fail($sformatf("ring read of %h never came back", addresses[i]));
        end
        values.push_back(result_data(requests[i]));
      end
    endtask

    // CONFIGURATION SEEN BY THE DATA PATH
    task automatic settle();
      #(SETTLE_NS);
    endtask

    task automatic set_allowance(longint value);
      longint stored;
      stored = model.stored_allowance(value);
      model.change_allowance(stored);
      if (stored > allowance_ceiling) begin
        allowance_ceiling = stored;
      end
      ring_write(REG_ALLOWANCE, value[31:0]);
      settle();
      model.set_allowance(stored);
    endtask

    // The streams whose bit changes must be quiet until this returns
    task automatic set_enable(logic [7:0] mask);
      logic [7:0] previous;
      longint floor_low;
      longint floor_high;
      previous = model.enable;
      for (int s = 0; s < 8; s++) begin
        if (!previous[s] && mask[s]) begin
          offer_queue[s].delete();
        end
        if (previous[s] != mask[s]) begin
          stream_quiet[s] = 1;
        end
      end
      wait_quiet(previous ^ mask);
      for (int s = 0; s < 8; s++) begin
        if (previous[s] && !mask[s]) begin
          wait_frames_sent(model.frame_of(accepted_high[s]) - 12);
        end
      end
      wait_cycles(100);
      for (int s = 0; s < 8; s++) begin
        if (previous[s] && !mask[s]) begin
          model.disable_stream(s);
        end
      end
      ring_write(REG_ENABLE, {24'h0, mask});
      settle();
      floor_low = (model.last_frame_sent + 1) * frame_length;
      floor_high = model.frame_of(model.floor_high()) * frame_length;
      if (floor_high < floor_low) begin
        floor_high = floor_low;
      end
      for (int s = 0; s < 8; s++) begin
        if (!previous[s] && mask[s]) begin
          model.enable_stream(s, floor_low, floor_high);
        end
        stream_quiet[s] = 0;
      end
    endtask

    // Disabling a stream discards what its lane still holds, so nothing of it may be waiting for the window
    task automatic wait_frames_sent(longint frame);
      int waited;
      waited = 0;
      while (model.last_frame_sent < frame && waited < 100000) begin
        @(negedge clk_core);
        waited++;
      end
      if (model.last_frame_sent < frame) begin
        fail($sformatf("frame %0d never left", frame));
      end
    endtask

    task automatic wait_quiet(logic [7:0] streams);
      int waited;
      waited = 0;
      while ((in_valid & streams) != 0 && waited < 100000) begin
        @(negedge clk_core);
        waited++;
      end
      if ((in_valid & streams) != 0) begin
        fail("a stream never finished its transfer");
      end
    endtask

    task automatic wait_offers_idle();
      int waited;
      waited = 0;
      while (waited < 200000) begin
        bit busy;
        busy = 0;
        for (int s = 0; s < 8; s++) begin
          if (in_valid[s] || (offer_queue[s].size() > 0 && !stream_quiet[s])) begin
            busy = 1;
          end
        end
        if (!busy) begin
          return;
        end
        @(negedge clk_core);
        waited++;
      end
      fail("ingress never took the offered transfers");
    endtask

    // RESETS

    // rst_n is driven at a clk_core falling edge, so the next rising edge samples it
    task automatic core_reset(int length);
      @(negedge clk_core);
      rst_n = 0;
      reset_active = 1;
      hold_edge = cycle + 1;
      hold_in_edge = phase_known ? next_div2(hold_edge) : hold_edge;
      hold_out_edge = phase_known ? next_div4(hold_edge) : hold_edge;
      ports_open = 0;
      closing = 1;
      out_credit = 0;
      model.reset();
      clear_epoch();
      repeat (length) @(negedge clk_core);
      rst_n = 1;
      release_edge = cycle + 1;
      phase_known = 1;
      reset_active = 0;
    endtask

    task automatic wait_open();
      int waited;
      waited = 0;
      while (!ports_open && waited < 20000) begin
        @(negedge clk_core);
        waited++;
      end
      if (!ports_open) begin
        fail("the ports never opened after reset");
      end
    endtask

    // ring_rst_n is asynchronous, so it is driven off both clock edges
    task automatic ring_reset(int ring_cycles, real skew_ns);
      @(negedge clk_ring);
      #(skew_ns);
      ring_rst_n = 0;
      ring_reset_active = 1;
      ring_reset_cycle = ring_cycle;
      ring_tx.delete();
      shadow_defaults();
      repeat (ring_cycles) @(posedge clk_ring);
      #(skew_ns + 1.3);
      ring_rst_n = 1;
      ring_release_cycle = ring_cycle;
      ring_reset_active = 0;
    endtask

    // Lets the ring reset synchronizers release before the next access
    task automatic ring_recover();
      repeat (8) @(posedge clk_ring);
    endtask

    // SEQUENCE STEPS
    task automatic wait_cycles(int count);
      repeat (count) @(negedge clk_core);
    endtask

    // Waits for every offer to go in and the egress to stay quiet, then settles the model
    task automatic drain();
      int waited;
      wait_offers_idle();
      waited = 0;
      while ((cycle - last_beat_cycle < QUIET_CYCLES || cycle - last_transfer_cycle < QUIET_CYCLES ||
              owed > 0) && waited < 400000) begin
        @(negedge clk_core);
        waited++;
      end
      if (frame_open) begin
        fail("a frame was left unfinished at the egress");
      end
      allowance_ceiling = model.allowance_high;
      model.finish();
      check_model();
    endtask

    // Idle markers that carry every enabled watermark to the start of the given frame
    function automatic void push_markers(longint frame);
      for (int s = 0; s < 8; s++) begin
        if (model.enable[s]) begin
          push_idle(s, frame * frame_length + allowance_ceiling);
        end
      end
    endfunction

    // First transfers after reset set the grid at grid_key, at least one key at grid_key + A
    function automatic void start_grid(logic [31:0] key, bit with_singles);
      int lowest;
      longint allowance;
      grid_key = key;
      allowance = model.allowance_low;
      lowest = $urandom_range(7);
      while (!model.enable[lowest]) begin
        lowest = (lowest + 1) % 8;
      end
      for (int s = 0; s < 8; s++) begin
        longint position;
        position = allowance + ((s == lowest) ? 0 : $urandom_range(200));
        if (with_singles && $urandom_range(1) == 1) begin
          push_single(s, position);
        end else begin
          push_idle(s, position);
        end
      end
    endfunction

    task automatic check_counters();
      logic [7:0] addresses[$];
      logic [31:0] values[$];
      logic [31:0] status;
      int closed_low;
      int closed_high;

      take_snapshot($urandom(), status);
      if (status[31:1] != 0) begin
        fail($sformatf("STATUS reads %h", status));
      end

      for (int s = 0; s < 8; s++) addresses.push_back(REG_SINGLES + 8'(s));
      for (int s = 0; s < 8; s++) addresses.push_back(REG_LATE + 8'(s));
      for (int s = 0; s < 8; s++) addresses.push_back(REG_CARRIED + 8'(s));
      for (int s = 0; s < 8; s++) addresses.push_back(REG_DROPPED + 8'(s));
      addresses.push_back(REG_LATE_QUEUE_DROPS);
      addresses.push_back(REG_FRAMES_CLOSED);
      addresses.push_back(REG_BEATS_OUT);
      ring_read_block(addresses, values);

      for (int s = 0; s < 8; s++) begin
        if (values[s] != bench_singles[s]) begin
          fail($sformatf("SINGLES[%0d] reads %0d, the bench counted %0d", s, values[s], bench_singles[s]));
        end
        if (values[8 + s] != model.late_count[s]) begin
          fail($sformatf("LATE[%0d] reads %0d, expected %0d", s, values[8 + s], model.late_count[s]));
        end
        if (values[16 + s] != model.carried_count[s] || carried_seen[s] != model.carried_count[s]) begin
          fail($sformatf("CARRIED[%0d] reads %0d, expected %0d, seen %0d", s, values[16 + s], model.carried_count[s],
                         carried_seen[s]));
        end
        if (values[24 + s] != model.dropped_count[s]) begin
          fail($sformatf("DROPPED[%0d] reads %0d, expected %0d", s, values[24 + s], model.dropped_count[s]));
        end
      end
      if (values[32] != model.late_unseen()) begin
        fail($sformatf("LATE_QUEUE_DROPS reads %0d, but %0d late singles never left", values[32], model.late_unseen()));
      end
      closed_low = model.frames_closed_low();
      closed_high = model.frames_closed_high();
      if (int'(values[33]) < closed_low || int'(values[33]) > closed_high) begin
        fail($sformatf("FRAMES_CLOSED reads %0d, expected %0d to %0d", values[33], closed_low, closed_high));
      end
      if (values[34] != beats_out) begin
        fail($sformatf("BEATS_OUT reads %0d, the bench counted %0d", values[34], beats_out));
      end
      begin
        int late;
        int carried;
        int dropped;
        late = 0;
        carried = 0;
        dropped = 0;
        for (int s = 0; s < 8; s++) begin
          late += values[8 + s];
          carried += values[16 + s];
          dropped += values[24 + s];
        end
        note($sformatf("counters agree: %0d beats, %0d frames closed, %0d late, %0d carried, %0d dropped, %0d late queue drops",
                       beats_out, values[33], late, carried, dropped, values[32]));
      end
    endtask

    // RANDOM TRAFFIC
    int traffic_late_percent = 0;
    int traffic_carry_percent = 0;
    int traffic_duplicate_percent = 0;
    int traffic_idle_percent = 0;

    // Pushes frames first to last for every enabled stream; idle streams send only markers
    function automatic void push_traffic(longint first, longint last, logic [7:0] idle_streams);
      longint pool[$];
      for (longint frame = first; frame <= last; frame++) begin
        pool.delete();
        for (int s = 0; s < 8; s++) begin
          int count;
          longint offsets[$];
          if (!model.enable[s]) begin
            if ($urandom_range(3) == 0) begin
              push_single(s, frame * frame_length + $urandom_range(int'(frame_length) - 1));
            end
            continue;
          end
          if (idle_streams[s]) begin
            push_idle(s, frame * frame_length + $urandom_range(int'(frame_length) - 1));
            continue;
          end
          count = $urandom_range(chunk_events);
          if ($urandom_range(99) < traffic_carry_percent) begin
            count = chunk_events + 1 + $urandom_range(2);
          end
          offsets.delete();
          for (int i = 0; i < count; i++) begin
            if (pool.size() > 0 && $urandom_range(99) < traffic_duplicate_percent) begin
              offsets.push_back(pool[$urandom_range(pool.size() - 1)]);
            end else begin
              offsets.push_back(frame * frame_length + $urandom_range(int'(frame_length) - 1));
            end
          end
          offsets.sort();
          foreach (offsets[i]) begin
            pool.push_back(offsets[i]);
            if ($urandom_range(99) < traffic_late_percent) begin
              push_late(s);
            end
            if ($urandom_range(99) < traffic_idle_percent) begin
              push_idle(s, offsets[i]);
            end else begin
              push_single(s, offsets[i]);
            end
          end
        end
      end
    endfunction

    // A key whose frame ends at or before the watermark that the stream will have by then
    function automatic void push_late(int stream);
      longint watermark;
      longint frame;
      watermark = gen_high[stream] - allowance_ceiling;
      if (model.watermark_low[stream] > watermark) begin
        watermark = model.watermark_low[stream];
      end
      frame = floor_div(watermark, frame_length) - 1 - $urandom_range(2);
      if (frame >= 0) begin
        offer_queue[stream].push_back(make_single(stream, key_at(frame, $urandom_range(int'(frame_length) - 1))));
      end
    endfunction

    // First frame after everything pushed so far
    function automatic longint next_frame();
      longint highest;
      highest = 0;
      for (int s = 0; s < 8; s++) begin
        if (gen_high[s] > highest) begin
          highest = gen_high[s];
        end
      end
      return highest / frame_length + 2;
    endfunction

    function automatic void set_rates(int low, int high);
      for (int s = 0; s < 8; s++) begin
        offer_rate[s] = $urandom_range(high, low);
      end
    endfunction

    // TESTS
    task automatic bring_up();
      logic [31:0] id;
      hold_edge = 1;
      hold_in_edge = 12;
      hold_out_edge = 12;
      repeat (6) @(posedge clk_ring);
      #(1.7);
      ring_rst_n = 1;
      ring_reset_active = 0;
      ring_release_cycle = ring_cycle;
      repeat (8) @(posedge clk_ring);
      while (cycle < 40) begin
        @(negedge clk_core);
      end
      rst_n = 1;
      release_edge = cycle + 1;
      phase_known = 1;
      reset_active = 0;

      ring_read(REG_ID, id);
      if (id[31:8] !== ID_MARK) begin
        fail($sformatf("ID reads %h", id));
      end
      if (id[7:0] < 4 || id[7:0] > 8) begin
        fail($sformatf("ID gives CHUNK_EVENTS %0d, outside 4 to 8", id[7:0]));
      end
      chunk_events = int'(id[7:0]);
      frame_length = 512 * chunk_events;
      model = new(chunk_events);
      note($sformatf("CHUNK_EVENTS %0d, frame length %0d ticks", chunk_events, frame_length));
      wait_open();
    endtask

    task automatic run_test();
      case (test_name)
        "workload": test_workload();
        "latency": test_latency();
        "ordering": test_ordering();
        "window": test_window();
        "late": test_late();
        "credits": test_credits();
        "wrap": test_wrap();
        "enable": test_enable();
        "enable_traffic": test_enable_traffic();
        "reset_core": test_reset_core();
        "reset_ring": test_reset_ring();
        "ring": test_ring();
        default: fail({"unknown test ", test_name});
      endcase
    endtask

    // WORKLOAD
    // Every stream fills its chunk in every frame, offered as fast as ingress takes them
    task automatic test_workload();
      longint first;
      longint last;
      longint events;
      longint figure;

      credit_mode = 0;
      set_rates(100, 100);
      grid_key = $urandom();
      for (longint frame = 0; frame < 40; frame++) begin
        for (int s = 0; s < 8; s++) begin
          longint offsets[$];
          offsets.delete();
          for (int i = 0; i < chunk_events; i++) begin
            if (i > 0 && $urandom_range(9) == 0) begin
              offsets.push_back(offsets[i - 1]);
            end else begin
              offsets.push_back(frame * frame_length + $urandom_range(int'(frame_length) - 1));
            end
          end
          offsets.sort();
          if (frame == 0 && s == 0) begin
            offsets[0] = 0;
          end
          foreach (offsets[i]) begin
            push_single(s, offsets[i]);
          end
        end
      end
      push_markers(41);
      drain();

      for (int s = 0; s < 8; s++) begin
        if (model.late_count[s] != 0 || model.carried_count[s] != 0 || model.dropped_count[s] != 0) begin
          fail($sformatf("stream %0d has late, carried or dropped singles in the workload", s));
        end
      end
      if (!first_beat.exists(4) || !last_beat.exists(35)) begin
        fail("frames 4 to 35 did not all leave");
      end
      first = first_beat[4];
      last = last_beat[35];
      events = 0;
      foreach (beat_log_cycle[i]) begin
        if (beat_log_cycle[i] >= first && beat_log_cycle[i] <= last) begin
          events += beat_log_events[i];
        end
      end
      figure = (events * 1000) / (last - first + 4);
      note($sformatf("%0d events from cycle %0d to %0d", events, first, last));
      check_counters();
      $display("FIGURE egress_events_per_kcycle %0d", figure);
    endtask

    // LATENCY
    // Frames are closed one at a time, with the tree idle and credits free
    task automatic test_latency();
      longint frame;
      longint worst;
      longint worst_frame;

      credit_mode = 0;
      set_rates(100, 100);
      start_grid($urandom(), 0);
      worst = 0;
      worst_frame = 0;
      frame = 1;
      for (int round = 0; round < 40; round++) begin
        int closer;
        int waited;
        int beats_before_empty;
        longint latency;
        beats_before_empty = beats_out;
        closer = $urandom_range(7);

        // A frame with no event closes and sends nothing
        if (round % 7 == 3) begin
          push_markers(frame + 1);
          wait_offers_idle();
          wait_cycles(200);
          if (beats_out != beats_before_empty) begin
            fail($sformatf("frame %0d had no event but a beat left", frame));
          end
          frame++;
        end

        for (int s = 0; s < 8; s++) begin
          int count;
          longint offsets[$];
          count = (round % 4 == 0) ? chunk_events : $urandom_range(chunk_events);
          if (round % 5 == 1) begin
            count = (s == closer) ? 1 : 0;
          end
          offsets.delete();
          for (int i = 0; i < count; i++) begin
            offsets.push_back(frame * frame_length + $urandom_range(int'(frame_length) - 2));
          end
          offsets.sort();
          foreach (offsets[i]) begin
            push_single(s, offsets[i]);
          end
          if (s != closer) begin
            push_idle(s, (frame + 1) * frame_length);
          end
        end
        wait_offers_idle();
        wait_cycles(80 + $urandom_range(7));
        if (frame_open) begin
          fail("the previous frame is still leaving");
        end
        push_idle(closer, (frame + 1) * frame_length + $urandom_range(int'(frame_length) / 2));
        waited = 0;
        while (!last_beat.exists(frame) && waited < 2000) begin
          @(negedge clk_core);
          waited++;
        end
        if (!last_beat.exists(frame)) begin
          fail($sformatf("frame %0d never left", frame));
        end
        if (!model.close_cycle.exists(frame)) begin
          fail($sformatf("no closing transfer recorded for frame %0d", frame));
        end
        latency = first_beat[frame] - model.close_cycle[frame];
        if (latency > worst) begin
          worst = latency;
          worst_frame = frame;
        end
        frame++;
      end

      write_before_close(frame);
      frame += 3;
      push_markers(frame + 2);
      drain();
      check_counters();
      note($sformatf("largest close to beat latency %0d cycles, frame %0d", worst, worst_frame));
      $display("FIGURE close_to_beat_cycles %0d", worst);
    endtask

    // WRITE GRANTED ONE CYCLE BEFORE ITS CLOSE
    // Stream 0's single for frame + 1 asks for bank 0 at the same edge as a single of every other lane.
    // Bank 0 granted stream 0 last, so its arbiter takes the seven others first, and the idle marker that
    // closes frame + 1 is granted in the cycle after the single. The frame is read as soon as it closes,
    // which is the tightest case of the write path, and it must hold the single.
    task automatic write_before_close(longint frame);
      int ahead[8];
      int burst[8];
      int id;
      int waited;
      longint start;

      // Other lanes past frame + 1, their chunks of frame + 2 filled up to bank 0
      for (int t = 1; t < 8; t++) begin
        ahead[t] = (8 * chunk_events - t) % chunk_events;
        push_idle(t, (frame + 2) * frame_length + allowance_ceiling);
        for (int i = 0; i < ahead[t]; i++) begin
          push_single(t, (frame + 2) * frame_length + allowance_ceiling + 1 + i);
        end
      end

      // Bank 0's last grant
      push_single(0, frame * frame_length + frame_length / 2);
      push_idle(0, (frame + 1) * frame_length + allowance_ceiling);
      wait_offers_idle();
      wait_frames_sent(frame);
      wait_egress_quiet();
      if (frame_open || outstanding != 0) begin
        fail("the egress was still busy before the burst");
      end

      // Burst at one clk_div2 edge, closing marker at the next
      start = next_div2(cycle + 4);
      for (int t = 0; t < 8; t++) begin
        offer_from[t] = start;
      end
      id = next_id;
      push_single(0, (frame + 1) * frame_length + frame_length / 2);
      push_idle(0, (frame + 2) * frame_length + allowance_ceiling);
      for (int t = 1; t < 8; t++) begin
        burst[t] = next_id;
        push_single(t, (frame + 2) * frame_length + allowance_ceiling + 100 + ahead[t]);
      end
      burst[0] = id;
      wait_offers_idle();
      foreach (burst[t]) begin
        if (!model.singles.exists(burst[t]) || model.singles[burst[t]].cycle != start) begin
          fail($sformatf("stream %0d's single of the burst was not taken at its edge", t));
        end
      end

      waited = 0;
      while (!last_beat.exists(frame + 1) && waited < 400) begin
        @(negedge clk_core);
        waited++;
      end
      if (!last_beat.exists(frame + 1) || !model.singles[id].seen) begin
        fail($sformatf("frame %0d, closed one cycle after the grant of stream 0's single, never sent it", frame + 1));
      end
      for (int t = 0; t < 8; t++) begin
        offer_from[t] = 0;
      end
      push_markers(frame + 3);
      wait_offers_idle();
      wait_frames_sent(frame + 2);
    endtask

    // ORDERING
    // Random and equal keys, carries, late singles, an idle and a disabled stream, credits that come and go
    task automatic test_ordering();
      int disabled_stream;
      int idle_stream;
      longint allowance;
      bit stop;

      disabled_stream = $urandom_range(7);
      idle_stream = (disabled_stream + 1 + $urandom_range(6)) % 8;
      case ($urandom_range(2))
        0: allowance = 0;
        1: allowance = $urandom_range(int'(frame_length) * 2);
        default: allowance = 3 * frame_length + $urandom_range(100);
      endcase
      set_allowance(allowance);
      set_enable(8'hFF & ~(8'd1 << disabled_stream));
      note($sformatf("allowance %0d, stream %0d disabled, stream %0d idle", allowance, disabled_stream, idle_stream));

      traffic_late_percent = 3;
      traffic_carry_percent = 10;
      traffic_duplicate_percent = 15;
      traffic_idle_percent = 4;
      set_rates(30, 100);
      start_grid($urandom(), 1);
      push_traffic(0, 59, 8'd1 << idle_stream);
      push_markers(62 + allowance / frame_length + 1);

      stop = 0;
      fork
        begin
          while (!stop) begin
            credit_mode = $urandom_range(2);
            wait_cycles(500 + $urandom_range(1500));
          end
        end
        begin
          wait_offers_idle();
          stop = 1;
          credit_mode = 0;
        end
      join
      drain();
      check_counters();
    endtask

    // WINDOW
    task automatic test_window();
      int extra_dropped[$];
      int extra_carried[$];
      int waiting_ids[$];
      int waited;
      int low_cycles;
      longint allowance_limit;
      logic [31:0] value;

      // The window's end, with R held at frame 0 because stream 7 stays behind it
      credit_mode = 0;
      set_rates(100, 100);
      start_grid($urandom(), 0);
      for (int s = 3; s < 7; s++) begin
        for (longint frame = 0; frame < 16; frame++) begin
          for (int i = 0; i < chunk_events; i++) begin
            push_single(s, frame * frame_length + $urandom_range(int'(frame_length) - 1));
          end
        end
      end
      for (int i = 0; i < chunk_events; i++) begin
        push_single(0, 15 * frame_length + 100 + i);
        push_single(1, 14 * frame_length + 100 + i);
      end
      for (int i = 0; i < 3; i++) begin
        extra_dropped.push_back(next_id);
        push_single(0, 15 * frame_length + 200 + i);
      end
      for (int i = 0; i < 2; i++) begin
        extra_carried.push_back(next_id);
        push_single(1, 14 * frame_length + 200 + i);
      end
      waiting_ids.push_back(next_id);
      push_single(2, 16 * frame_length + 5);
      waiting_ids.push_back(next_id);
      push_single(2, 16 * frame_length + 6);
      push_single(2, 16 * frame_length + 7);

      // Streams 3 to 6 wait too, each with a single behind the waiting one that would be late
      for (int s = 3; s < 7; s++) begin
        waiting_ids.push_back(next_id);
        push_single(s, 16 * frame_length + 20 + s);
        waiting_ids.push_back(next_id);
        push_single(s, 15 * frame_length + $urandom_range(int'(frame_length) - 1));
      end

      waited = 0;
      low_cycles = 0;
      while (waited < 3000) begin
        @(negedge clk_core);
        waited++;
        if (!in_ready[2] && offer_queue[2].size() > 0) begin
          low_cycles++;
        end
        if (out_valid) begin
          fail("a frame left while frame 0 could not close");
        end
      end
      if (low_cycles < 1000) begin
        fail("stream 2 was not held at the window's end");
      end

      // Disabling streams 2 to 6 discards the single waiting in each lane and the one behind it,
      // uncounted, even where that one could be handled at once
      foreach (waiting_ids[i]) begin
        if (!model.singles.exists(waiting_ids[i])) begin
          fail("a waiting stream did not fill its input buffer at the window's end");
          return;
        end
        model.discard(waiting_ids[i]);
        bench_singles[model.singles[waiting_ids[i]].stream]--;
      end
      for (int s = 2; s < 7; s++) begin
        stream_quiet[s] = 1;
        model.disable_stream(s);
      end
      ring_write(REG_ENABLE, 32'h83);
      settle();
      for (int s = 2; s < 7; s++) begin
        stream_quiet[s] = 0;
        if (!in_ready[s]) begin
          fail($sformatf("in_ready of stream %0d is low after it was disabled", s));
        end
      end
      push_idle(7, 17 * frame_length);
      push_markers(19);
      drain();
      foreach (extra_dropped[i]) begin
        if (model.singles[extra_dropped[i]].fate != FATE_DROPPED) begin
          fail("a carry out of the window was not dropped");
        end
      end
      foreach (extra_carried[i]) begin
        if (model.singles[extra_carried[i]].fate != FATE_CARRIED) begin
          fail("a carry into frame R + 15 was not carried");
        end
      end
      check_counters();
      set_enable(8'hFF);

      // Frames closed faster than they are read: the egress is stopped while full frames arrive
      core_reset(16);
      wait_open();
      credit_mode = 1;
      start_grid($urandom(), 0);
      for (longint frame = 0; frame < 30; frame++) begin
        for (int s = 0; s < 8; s++) begin
          for (int i = 0; i < chunk_events; i++) begin
            push_single(s, frame * frame_length + 1 + $urandom_range(int'(frame_length) - 2));
          end
        end
      end
      push_markers(31);
      wait_cycles(4000);
      if (outstanding != credit_limit) begin
        fail($sformatf("%0d beats outstanding with the credits held, expected %0d", outstanding, credit_limit));
      end
      if (in_ready == 8'hFF) begin
        fail("ingress kept taking transfers with 16 frames unread");
      end
      credit_mode = 0;
      drain();
      check_counters();

      // Largest allowance, written above its limit, with sparse streams
      core_reset(16);
      wait_open();
      allowance_limit = 15 * frame_length - 1;
      set_allowance(64'hFFFF);
      ring_read(REG_ALLOWANCE, value);
      if (longint'(value) != allowance_limit) begin
        fail($sformatf("ALLOWANCE reads %h after writing FFFF, expected %h", value, allowance_limit));
      end
      set_rates(10, 40);
      start_grid($urandom(), 1);
      for (int s = 0; s < 8; s++) begin
        longint position;
        position = allowance_limit + 200;
        for (int i = 0; i < 25; i++) begin
          position += $urandom_range(int'(frame_length) * 20);
          if ($urandom_range(3) == 0) begin
            push_idle(s, position);
          end else begin
            push_single(s, position);
          end
        end
      end
      begin
        longint highest;
        highest = 0;
        for (int s = 0; s < 8; s++) begin
          if (gen_high[s] > highest) begin
            highest = gen_high[s];
          end
        end
        push_markers(highest / frame_length + 2);
      end
      drain();
      check_counters();
    endtask

    // LATE SINGLES
    task automatic test_late();
      longint frame;
      int lq_stream;
      int lq_ids[$];
      int beats_before;
      int waited;
      int kept;
      int holder;
      int boundary_late[$];

      credit_mode = 0;
      set_rates(100, 100);
      start_grid($urandom(), 0);

      // Late singles in every cycle around a close. One stream closes the frame, with singles for it on
      // both sides of its closing marker, while another, already past the frame, sends singles for it.
      // The roles turn over every stream.
      frame = 1;
      for (int round = 0; round < 32; round++) begin
        int on_time;
        int pad;
        int sender;
        int closer;
        sender = round % 8;
        closer = (sender + 1 + (round / 8) % 7) % 8;
        on_time = 1 + $urandom_range(chunk_events - 1);
        pad = $urandom_range(10);
        for (int s = 0; s < 8; s++) begin
          if (s != sender && s != closer) begin
            push_single(s, frame * frame_length + $urandom_range(int'(frame_length) - 1));
            push_idle(s, (frame + 1) * frame_length);
          end
        end
        push_idle(sender, (frame + 1) * frame_length);
        for (int i = 0; i < pad; i++) begin
          push_idle(sender, (frame + 1) * frame_length);
        end
        for (int i = 0; i < 14; i++) begin
          push_single(sender, frame * frame_length + $urandom_range(int'(frame_length) - 1));
        end
        for (int i = 0; i < on_time; i++) begin
          push_single(closer, frame * frame_length + $urandom_range(int'(frame_length) - 1));
        end
        push_idle(closer, (frame + 1) * frame_length);
        for (int i = 0; i < 4; i++) begin
          push_single(closer, frame * frame_length + $urandom_range(int'(frame_length) - 1));
        end
        wait_offers_idle();
        wait_cycles($urandom_range(40));
        frame++;
      end
      push_markers(frame + 1);
      drain();
      check_counters();

      // A full late queue: the egress is held at zero credits, then one stream sends 74 late singles
      lq_stream = $urandom_range(7);
      credit_mode = 1;
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < chunk_events; i++) begin
          push_single(s, (frame + 1) * frame_length + 1 + $urandom_range(int'(frame_length) - 2));
        end
      end
      push_markers(frame + 3);
      waited = 0;
      while ((outstanding != credit_limit || cycle - last_beat_cycle < 100) && waited < 5000) begin
        @(negedge clk_core);
        waited++;
      end
      if (outstanding != credit_limit) begin
        fail("the egress did not spend its credits");
      end
      beats_before = beats_out;
      for (int i = 0; i < 74; i++) begin
        lq_ids.push_back(next_id);
        offer_queue[lq_stream].push_back(make_single(lq_stream, key_at(frame - 2, i)));
      end
      wait_offers_idle();
      wait_cycles(200);
      if (beats_out != beats_before) begin
        fail("a beat left with no credit");
      end
      late_beats_full = 0;
      late_beats_partial = 0;
      credit_mode = 0;
      push_markers(frame + 5);
      drain();

      // The queue keeps 64 singles and the stager four more, read while the egress is stopped
      kept = 0;
      foreach (lq_ids[i]) begin
        if (model.singles[lq_ids[i]].fate != FATE_LATE) begin
          fail("a single for a frame behind the watermark was not late");
        end
        if (model.singles[lq_ids[i]].seen) begin
          if (kept != i) begin
            fail($sformatf("late single %0d left after an earlier one was dropped", i));
          end
          kept++;
        end
      end
      if (kept != 68) begin
        fail($sformatf("%0d of 74 late singles kept with the egress stopped, expected 68", kept));
      end
      if (late_beats_partial > 1) begin
        fail($sformatf("%0d late beats with fewer than four singles while the late queue drained", late_beats_partial));
      end
      note($sformatf("late queue and stager kept %0d singles in %0d full late beats", kept, late_beats_full));
      check_counters();

      // Late singles from every stream at once. The late queue takes one every two cycles, so each lane's
      // queue stays full behind a waiting head, and only its returned credits keep it from overfilling.
      for (int s = 0; s < 8; s++) begin
        for (int i = 0; i < 40; i++) begin
          offer_queue[s].push_back(make_single(s, key_at(frame - 2, $urandom_range(int'(frame_length) - 1))));
        end
      end
      wait_offers_idle();
      push_markers(frame + 7);
      drain();
      check_counters();

      // Watermarks on and just before every frame end in the window. A single for the frame that ends
      // at or before its stream's watermark is late, while the last ticks of that frame and the first
      // of the next are placed. The holder sends nothing, so R stays where the markers left it, and a
      // second pass with another holder covers every lane.
      holder = $urandom_range(7);
      set_rates(20, 40);
      for (int pass = 0; pass < 2; pass++) begin
        longint base;
        longint allowance;
        base = model.frame_of(model.floor_low());
        allowance = model.allowance_low;
        for (int s = 0; s < 8; s++) begin
          if (s == holder) begin
            continue;
          end
          for (int j = 1; j <= 16; j++) begin
            longint boundary;
            boundary = (base + j) * frame_length;
            push_idle(s, boundary + allowance - 1 - $urandom_range(7));
            push_single(s, boundary - 1 - $urandom_range(7));
            push_idle(s, boundary + allowance + $urandom_range(7));
            boundary_late.push_back(next_id);
            push_single(s, boundary - frame_length + $urandom_range(int'(frame_length) - 1));
            if (j < 16) begin
              push_single(s, boundary + $urandom_range(7));
            end
          end
        end
        wait_offers_idle();
        wait_cycles(200);
        if (model.last_frame_sent >= base) begin
          fail($sformatf("frame %0d left while stream %0d held it", model.last_frame_sent, holder));
        end
        push_markers(base + 17);
        drain();
        holder = (holder + 1 + $urandom_range(6)) % 8;
      end
      foreach (boundary_late[i]) begin
        if (model.singles[boundary_late[i]].fate != FATE_LATE) begin
          fail("a single for a frame that ends at its stream's watermark was not late");
        end
      end
      check_counters();
    endtask

    // Waits until the egress has spent what it may and gone quiet, then checks the count
    task automatic expect_outstanding(int expected);
      int waited;
      waited = 0;
      while ((outstanding != expected || cycle - last_beat_cycle < 120) && waited < 6000) begin
        @(negedge clk_core);
        waited++;
      end
      if (outstanding != expected) begin
        fail($sformatf("%0d beats outstanding with the credits held, expected %0d", outstanding, expected));
      end
    endtask

    // Beats after the one that met a spare credit, with the count at CREDITS before it
    task automatic check_spare_credit(int credits);
      if (credit_until_beat) begin
        fail("no beat left while spare credits were returned");
      end else if (beats_out - beats_at_spare_credit != credits - 1) begin
        fail($sformatf("%0d beats followed the beat that met a spare credit with %0d credits, expected %0d",
                       beats_out - beats_at_spare_credit, credits, credits - 1));
      end
    endtask

    function automatic void push_full_frames(longint first, int count);
      for (longint frame = first; frame < first + count; frame++) begin
        for (int s = 0; s < 8; s++) begin
          if (model.enable[s]) begin
            for (int i = 0; i < chunk_events; i++) begin
              push_single(s, frame * frame_length + 1 + $urandom_range(int'(frame_length) - 2));
            end
          end else begin
            push_single(s, frame * frame_length + 7);
          end
        end
      end
    endfunction

    // CREDITS
    task automatic test_credits();
      credit_mode = 0;
      set_rates(100, 100);
      start_grid($urandom(), 0);
      push_full_frames(1, 2);
      push_markers(4);
      drain();

      // Credits returned with none outstanding change nothing
      extra_credits = 5;
      wait_cycles(60);
      credit_mode = 1;
      push_full_frames(5, 3);
      push_markers(9);
      expect_outstanding(8);
      credit_mode = 0;
      drain();
      check_counters();

      // rst_n alone keeps the ring's values: 4 credits, streams 0 and 7 disabled
      ring_write(REG_CREDITS, 4);
      ring_write(REG_ENABLE, 32'h7E);
      model.enable = 8'h7E;
      core_reset(16);
      wait_open();
      if (credit_limit != 4) begin
        fail("CREDITS was not taken after rst_n");
      end

      // Spare credits up to and at the edge of the first beat, then none: exactly 3 more beats
      credit_mode = 1;
      credit_until_beat = 1;
      start_grid($urandom(), 1);
      push_full_frames(1, 2);
      push_markers(4);
      expect_outstanding(4);
      check_spare_credit(4);
      credit_mode = 0;
      drain();
      foreach (bench_singles[s]) begin
        if (!model.enable[s] && (bench_singles[s] != 0 || discarded[s] == 0)) begin
          fail($sformatf("stream %0d was not discarded while disabled", s));
        end
      end
      check_counters();

      // A CREDITS value of 0 is stored as 1, and 15 is the largest
      ring_write(REG_CREDITS, 0);
      ring_expect(REG_CREDITS);
      ring_write(REG_ENABLE, 32'hFF);
      model.enable = 8'hFF;
      core_reset(17);
      wait_open();
      credit_mode = 1;
      credit_until_beat = 1;
      start_grid($urandom(), 0);
      push_full_frames(1, 1);
      push_markers(3);
      expect_outstanding(1);
      check_spare_credit(1);
      credit_mode = 0;
      drain();
      ring_write(REG_CREDITS, 15);
      core_reset(18);
      wait_open();
      credit_mode = 1;
      start_grid($urandom(), 0);
      push_full_frames(1, 4);
      push_markers(6);
      expect_outstanding(15);
      credit_mode = 0;
      drain();
      check_counters();

      // CREDITS written without rst_n changes neither the count nor its ceiling
      ring_write(REG_CREDITS, 4);
      settle();
      credit_mode = 1;
      push_full_frames(7, 4);
      push_markers(12);
      expect_outstanding(15);
      credit_mode = 0;
      drain();
      check_counters();
    endtask

    // TIMESTAMP WRAP
    task automatic test_wrap();
      logic [31:0] starts[4];
      longint allowances[4];

      traffic_late_percent = 3;
      traffic_carry_percent = 10;
      traffic_duplicate_percent = 10;
      traffic_idle_percent = 3;
      set_rates(50, 100);
      credit_mode = 0;
      set_allowance(100 + $urandom_range(int'(frame_length)));
      start_grid(32'h0 - 32'(20 * frame_length) - $urandom_range(int'(frame_length)), 1);
      push_traffic(0, 40, 8'h00);
      push_markers(44);
      drain();
      check_counters();

      // First keys anywhere, each after a reset in mid-traffic
      starts[0] = 32'h9000_0000 + $urandom_range(1000);
      starts[1] = 32'h1000_0000 + $urandom_range(1000);
      starts[2] = 32'hFFFF_FF00;
      starts[3] = 32'h0000_0010;
      allowances[0] = 0;
      allowances[1] = frame_length;
      allowances[2] = 0;
      allowances[3] = 300;
      for (int round = 0; round < 4; round++) begin
        longint first;
        first = next_frame();
        push_traffic(first, first + 30, 8'h00);
        wait_cycles(200 + $urandom_range(400));
        core_reset(16 + $urandom_range(8));
        wait_open();
        set_allowance(allowances[round]);
        start_grid(starts[round] - 32'(allowances[round]), 1);
        push_traffic(0, 12, 8'h00);
        push_markers(16);
        drain();
        check_counters();
      end
    endtask

    // ENABLE AND ALLOWANCE DURING TRAFFIC
    task automatic test_enable();
      longint frame;
      int late_ids[$];
      longint position;
      longint allowance;
      longint first;

      traffic_late_percent = 2;
      traffic_carry_percent = 5;
      traffic_duplicate_percent = 10;
      traffic_idle_percent = 3;
      set_rates(60, 100);
      credit_mode = 0;
      start_grid($urandom(), 1);
      push_traffic(0, 9, 8'h00);
      wait_cycles(400);

      // A larger allowance in mid-traffic reopens nothing
      traffic_late_percent = 0;
      push_traffic(10, 25, 8'h00);
      wait_cycles(300);
      allowance = 4 * frame_length + 17;
      set_allowance(allowance);
      wait_offers_idle();
      for (int s = 0; s < 8; s++) begin
        late_ids.push_back(next_id);
        push_single(s, model.last_frame_sent * frame_length + $urandom_range(int'(frame_length) - 1));
      end
      traffic_late_percent = 2;
      push_traffic(26, 35, 8'h00);
      push_markers(38);
      drain();
      foreach (late_ids[i]) begin
        if (model.singles[late_ids[i]].fate != FATE_LATE) begin
          fail("a single for a sent frame was not late after the allowance grew");
        end
      end
      check_counters();
      set_allowance(0);

      // Each stream in turn is disabled in mid-traffic, and the others close frames without it. It
      // comes back behind them: its singles for closed frames are late, the rest are placed.
      for (int stream = 0; stream < 8; stream++) begin
        set_enable(8'hFF & ~(8'd1 << stream));
        first = next_frame();
        push_traffic(first, first + 4, 8'h00);

        // A stream may send no single in the last two frames, so markers carry every watermark
        push_markers(first + 3);
        wait_closes(first + 2, $sformatf("with stream %0d disabled", stream));

        set_enable(8'hFF);
        late_ids.delete();
        for (int i = 0; i < 4; i++) begin
          frame = model.last_frame_sent - $urandom_range(2);
          if (frame < 0) begin
            frame = 0;
          end
          late_ids.push_back(next_id);
          offer_queue[stream].push_back(make_single(stream, key_at(frame, $urandom_range(int'(frame_length) - 1))));
        end
        position = model.watermark_high[stream] + 1;
        for (int i = 0; i < 6; i++) begin
          position += $urandom_range(int'(frame_length) / 2);
          push_single(stream, position);
        end
        first = next_frame();
        push_traffic(first, first + 2, 8'd1 << stream);
        wait_offers_idle();
        foreach (late_ids[i]) begin
          if (model.singles[late_ids[i]].fate != FATE_LATE) begin
            fail($sformatf("a single of stream %0d for a closed frame was not late after enabling it", stream));
          end
        end
      end
      push_markers(next_frame() + 1);
      drain();
      check_counters();
    endtask

    // Frames up to the given one must leave within a bound while traffic flows
    task automatic wait_closes(longint frame, string condition);
      int waited;
      waited = 0;
      while (model.last_frame_sent < frame && waited < 20000) begin
        @(negedge clk_core);
        waited++;
      end
      if (model.last_frame_sent < frame) begin
        fail($sformatf("frames stopped closing %s: frame %0d never left, the last was %0d", condition, frame,
                       model.last_frame_sent));
      end
    endtask

    // ENABLE AND DISABLE IN TRAFFIC
    // The configuration transfer repeats every three clk_ring cycles, so a write whose last byte lands
    // at the same ring edge modulo 3 reaches the data path a fixed time after it is queued. The write
    // is also queued so that the given number of cycles after it falls on a clk_div2 edge.
    task automatic queue_aligned_write(logic [7:0] address, logic [31:0] data, int offset, output longint queued_cycle,
                                       output int request);
      do begin
        @(negedge clk_ring);
        #1.0;
      end while (((ring_cycle + 7 - ring_release_cycle) % 3) != 0 || !div2_edge(cycle + offset));
      queued_cycle = cycle;
      request = queue_packet(OP_WRITE, 0, address, data, 6);
    endtask

    task automatic wait_egress_quiet();
      int waited;
      waited = 0;
      while (cycle - last_beat_cycle < 120 && waited < 5000) begin
        @(negedge clk_core);
        waited++;
      end
      if (cycle - last_beat_cycle < 120) begin
        fail("the egress never went quiet");
      end
    endtask

    // One stream's counters, read through a snapshot once its traffic is over
    task automatic read_stream_counters(int stream, output logic [31:0] values[$]);
      logic [7:0] addresses[$];
      logic [31:0] status;
      take_snapshot(0, status);
      addresses = '{REG_SINGLES + 8'(stream), REG_LATE + 8'(stream), REG_CARRIED + 8'(stream),
                    REG_DROPPED + 8'(stream)};
      ring_read_block(addresses, values);
    endtask

    // The lane takes an ENABLE change at one edge, so the singles that it decided, which SINGLES
    // counts, are the first of the transfers when the stream is disabled and the last when it is
    // enabled. Each one it took is late when its frame closed without the stream. Otherwise the first
    // C fill the stream's chunk, the next C are carried and the rest are dropped.
    longint first_taken_cycle;

    task automatic settle_moving(int stream, longint frame, bit enabling, bit late, output int taken);
      logic [31:0] values[$];
      int ids[$];
      int first;
      string change;

      ids = moving_ids[stream];
      change = enabling ? "was set" : "was cleared";
      read_stream_counters(stream, values);
      taken = int'(values[0]) - bench_singles[stream];
      if (taken < 0 || taken > ids.size()) begin
        fail($sformatf("SINGLES[%0d] rose by %0d over %0d transfers while ENABLE %s", stream, taken, ids.size(),
                       change));
        return;
      end
      if (enabling && taken == 0) begin
        fail($sformatf("stream %0d took none of its %0d transfers after ENABLE %s", stream, ids.size(), change));
        return;
      end
      first = enabling ? ids.size() - taken : 0;
      first_taken_cycle = (taken > 0) ? moving_cycle[ids[first]] : -1;

      foreach (ids[i]) begin
        int id;
        int k;
        string expected;
        string seen;
        id = ids[i];
        k = i - first;
        expected = "nothing";
        if (k >= 0 && k < taken) begin
          if (late) begin
            expected = "a late beat";
          end else if (k < chunk_events) begin
            expected = $sformatf("frame %0d", frame);
          end else if (k < 2 * chunk_events) begin
            expected = $sformatf("frame %0d carried", frame + 1);
          end
        end
        seen = "nothing";
        if (moving_late.exists(id)) begin
          seen = "a late beat";
        end else if (moving_frame.exists(id)) begin
          seen = $sformatf("frame %0d", moving_frame[id]);
          if (moving_carried[id]) begin
            seen = {seen, " carried"};
          end
        end
        if (seen != expected) begin
          fail($sformatf("stream %0d, ENABLE %s: transfer %0d of %0d (single %0d for frame %0d at core cycle %0d, %0d taken) left in %s, expected %s",
                         stream, change, i, ids.size(), id, frame, moving_cycle[id], taken, seen, expected));
          return;
        end
      end

      bench_singles[stream] += taken;
      if (late) begin
        model.late_count[stream] += taken;
      end else begin
        if (taken > chunk_events) begin
          model.carried_count[stream] += (taken > 2 * chunk_events) ? chunk_events : taken - chunk_events;
        end
        if (taken > 2 * chunk_events) begin
          model.dropped_count[stream] += taken - 2 * chunk_events;
        end
      end
      if (values[1] != model.late_count[stream] || values[2] != model.carried_count[stream] ||
          values[3] != model.dropped_count[stream]) begin
        fail($sformatf("stream %0d counts %0d late, %0d carried and %0d dropped, expected %0d, %0d and %0d", stream,
                       values[1], values[2], values[3], model.late_count[stream], model.carried_count[stream],
                       model.dropped_count[stream]));
      end
      foreach (ids[i]) begin
        moving_data.delete(ids[i]);
        moving_cycle.delete(ids[i]);
        moving_frame.delete(ids[i]);
        moving_carried.delete(ids[i]);
        moving_late.delete(ids[i]);
      end
      moving_ids[stream].delete();
    endtask

    // ENABLE[stream] is cleared while the stream's singles for frame, which only it holds open, wait
    // behind the other lanes' writes. Each other lane has (stream - t) mod C singles in frame + 1
    // already, so every lane's burst asks for the bank that the stream writes at the same edge.
    task automatic disable_round(int stream, longint frame, int offset, output int taken);
      longint queued_cycle;
      int request;
      bit done;
      int waited;
      longint spacing;

      for (int t = 0; t < 8; t++) begin
        int ahead;
        if (t == stream) begin
          continue;
        end
        ahead = (stream - t + 8 * chunk_events) % chunk_events;
        push_single(t, frame * frame_length + $urandom_range(int'(frame_length) - 1));
        push_idle(t, (frame + 1) * frame_length);
        for (int i = 0; i < ahead; i++) begin
          push_single(t, (frame + 1) * frame_length + 1 + i);
        end
      end
      wait_offers_idle();
      wait_cycles(40);

      moving[stream] = 1;
      model.disable_stream(stream);
      queue_aligned_write(REG_ENABLE, 32'hFF & ~(32'd1 << stream), offset, queued_cycle, request);
      spacing = (frame_length - 2) / (2 * chunk_events);
      for (int t = 0; t < 8; t++) begin
        offer_from[t] = queued_cycle + offset;
        if (t == stream) begin
          for (int i = 0; i < 2 * chunk_events; i++) begin
            push_single(t, frame * frame_length + 1 + i * spacing);
          end
        end else begin
          for (int i = (stream - t + 8 * chunk_events) % chunk_events; i < chunk_events; i++) begin
            push_single(t, (frame + 1) * frame_length + 100 + i);
          end
          push_idle(t, (frame + 2) * frame_length);
        end
      end
      wait_request(request, done);
      if (!done) begin
        fail("the ENABLE write never came back");
      end
      shadow_write(REG_ENABLE, 32'hFF & ~(32'd1 << stream));

      // The change has reached the lane long before the stream is let go
      waited = 0;
      while ((in_valid[stream] || offer_queue[stream].size() > 0 || cycle < queued_cycle + 300) && waited < 5000) begin
        @(negedge clk_core);
        waited++;
      end
      if (in_valid[stream] || offer_queue[stream].size() > 0) begin
        fail($sformatf("stream %0d never finished its transfers after ENABLE was cleared", stream));
      end
      moving[stream] = 0;
      stream_quiet[stream] = 1;
      wait_offers_idle();
      wait_frames_sent(frame + 1);
      wait_egress_quiet();
      settle_moving(stream, frame, 0, 0, taken);
      for (int t = 0; t < 8; t++) begin
        offer_from[t] = 0;
      end
    endtask

    // ENABLE[stream] is set while the closer's transfer closes frame, and the stream offers singles
    // for that frame in every clk_div2 cycle before and after. The closer then places a single in the
    // next frame, which must wait for the stream.
    task automatic enable_round(int stream, int closer, longint frame, int offset, output bit late,
                                output longint actual, output longint first_taken);
      longint queued_cycle;
      int request;
      int taken;
      bit done;
      int waited;
      longint spacing;

      for (int t = 0; t < 8; t++) begin
        if (t == stream) begin
          continue;
        end
        push_single(t, frame * frame_length + $urandom_range(int'(frame_length) / 2));
        if (t != closer) begin
          push_idle(t, (frame + 1) * frame_length);
        end
      end
      wait_offers_idle();
      wait_cycles(40);

      moving[stream] = 1;
      stream_quiet[stream] = 0;
      queue_aligned_write(REG_ENABLE, 32'hFF, offset, queued_cycle, request);
      spacing = (frame_length - 2) / 60;
      offer_from[stream] = queued_cycle + 50;
      for (int i = 0; i < 60; i++) begin
        push_single(stream, frame * frame_length + 1 + i * spacing);
      end
      offer_from[closer] = queued_cycle + offset;
      push_idle(closer, (frame + 1) * frame_length + $urandom_range(int'(frame_length) / 4));
      push_single(closer, (frame + 1) * frame_length + frame_length / 2 + $urandom_range(int'(frame_length) / 4));
      wait_request(request, done);
      if (!done) begin
        fail("the ENABLE write never came back");
      end
      shadow_write(REG_ENABLE, 32'hFF);

      // A frame that closed without the stream has left by now
      waited = 0;
      while ((in_valid[stream] || offer_queue[stream].size() > 0 || cycle < queued_cycle + 420) && waited < 5000) begin
        @(negedge clk_core);
        waited++;
      end
      if (in_valid[stream] || offer_queue[stream].size() > 0) begin
        fail($sformatf("stream %0d never finished its transfers after ENABLE was set", stream));
      end
      actual = idle_cycle[closer] - queued_cycle;
      late = model.last_frame_sent >= frame;
      moving[stream] = 0;
      model.enable[stream] = 1;
      model.watermark_low[stream] = (late ? frame + 1 : frame) * frame_length;
      model.watermark_high[stream] = model.watermark_low[stream];
      push_markers(frame + 2);
      wait_offers_idle();
      wait_frames_sent(frame + 1);
      wait_egress_quiet();
      settle_moving(stream, frame, 1, late, taken);
      first_taken = first_taken_cycle - queued_cycle;
      for (int t = 0; t < 8; t++) begin
        offer_from[t] = 0;
      end
    endtask

    // Each round disables one stream in traffic and then enables it around a close. A first pass steps
    // both changes coarsely, and a second steps through every core cycle around the point where the
    // outcome turns over.
    task automatic test_enable_traffic();
      longint frame;
      int round;
      int enable_plan[$];
      int disable_plan[$];
      longint enable_actual[$];
      longint enable_taken[$];
      bit enable_late[$];
      int disable_offset[$];
      int disable_taken[$];
      longint late_high;
      longint placed_low;
      int full_high;
      int none_low;
      int partial;
      longint taken_low;
      longint taken_high;
      longint late_lead;
      longint placed_lead;

      credit_mode = 0;
      set_rates(100, 100);
      start_grid($urandom(), 0);
      push_markers(1);
      wait_offers_idle();
      frame = 1;

      for (int k = 0; k < 16; k++) begin
        enable_plan.push_back(50 + 8 * k);
        disable_plan.push_back(30 + 8 * k);
      end
      round = 0;
      for (int pass = 0; pass < 2; pass++) begin
        int rounds;
        rounds = (enable_plan.size() > disable_plan.size()) ? enable_plan.size() : disable_plan.size();
        for (int i = 0; i < rounds; i++) begin
          int stream;
          int closer;
          int taken;
          bit late;
          longint actual;
          longint first_taken;
          stream = round % 8;
          closer = (stream + 1 + (round / 8) % 7) % 8;

          disable_round(stream, frame, disable_plan[i % disable_plan.size()], taken);
          disable_offset.push_back(disable_plan[i % disable_plan.size()]);
          disable_taken.push_back(taken);
          enable_round(stream, closer, frame + 2, enable_plan[i % enable_plan.size()], late, actual, first_taken);
          enable_actual.push_back(actual);
          enable_taken.push_back(first_taken);
          enable_late.push_back(late);
          if (trace) begin
            note($sformatf("round %0d stream %0d: disable at +%0d took %0d; close at +%0d by stream %0d %s, first single taken at +%0d",
                           round, stream, disable_plan[i % disable_plan.size()], taken, actual, closer,
                           late ? "late" : "placed", first_taken));
          end
          if (round == 0 || first_taken < taken_low) begin
            taken_low = first_taken;
          end
          if (round == 0 || first_taken > taken_high) begin
            taken_high = first_taken;
          end
          frame += 4;
          round++;
        end

        // Where the outcomes turn over
        late_high = -1;
        placed_low = -1;
        foreach (enable_actual[j]) begin
          if (enable_late[j]) begin
            if (enable_actual[j] > late_high) begin
              late_high = enable_actual[j];
            end
          end else if (placed_low < 0 || enable_actual[j] < placed_low) begin
            placed_low = enable_actual[j];
          end
        end
        full_high = -1;
        none_low = -1;
        partial = 0;
        foreach (disable_offset[j]) begin
          if (disable_taken[j] == 2 * chunk_events && disable_offset[j] > full_high) begin
            full_high = disable_offset[j];
          end
          if (disable_taken[j] == 0 && (none_low < 0 || disable_offset[j] < none_low)) begin
            none_low = disable_offset[j];
          end
          if (disable_taken[j] > 0 && disable_taken[j] < 2 * chunk_events) begin
            partial++;
          end
        end
        if (late_high < 0 || placed_low < 0) begin
          fail($sformatf("the closes fell only on one side of the ENABLE change (late up to +%0d, placed from +%0d)",
                         late_high, placed_low));
        end
        if (full_high < 0 || none_low < 0) begin
          fail("the bursts fell only on one side of the ENABLE change");
        end
        if (pass == 0) begin
          enable_plan.delete();
          for (int repeat_count = 0; repeat_count < 2; repeat_count++) begin
            for (longint o = late_high - 6; o <= placed_low + 6; o++) begin
              enable_plan.push_back(int'(o));
            end
          end
          disable_plan.delete();
          for (int o = full_high - 2; o <= none_low + 2; o++) begin
            disable_plan.push_back(o);
          end
        end
      end
      if (partial == 0) begin
        fail("no ENABLE clear cut a stream's burst");
      end

      // The lanes sample frame control's ENABLE register, which also decides the close, so a close made
      // without the stream comes before the lane's first sample and one that waits comes at it or after.
      // The first single follows the sample, and the close follows its transfer, by fixed counts of
      // cycles, so the cycles from closing transfer to first single are more in every late round than
      // in every placed one. A lane on the ring bridge's register can sample at a close made without it.
      late_lead = -1;
      placed_lead = -1;
      foreach (enable_actual[j]) begin
        longint lead;
        lead = enable_taken[j] - enable_actual[j];
        if (enable_late[j] && (late_lead < 0 || lead < late_lead)) begin
          late_lead = lead;
        end
        if (!enable_late[j] && lead > placed_lead) begin
          placed_lead = lead;
        end
      end
      if (late_lead <= placed_lead) begin
        fail($sformatf("ENABLE reached the lane no later against a close made without the stream than against one that waited for it: first single %0d cycles after the closing transfer in a late round, %0d in a placed round",
                       late_lead, placed_lead));
      end

      note({$sformatf("enable: %0d rounds, closing transfers from +%0d to +%0d cycles after the write was queued, ",
                      enable_actual.size(), enable_actual.min()[0], enable_actual.max()[0]),
            $sformatf("late up to +%0d, placed from +%0d, first single taken from +%0d to +%0d", late_high,
                      placed_low, taken_low, taken_high)});
      note($sformatf("enable: first single taken from +%0d cycles after the closing transfer in late rounds, up to +%0d in placed rounds",
                     late_lead, placed_lead));
      note($sformatf("disable: %0d rounds, bursts from +%0d to +%0d, all taken up to +%0d, none from +%0d, part taken in %0d rounds",
                     disable_offset.size(), disable_offset.min()[0], disable_offset.max()[0], full_high, none_low,
                     partial));
      push_markers(frame + 1);
      drain();
      check_counters();
    endtask

    // CORE RESET
    task automatic test_reset_core();
      // Every length modulo 4 at and near the minimum, asserted at each phase of clk_div4, in mid-traffic
      traffic_late_percent = 3;
      traffic_carry_percent = 10;
      traffic_duplicate_percent = 10;
      traffic_idle_percent = 3;
      credit_mode = 0;
      start_grid($urandom(), 1);
      for (int round = 0; round < 16; round++) begin
        int length;
        int phase;
        longint first;
        length = 16 + (round % 4) + ((round >= 12) ? 8 : 0);
        phase = (round / 4) % 4;
        set_rates(40, 100);
        first = next_frame();
        push_traffic(first, first + 20, 8'h00);
        wait_cycles(100 + $urandom_range(600));
        while (((cycle + 1 - release_edge - 5) % 4) != phase) begin
          @(negedge clk_core);
        end
        core_reset(length);

        // Ingress, egress and ring are all asked in the first cycle after the reset
        start_grid($urandom(), 1);
        drive_offers();
        out_credit = 1;
        fork
          ring_expect(REG_ENABLE);
          wait_open();
        join
        push_traffic(0, 6, 8'h00);
        push_markers(9);
        drain();
        if (round % 4 == 3) begin
          check_counters();
        end
      end

      // Resets in saturated traffic, where frame reads and tree transfers are always in progress
      set_rates(100, 100);
      for (int round = 0; round < 8; round++) begin
        longint first;
        first = next_frame();
        push_full_frames(first, 12);
        push_markers(first + 13);
        wait_cycles(150 + $urandom_range(250));
        core_reset(16 + round % 4);
        wait_open();
        start_grid($urandom(), round % 2);
      end
      push_full_frames(1, 3);
      push_markers(5);
      drain();
      check_counters();

      // A snapshot asked for while clk_core is in reset is ignored, and STATUS clears
      push_traffic(next_frame(), next_frame() + 8, 8'h00);
      wait_cycles(300);
      fork
        core_reset(20);
        begin
          wait_cycles(1);
          ring_write(REG_SNAPSHOT, 0);
        end
      join
      begin
        logic [31:0] status;
        int polls;
        status = 1;
        polls = 0;
        while (status[0] && polls < 50) begin
          ring_read(REG_STATUS, status);
          polls++;
        end
        if (status[0]) begin
          fail("STATUS stuck after a snapshot during rst_n");
        end
      end
      wait_open();
      start_grid($urandom(), 1);
      push_traffic(0, 6, 8'h00);
      push_markers(9);
      drain();
      check_counters();

      // A SNAPSHOT write that lands while the ring sees clk_core in reset starts nothing, so a STATUS read
      // right behind it gives 0. A snapshot that did start would still be busy then, for two clk_ring cycles
      // until the acknowledge comes back. rst_n stays low from well before the write to well after the read.
      fork
        core_reset(400);
        begin
          int status_request;
          bit done;
          wait_cycles(80);
          void'(queue_packet(OP_WRITE, 0, REG_SNAPSHOT, 0, 6));
          status_request = queue_packet(OP_READ, 0, REG_STATUS, 0, 6);
          wait_request(status_request, done);
          if (!done) begin
            fail("a STATUS read during rst_n never came back");
          end else if (result_data(status_request) != 0) begin
            fail($sformatf("STATUS reads %h right behind a SNAPSHOT write during rst_n", result_data(status_request)));
          end
        end
      join
      wait_open();
      start_grid($urandom(), 1);
      push_traffic(0, 6, 8'h00);
      push_markers(9);
      drain();
      check_counters();

      // Status reads across rst_n. Each gives the last snapshot or 0, and from three clk_ring cycles after
      // the logic reset every read gives 0 until the next snapshot completes. The reads run back to back,
      // and rst_n starts at another core cycle of the packet in each round.
      for (int round = 0; round < 12; round++) begin
        int requests[$];
        logic [31:0] last_snapshot;
        logic [31:0] value;
        int kept;
        int cleared;
        int length;
        bit done;
        real latest_kept;

        last_snapshot = bench_singles[0];
        if (last_snapshot == 0) begin
          fail("SINGLES[0] is 0 before the status reads across rst_n");
        end
        for (int i = 0; i < 20; i++) begin
          requests.push_back(queue_packet(OP_READ, 0, REG_SINGLES, 32'h0, 6));
        end
        length = (round % 3 == 2) ? 40 : 16 + round % 4;
        wait_cycles(50 + 6 * round);
        core_reset(length);

        kept = 0;
        cleared = 0;
        latest_kept = -1000.0;
        foreach (requests[i]) begin
          wait_request(requests[i], done);
          if (!done) begin
            fail("a SINGLES[0] read across rst_n never came back");
          end
          value = result_data(requests[i]);
          if (value != 0 && value != last_snapshot) begin
            fail($sformatf("SINGLES[0] reads %h across rst_n, the last snapshot was %h", value, last_snapshot));
          end else if (value != 0 && cleared > 0) begin
            fail("SINGLES[0] gave the last snapshot again after it had read 0");
          end else if (value != 0 && ring_address_ns[requests[i]] >= logic_reset_ns + 30.0) begin
            fail($sformatf("SINGLES[0] reads %h %0.1f ns after the logic reset", value,
                           ring_address_ns[requests[i]] - logic_reset_ns));
          end
          if (value == 0) begin
            cleared++;
          end else begin
            kept++;
            latest_kept = ring_address_ns[requests[i]] - logic_reset_ns;
          end
        end
        if (kept == 0 || cleared == 0) begin
          fail($sformatf("status reads across rst_n: %0d kept and %0d cleared, expected both", kept, cleared));
        end
        note($sformatf("rst_n of %0d cycles: %0d status reads gave the last snapshot, the last of them sent %0.1f ns from the logic reset, and %0d gave 0",
                       length, kept, latest_kept, cleared));

        wait_open();
        start_grid($urandom(), 1);
        push_traffic(0, 6, 8'h00);
        push_markers(9);
        drain();
        ring_read(REG_SINGLES, value);
        if (value != 0) begin
          fail($sformatf("SINGLES[0] reads %h after rst_n with no snapshot since", value));
        end
        check_counters();
      end

      // rst_n in each cycle of the configuration transfer that follows a ring write. Every third
      // write disables one stream, each in turn, which the start step must then leave out.
      for (int offset = 0; offset < 100; offset++) begin
        int credits;
        logic [7:0] mask;
        credits = (offset % 2 == 0) ? 4 : 6;
        mask = (offset % 3 == 0) ? ~(8'd1 << ((offset / 3) % 8)) : 8'hFF;
        ring_write(REG_ENABLE, {24'h0, mask});
        ring_write(REG_CREDITS, credits);
        wait_cycles(offset);
        model.enable = mask;
        core_reset(16);
        wait_open();
        if (credit_limit != credits) begin
          fail("the credit count after rst_n is not the ring's CREDITS");
        end
        credit_mode = 1;
        start_grid($urandom(), 0);
        push_full_frames(0, 1);
        push_markers(2);
        expect_outstanding(credits);
        credit_mode = 0;
      end
      drain();
      check_counters();

      // rst_n inside a frame, then a late single before any frame beat. The egress stops at zero credits
      // after the frame's first beats, and rst_n falls there. After the reset no frame has events, so no
      // frame beat waits and the late beat goes as soon as the stager holds the single (Helston-SMT
      // interface, Late beat rules, 3); rule 1 applies only to a frame beat sent since the reset.
      begin
        int stream;
        int late_id;
        int waited;
        ring_write(REG_CREDITS, 4);
        core_reset(16);
        wait_open();
        credit_mode = 1;
        start_grid($urandom(), 0);
        push_full_frames(0, 1);
        push_markers(2);
        expect_outstanding(4);
        if (!frame_open) begin
          fail("bench: the egress did not stop inside a frame before rst_n");
        end
        core_reset(16);
        credit_mode = 0;
        wait_open();
        start_grid($urandom(), 0);
        push_markers(2);
        stream = $urandom_range(7);
        while (!model.enable[stream]) begin
          stream = (stream + 1) % 8;
        end
        late_id = next_id;
        push_single(stream, frame_length / 2);
        wait_offers_idle();
        waited = 0;
        while (!model.singles[late_id].seen && waited < 200) begin
          @(negedge clk_core);
          waited++;
        end
        if (model.singles[late_id].fate != FATE_LATE) begin
          fail("bench: the single for frame 0 behind its stream's watermark was not late");
        end
        if (!model.singles[late_id].seen) begin
          fail("a late single with no frame beat waiting did not leave within 200 cycles after rst_n fell inside a frame");
        end else begin
          note($sformatf("after rst_n inside a frame, a late single left %0d cycles after ingress took it", waited));
        end
        push_traffic(3, 6, 8'h00);
        push_markers(9);
        drain();
        check_counters();
      end
    endtask

    // RING RESET
    task automatic test_reset_ring();
      longint allowance;
      logic [31:0] value;
      int request;
      bit done;

      traffic_late_percent = 0;
      traffic_carry_percent = 10;
      traffic_duplicate_percent = 10;
      traffic_idle_percent = 3;
      set_rates(40, 100);
      credit_mode = 0;
      allowance = 2 * frame_length + 5;
      set_allowance(allowance);
      start_grid($urandom(), 1);

      // ring_rst_n alone in mid-traffic, and a ring access in the first cycle after it
      push_traffic(0, 30, 8'h00);
      wait_cycles(500);
      model.change_allowance(0);
      fork
        ring_reset(4, 2.1);
        begin
          @(negedge clk_ring);
          void'(queue_packet(OP_WRITE, 0, REG_ENABLE, 32'h0, 2));
        end
      join
      request = queue_packet(OP_READ, 0, REG_ENABLE, 0, 6);
      wait_request(request, done);
      if (done && result_data(request) != 32'hFF) begin
        fail("a read in the first cycle after ring_rst_n returned a wrong value");
      end
      settle();
      model.set_allowance(0);
      ring_expect(REG_ENABLE);
      ring_expect(REG_ALLOWANCE);
      ring_expect(REG_CREDITS);
      traffic_late_percent = 3;
      push_traffic(31, 40, 8'h00);
      push_markers(43);
      drain();
      check_counters();

      // ring_rst_n in each ring cycle of a configuration write
      for (int offset = 0; offset < 9; offset++) begin
        set_allowance(frame_length + offset);
        traffic_late_percent = 0;
        push_traffic(44 + offset * 6, 49 + offset * 6, 8'h00);
        model.change_allowance(0);
        model.change_allowance(frame_length / 2);
        request = queue_packet(OP_WRITE, 0, REG_ALLOWANCE, frame_length / 2, 6);
        repeat (offset) @(negedge clk_ring);
        ring_reset(4, 0.3 * offset);
        ring_recover();
        settle();
        model.set_allowance(0);
        ring_expect(REG_ALLOWANCE);
        ring_expect(REG_ENABLE);
        wait_offers_idle();
      end
      traffic_late_percent = 3;
      push_traffic(100, 106, 8'h00);
      push_markers(109);
      drain();
      check_counters();

      // ring_rst_n in each ring cycle of a status snapshot
      for (int offset = 0; offset < 12; offset++) begin
        int polls;
        request = queue_packet(OP_WRITE, 0, REG_SNAPSHOT, 1, 6);
        repeat (offset) @(negedge clk_ring);
        ring_reset(4, 0.7);
        ring_recover();
        polls = 0;
        value = 1;
        while (value[0] && polls < 50) begin
          ring_read(REG_STATUS, value);
          polls++;
        end
        if (value[0]) begin
          fail("STATUS stuck after ring_rst_n during a snapshot");
        end
      end
      check_counters();

      // Both resets together at their minimum lengths, from the middle of traffic
      for (int round = 0; round < 6; round++) begin
        longint first;
        set_allowance(frame_length + round);
        ring_write(REG_CREDITS, 5);
        first = next_frame();
        push_traffic(first, first + 20, 8'h00);
        wait_cycles(200 + $urandom_range(400));
        fork
          core_reset(16);
          begin
            #(0.6 * round * period_ns + 0.05);
            ring_reset(4, 0.4);
            ring_recover();
          end
        join
        model.set_allowance(0);
        wait_open();
        if (credit_limit != 8) begin
          fail("the credit count after both resets is not the default");
        end
        ring_expect(REG_ALLOWANCE);
        ring_expect(REG_CREDITS);
        start_grid($urandom(), 1);
        traffic_late_percent = 3;
        push_traffic(0, 6, 8'h00);
        push_markers(9);
        drain();
        check_counters();
      end
    endtask

    // RING REGISTERS AND PACKETS
    task automatic test_ring();
      logic [31:0] value;
      logic [31:0] result;
      logic [7:0] addresses[$];
      logic [31:0] values[$];
      longint allowance_limit;
      int request;
      bit done;
      int singles_before[8];
      int beats_before;

      allowance_limit = 15 * frame_length - 1;

      // Defaults and counters after reset
      ring_expect(REG_ID);
      ring_expect(REG_ENABLE);
      ring_expect(REG_ALLOWANCE);
      ring_expect(REG_CREDITS);
      ring_expect(REG_SNAPSHOT);
      check_counters();

      // A status register read right behind a SNAPSHOT write gives 0 while the copy runs, else the copy
      request = queue_packet(OP_WRITE, 0, REG_SNAPSHOT, 32'h0, 6);
      request = queue_packet(OP_READ, 0, REG_BEATS_OUT, 32'h0, 6);
      wait_request(request, done);
      if (!done || !(result_data(request) inside {32'h0, beats_out})) begin
        fail($sformatf("BEATS_OUT read during a snapshot returned %h", result_data(request)));
      end
      value = 1;
      while (value[0]) begin
        ring_read(REG_STATUS, value);
      end

      // Read and write fields
      ring_write(REG_ENABLE, 32'hFFFF_FF5A);
      ring_expect(REG_ENABLE);
      ring_write(REG_ENABLE, 32'hFF);
      ring_write(REG_ALLOWANCE, 32'hFFFF);
      ring_expect(REG_ALLOWANCE);
      ring_write(REG_ALLOWANCE, allowance_limit + 1);
      ring_expect(REG_ALLOWANCE);
      ring_write(REG_ALLOWANCE, allowance_limit);
      ring_expect(REG_ALLOWANCE);
      ring_write(REG_ALLOWANCE, allowance_limit - 1);
      ring_expect(REG_ALLOWANCE);
      ring_write(REG_ALLOWANCE, 32'h1234);
      ring_expect(REG_ALLOWANCE);
      ring_write(REG_ALLOWANCE, 0);
      ring_write(REG_CREDITS, 0);
      ring_expect(REG_CREDITS);
      ring_write(REG_CREDITS, 32'hFFFF_FFF5);
      ring_expect(REG_CREDITS);
      ring_write(REG_CREDITS, 15);
      ring_expect(REG_CREDITS);
      ring_write(REG_CREDITS, 8);
      ring_write(REG_ID, 32'h0);
      ring_expect(REG_ID);
      ring_write(REG_STATUS, 32'hFFFF_FFFF);
      ring_read(REG_STATUS, value);
      if (value[31:1] != 0) begin
        fail($sformatf("STATUS reads %h after a write", value));
      end

      // Unused addresses read 0, and writes to them alias nothing
      addresses = '{8'h41, 8'h81, 8'hC1, 8'h09};
      foreach (addresses[i]) begin
        ring_write(addresses[i], 32'h0);
      end
      addresses = '{8'h42, 8'h83, 8'h06, 8'h0F, 8'h33, 8'h3F, 8'h40, 8'h7F, 8'h80, 8'hFF};
      foreach (addresses[i]) begin
        ring_write(addresses[i], 32'h0000_0003);
      end
      addresses = '{8'h06, 8'h07, 8'h08, 8'h0F, 8'h33, 8'h34, 8'h3F, 8'h40, 8'h41, 8'h81, 8'hC1, 8'hFF};
      ring_read_block(addresses, values);
      foreach (values[i]) begin
        if (values[i] != 0) begin
          fail($sformatf("unused address %h reads %h", addresses[i], values[i]));
        end
      end
      ring_expect(REG_ENABLE);
      ring_expect(REG_ALLOWANCE);
      ring_expect(REG_CREDITS);

      // Hop counts: a node that does not act passes the packet on with one hop less
      ring_access(OP_WRITE, 1, REG_ENABLE, 32'h0, result);
      ring_access(OP_WRITE, 6'd63, REG_ENABLE, 32'h0, result);
      ring_access(OP_READ, 2, REG_ID, 32'hDEAD_BEEF, result);
      if (result != 32'hDEAD_BEEF) begin
        fail("a read for another node had its data replaced");
      end
      ring_access(OP_NOP, 0, REG_ENABLE, 32'h0, result);
      ring_access(OP_DONE, 0, REG_ENABLE, 32'h0, result);
      ring_expect(REG_ENABLE);

      // A run of fewer than six bytes changes no register, and the next packet is whole
      request = queue_packet(OP_WRITE, 0, REG_ENABLE, 32'h0, 3);
      queue_gap(2);
      request = queue_packet(OP_WRITE, 0, REG_CREDITS, 32'h1, 5);
      queue_gap(1);
      ring_expect(REG_ENABLE);
      ring_expect(REG_CREDITS);

      // Back-to-back packets with no idle cycle between them
      addresses.delete();
      for (int i = 0; i < 4; i++) begin
        addresses.push_back(REG_ID);
        addresses.push_back(REG_ENABLE);
        addresses.push_back(REG_CREDITS);
      end
      ring_read_block(addresses, values);
      foreach (values[i]) begin
        logic [31:0] expected;
        void'(shadow_known(addresses[i], expected));
        if (values[i] != expected) begin
          fail($sformatf("back-to-back read of %h returned %h", addresses[i], values[i]));
        end
      end

      // Counters against the bench's own counts, quiet and in mid-traffic
      traffic_late_percent = 4;
      traffic_carry_percent = 15;
      traffic_duplicate_percent = 10;
      traffic_idle_percent = 3;
      set_rates(50, 100);
      credit_mode = 0;
      start_grid($urandom(), 1);
      push_traffic(0, 12, 8'h00);
      push_markers(15);
      drain();
      check_counters();

      push_traffic(16, 40, 8'h00);
      wait_cycles(600);
      for (int s = 0; s < 8; s++) begin
        singles_before[s] = stream_seen[s];
      end
      beats_before = beats_out;
      ring_write(REG_SNAPSHOT, 0);
      ring_write(REG_SNAPSHOT, 0);
      value = 1;
      while (value[0]) begin
        ring_read(REG_STATUS, value);
      end
      addresses.delete();
      for (int s = 0; s < 8; s++) addresses.push_back(REG_SINGLES + 8'(s));
      addresses.push_back(REG_BEATS_OUT);
      ring_read_block(addresses, values);
      for (int s = 0; s < 8; s++) begin
        if (values[s] < singles_before[s] || values[s] > bench_singles[s]) begin
          fail($sformatf("SINGLES[%0d] snapshot %0d outside %0d to %0d", s, values[s], singles_before[s],
                         bench_singles[s]));
        end
      end
      if (values[8] < beats_before || values[8] > beats_out) begin
        fail($sformatf("BEATS_OUT snapshot %0d outside %0d to %0d", values[8], beats_before, beats_out));
      end
      push_markers(43);
      drain();
      check_counters();
    endtask

  endclass

  // MAIN
  bench_sequences sequences;

  initial begin
    failed = 0;
    started = 0;
    cycle = 0;
    ring_cycle = 0;
    rst_n = 0;
    ring_rst_n = 0;
    scan_mode = 0;
    scan_enable = 0;
    scan_in = 0;
    in_valid = 0;
    in_data = 0;
    out_credit = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    phase_known = 0;
    release_edge = 0;
    logic_reset_ns = 0.0;
    reset_active = 1;
    hold_edge = 1;
    hold_in_edge = 1;
    hold_out_edge = 1;
    ports_open = 0;
    open_cycle = 0;
    closing = 0;
    next_id = 1;
    idle_id = 0;
    last_transfer_cycle = 0;
    grid_key = 0;
    allowance_ceiling = 0;
    credit_mode = 0;
    credit_limit = 8;
    credit_edge = -1;
    credit_is_extra = 0;
    credit_until_beat = 0;
    beats_at_spare_credit = 0;
    last_beat_cycle = 0;
    frame_open = 0;
    frame_first_cycle = 0;
    held_beat_valid = 0;
    held_data = 0;
    held_keep = 0;
    held_carried = 0;
    held_late = 0;
    held_frame_end = 0;
    next_request = 0;
    ring_reset_active = 1;
    ring_reset_cycle = 0;
    ring_release_cycle = 0;
    late_beats_full = 0;
    late_beats_partial = 0;
    prev_in_ready = 0;
    prev_in_phase = 0;
    prev_out_valid = 0;
    prev_out_data = 0;
    prev_out_keep = 0;
    prev_out_carried = 0;
    prev_out_late = 0;
    prev_out_frame_end = 0;
    prev_out_phase = 0;
    for (int i = 0; i < 8; i++) begin
      ring_history[i].valid = 0;
      ring_history[i].data = 0;
      ring_history[i].request = -1;
      ring_history[i].position = 0;
      ring_history[i].expect_value = 0;
      ring_history[i].expect_mask = 0;
      offer_rate[i] = 100;
      transferred[i] = 0;
      stream_quiet[i] = 0;
      last_late_id[i] = 0;
      offer_from[i] = 0;
      idle_cycle[i] = 0;
      moving[i] = 0;
    end
    shadow_defaults();
    chunk_events = 8;
    frame_length = 4096;
    model = new(8);
    clear_epoch();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    started = 1;

    sequences = new();
    sequences.bring_up();
    sequences.run_test();
    if (!failed) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  // Bounds every run; gate-level runs are far slower, so the limit is in simulated time
  initial begin
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog: the run did not finish");
  end

endmodule
