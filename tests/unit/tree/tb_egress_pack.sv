// Egress packer and late queue between a root stand-in and a matcher model, with a gated clk_div4.
module tb_egress_pack;

  parameter int CHUNK_EVENTS = 8;

  localparam int BUFFER_DEPTH = 3;
  localparam int FULL_FRAME = 8 * CHUNK_EVENTS;

  logic           clk_core = 1'b0;
  logic           clk_div4;
  logic           rst = 1'b1;
  logic           port_hold = 1'b1;
  logic           cfg_valid = 1'b0;
  logic [3:0]     cfg_credits = 4'd8;
  logic           root_valid = 1'b0;
  logic [66:0]    root_item = '0;
  logic           root_credit;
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
  // clk_div4 is clk_core through a latch-based gate, passing every edge in reset and every
  // fourth edge after it, the first one four edges after rst falls.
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

  egress_pack #(.BUFFER_DEPTH(BUFFER_DEPTH)) u_egress (
    .clk_core         (clk_core),
    .clk_div4         (clk_div4),
    .rst              (rst),
    .port_hold        (port_hold),
    .cfg_valid        (cfg_valid),
    .cfg_credits      (cfg_credits),
    .root_valid       (root_valid),
    .root_item        (root_item),
    .root_credit      (root_credit),
    .late_read_enable (late_read_enable),
    .late_empty       (late_empty),
    .late_read_data   (late_read_data),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_keep         (out_keep),
    .out_carried      (out_carried),
    .out_late         (out_late),
    .out_frame_end    (out_frame_end),
    .out_credit       (out_credit),
    .out_phase        (out_phase),
    .beats_out        (beats_out)
  );

  late_queue u_late (
    .clk_core         (clk_core),
    .clk_div4         (clk_div4),
    .rst              (rst),
    .late_write_valid (late_write_valid),
    .late_write_data  (late_write_data),
    .late_full        (late_full),
    .late_read_enable (late_read_enable),
    .late_empty       (late_empty),
    .late_read_data   (late_read_data)
  );

  // TEST STATE
  int          cycle = 0;
  int          errors = 0;

  // Settings of the running phase
  int          frames_to_send;
  int          full_frames;             // every frame holds FULL_FRAME events
  int          empty_percent;
  int          root_stall_percent;
  int          late_percent;            // chance of a late write in a core cycle
  int          late_burst_cycles;       // late writes only in the first cycles of the phase
  int          credit_delay_max;        // div4 cycles before the matcher returns a credit
  int          withhold_from;           // beats after which credits are held back
  int          withhold_cycles;
  int          extra_credit_percent;
  int          early_start;             // root items and late writes from the first cycle after rst
  logic        spare_until_beat;        // a spare credit at every edge up to the first beat
  int          withheld_beats;          // beats expected when the withheld credits return, or -1

  // Root stand-in
  logic [66:0] root_queue[$];
  int          root_credits;
  int          frames_generated;
  int          event_serial;
  logic [64:0] frame_events[$];         // {carried, event} in frame order
  int          frame_lengths[$];        // events of each frame with events, in order
  int          phase_cycle;

  // Late writer
  logic [63:0] late_expected[$];
  int          late_serial;

  // Matcher
  int          beats_seen;
  int          frame_beats;
  int          late_beats;
  int          frames_received;
  int          late_received;
  int          remaining_in_frame;
  logic        inside_frame;
  logic        late_at_boundary;
  int          credits_owed;
  int          credit_wait;
  int          withhold_left;
  logic        previous_phase;
  logic        reset_sampled;
  logic        hold_sampled;
  int          model_credits;
  logic        recorded_credit;
  logic        recorded_open;
  logic        recorded_was_open;
  int          events_received;
  int          first_beat_edge;
  int          throughput_start_edge;
  int          throughput_end_edge;
  int          throughput_events;

  // ROOT STAND-IN (clk_core)
  task automatic generate_frame();
    int count;
    count = $urandom_range(1, FULL_FRAME);
    case ($urandom_range(0, 5))
      0:       count = $urandom_range(1, 5);
      1:       count = FULL_FRAME;
      default: ;
    endcase
    if ($urandom_range(0, 99) < empty_percent) count = 0;
    if (full_frames != 0) count = FULL_FRAME;

    if (count == 0) begin
      root_queue.push_back({1'b1, 1'b1, 65'd0});
    end else begin
      for (int index = 0; index < count; index++) begin
        logic [64:0] item;
        item = {1'($urandom_range(0, 3) == 0), 32'(event_serial), 16'($urandom), 16'($urandom_range(1, 65535))};
        event_serial++;
        root_queue.push_back({1'b0, index == count - 1, item});
        frame_events.push_back(item);
      end
      frame_lengths.push_back(count);
    end
    frames_generated++;
  endtask

  always @(posedge clk_core) begin
    cycle++;
    phase_cycle++;

    root_credits = root_credits + int'(root_credit);
    while (root_queue.size() < 4 && frames_generated < frames_to_send) generate_frame();
    if (!rst && (!port_hold || early_start != 0) && root_credits > 0 && root_queue.size() > 0 && $urandom_range(0, 99) >= root_stall_percent) begin
      root_valid <= 1'b1;
      root_item <= root_queue.pop_front();
      root_credits--;
    end else begin
      root_valid <= 1'b0;
    end

    if (!rst && !late_full && !late_write_valid && phase_cycle < late_burst_cycles && $urandom_range(0, 99) < late_percent) begin
      late_write_valid <= 1'b1;
      late_write_data <= {32'hABCD_0000 | 32'(late_serial), $urandom};
      late_expected.push_back({32'hABCD_0000 | 32'(late_serial), 32'd0});
      late_serial++;
    end else begin
      late_write_valid <= 1'b0;
    end
  end

  // MATCHER (clk_div4)
  task automatic check_frame_beat();
    int lanes;
    lanes = 0;
    if (remaining_in_frame == 0) begin
      if (frame_lengths.size() == 0) begin
        $display("ERROR cycle %0d: frame beat with no frame expected", cycle);
        errors++;
        return;
      end
      remaining_in_frame = frame_lengths.pop_front();
    end
    lanes = (remaining_in_frame >= 4) ? 4 : remaining_in_frame;
    if (out_keep != 4'((5'd1 << lanes) - 5'd1)) begin
      $display("ERROR cycle %0d: keep %b for %0d events left in the frame", cycle, out_keep, remaining_in_frame);
      errors++;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      logic [64:0] want;
      want = frame_events.pop_front();
      if (out_data[64*lane +: 64] !== want[63:0] || out_carried[lane] !== want[64]) begin
        $display("ERROR cycle %0d: lane %0d holds %h/%b, expected %h/%b", cycle, lane,
                 out_data[64*lane +: 64], out_carried[lane], want[63:0], want[64]);
        errors++;
      end
    end
    events_received += lanes;
    remaining_in_frame -= lanes;
    if (out_frame_end !== (remaining_in_frame == 0)) begin
      $display("ERROR cycle %0d: frame_end %b with %0d events left", cycle, out_frame_end, remaining_in_frame);
      errors++;
    end
    if (remaining_in_frame == 0) begin
      frames_received++;
      if (frames_received == 35) throughput_end_edge = cycle;
    end
    inside_frame = (remaining_in_frame != 0);
  endtask

  task automatic check_late_beat();
    int lanes;
    if (inside_frame) begin
      $display("ERROR cycle %0d: late beat between two beats of one frame", cycle);
      errors++;
    end
    if (out_carried != 4'd0 || out_frame_end) begin
      $display("ERROR cycle %0d: late beat with carried or frame_end", cycle);
      errors++;
    end
    lanes = 0;
    for (int lane = 0; lane < 4; lane++) lanes += int'(out_keep[lane]);
    if (lanes == 0 || out_keep != 4'((5'd1 << lanes) - 5'd1)) begin
      $display("ERROR cycle %0d: late keep %b", cycle, out_keep);
      errors++;
    end
    for (int lane = 0; lane < lanes; lane++) begin
      logic [63:0] want;
      if (late_expected.size() == 0) begin
        $display("ERROR cycle %0d: late event not written", cycle);
        errors++;
        break;
      end
      want = late_expected.pop_front();
      if (out_data[64*lane + 32 +: 32] !== want[63:32]) begin
        $display("ERROR cycle %0d: late lane %0d holds %h, expected %h", cycle, lane,
                 out_data[64*lane + 32 +: 32], want[63:32]);
        errors++;
      end
    end
    late_received += lanes;
  endtask

  always @(posedge clk_div4) begin
    // Phase register, which the design cleared at the previous edge if rst was high there
    if (reset_sampled) begin
      if (out_phase !== 1'b0) begin
        $display("ERROR cycle %0d: out_phase high after a reset edge", cycle);
        errors++;
      end
    end else if (out_phase === previous_phase) begin
      $display("ERROR cycle %0d: out_phase did not toggle", cycle);
      errors++;
    end
    previous_phase = out_phase;
    reset_sampled = rst;

    // Credit model, one clk_div4 edge behind the design
    if (rst) begin
      model_credits = 0;
    end else begin
      if (out_valid && (!recorded_open || !recorded_was_open || model_credits < 1)) begin
        $display("ERROR cycle %0d: beat sent without a credit (model %0d, open %b)", cycle, model_credits, recorded_open);
        errors++;
      end
      if (!recorded_open || !recorded_was_open) begin
        model_credits = int'(cfg_credits);
      end else begin
        model_credits = model_credits + int'(recorded_credit);
        if (model_credits > int'(cfg_credits)) model_credits = int'(cfg_credits);
        model_credits = model_credits - int'(out_valid);
        if (model_credits != int'(u_egress.credit_count)) begin
          $display("ERROR cycle %0d: credit count %0d, model %0d", cycle, u_egress.credit_count, model_credits);
          errors++;
        end
      end
    end
    recorded_credit = out_credit;
    recorded_was_open = recorded_open;
    recorded_open = cfg_valid & !port_hold;

    if (hold_sampled && out_valid) begin
      $display("ERROR cycle %0d: out_valid after port_hold was sampled high", cycle);
      errors++;
    end
    hold_sampled = port_hold;

    // Beats
    if (!rst && out_valid) begin
      beats_seen++;
      for (int lane = 0; lane < 4; lane++) begin
        if (!out_keep[lane] && (out_data[64*lane +: 64] != 64'd0 || out_carried[lane])) begin
          $display("ERROR cycle %0d: lane %0d without keep is not zero", cycle, lane);
          errors++;
        end
      end
      if (out_late) begin
        late_beats++;
        check_late_beat();
      end else begin
        int frame_number;
        frame_number = frames_received + 1;
        frame_beats++;
        if (frame_number == 4 && throughput_start_edge < 0) begin
          throughput_start_edge = cycle;
        end
        if (frame_number >= 4 && frame_number <= 35) begin
          throughput_events += int'(out_keep[0]) + int'(out_keep[1]) + int'(out_keep[2]) + int'(out_keep[3]);
        end
        check_frame_beat();
      end
      credits_owed++;
    end
    if (!rst && beats_out != 32'(beats_seen)) begin
      $display("ERROR cycle %0d: beats_out %0d, beats seen %0d", cycle, beats_out, beats_seen);
      errors++;
    end

    // At most one late beat between frames while a frame beat waits
    if (!rst && out_valid && out_late && late_at_boundary && u_egress.frame_waiting) begin
      $display("ERROR cycle %0d: second late beat at one boundary", cycle);
      errors++;
    end
    if (!rst && out_valid) late_at_boundary = out_late && u_egress.frame_waiting;

    // Credit return
    // The spare credits stop at the edge that sends the first beat, which is the last to sample one.
    out_credit <= 1'b0;
    if (spare_until_beat) begin
      if (u_egress.send) begin
        spare_until_beat = 1'b0;
      end else begin
        out_credit <= 1'b1;
      end
    end else if (withhold_from >= 0 && beats_seen >= withhold_from && withhold_left > 0) begin
      withhold_left--;
      if (withhold_left == 0 && withheld_beats >= 0 && beats_seen != withheld_beats) begin
        $display("ERROR cycle %0d: %0d beats with the credits withheld, expected %0d", cycle, beats_seen, withheld_beats);
        errors++;
      end
    end else if (credits_owed > 0) begin
      if (credit_wait > 0) begin
        credit_wait--;
      end else begin
        out_credit <= 1'b1;
        credits_owed--;
        credit_wait = $urandom_range(0, credit_delay_max);
      end
    end else if ($urandom_range(0, 99) < extra_credit_percent) begin
      out_credit <= 1'b1;
    end
  end

  // FIRST BEAT LATENCY
  // Times of the first root item, first complete beat and first out_valid after a reset, in
  // core cycles. Each signal changes just after the edge that loads it.
  time         root_time;
  time         beat_time;
  time         valid_time;

  always @(posedge root_valid) if (root_time == 0) root_time = $time;
  always @(u_egress.beat_complete_count) if (beat_time == 0 && !rst) beat_time = $time;
  always @(posedge out_valid) if (valid_time == 0) valid_time = $time;

  // PHASES
  task automatic run_phase(string name, int frames, int full, int empty, int root_stall,
                           int late, int late_cycles, int credit_delay, int credits,
                           int withhold_after, int withhold_length, int extra,
                           int early, int abort_cycles, int spare);
    int timeout;
    frames_to_send = frames;
    full_frames = full;
    empty_percent = empty;
    root_stall_percent = root_stall;
    late_percent = late;
    late_burst_cycles = late_cycles;
    credit_delay_max = credit_delay;
    withhold_from = withhold_after;
    withhold_cycles = withhold_length;
    withhold_left = withhold_length;
    extra_credit_percent = extra;
    early_start = 0;
    spare_until_beat = spare != 0;
    withheld_beats = (spare != 0) ? credits : -1;

    // Port closes, logic resets, configuration applies, port opens
    port_hold <= 1'b1;
    repeat (6) @(posedge clk_core);
    rst <= 1'b1;
    repeat (6) @(posedge clk_core);
    root_queue = {};
    root_credits = BUFFER_DEPTH;
    frames_generated = 0;
    frame_events = {};
    frame_lengths = {};
    late_expected = {};
    beats_seen = 0;
    frame_beats = 0;
    late_beats = 0;
    frames_received = 0;
    late_received = 0;
    remaining_in_frame = 0;
    inside_frame = 1'b0;
    late_at_boundary = 1'b0;
    credits_owed = 0;
    credit_wait = 0;
    events_received = 0;
    throughput_start_edge = -1;
    throughput_end_edge = -1;
    throughput_events = 0;
    root_time = 0;
    beat_time = 0;
    valid_time = 0;
    cfg_credits <= 4'(credits);
    cfg_valid <= 1'b1;
    early_start = early;
    if (early != 0) phase_cycle = 0;
    rst <= 1'b0;
    repeat (9 + $urandom_range(0, 3)) @(posedge clk_core);
    port_hold <= 1'b0;
    if (early == 0) phase_cycle = 0;

    timeout = 0;
    while ((frames_generated < frames || frame_lengths.size() != 0 || remaining_in_frame != 0
            || late_expected.size() != 0 || phase_cycle < late_cycles) && timeout < 400000) begin
      @(posedge clk_core);
      timeout++;
      if (abort_cycles > 0 && timeout == abort_cycles) begin
        port_hold <= 1'b1;
        $display("phase %s: port_hold raised in mid-traffic after %0d beats", name, beats_seen);
        repeat (8) @(posedge clk_core);
        return;
      end
    end
    repeat (40) @(posedge clk_core);
    if (frame_lengths.size() != 0 || remaining_in_frame != 0 || late_expected.size() != 0 || root_queue.size() != 0) begin
      $display("ERROR phase %s: %0d frames and %0d late events not received", name,
               frame_lengths.size(), late_expected.size());
      errors++;
    end
    $display("phase %s: %0d frames, %0d events and %0d late events in %0d frame beats and %0d late beats",
             name, frames_received, events_received, late_received, frame_beats, late_beats);
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    previous_phase = 1'b0;
    reset_sampled = 1'b1;
    hold_sampled = 1'b1;
    early_start = 0;
    recorded_credit = 1'b0;
    recorded_open = 1'b0;
    recorded_was_open = 1'b0;
    model_credits = 0;
    phase_cycle = 0;
    late_burst_cycles = 0;
    frames_to_send = 0;
    root_credits = BUFFER_DEPTH;
    frames_generated = 0;
    withhold_from = -1;
    spare_until_beat = 1'b0;

    // Full frames with prompt credits: throughput and first-beat latency
    run_phase("throughput", 40, 1, 0, 0, 0, 0, 0, 8, -1, 0, 0, 0, 0, 0);
    $display("throughput: %0d events from the first beat of frame 4 to the last beat of frame 35 in %0d core cycles, %0d per 1000",
             throughput_events, throughput_end_edge - throughput_start_edge + 4,
             throughput_events * 1000 / (throughput_end_edge - throughput_start_edge + 4));
    if (throughput_events * 1000 / (throughput_end_edge - throughput_start_edge + 4) < 975) begin
      $display("ERROR throughput below 975 events per 1000 cycles");
      errors++;
    end
    // The root item is loaded into the egress buffer at the edge after root_valid rises.
    $display("latency: first beat complete %0d cycles after the first root item is in the egress buffer, out_valid %0d cycles after that",
             (beat_time - root_time) / 2 - 1, (valid_time - beat_time) / 2);
    if ((beat_time - root_time) / 2 - 1 != 4 || (valid_time - beat_time) / 2 < 1 || (valid_time - beat_time) / 2 > 4) begin
      $display("ERROR first beat latency");
      errors++;
    end

    // Partial beats, single events, empty frames, root stalls
    run_phase("packing", 600, 0, 20, 30, 0, 0, 2, 8, -1, 0, 0, 0, 0, 0);
    // Late events between frames
    run_phase("late_between_frames", 300, 0, 10, 20, 20, 6000, 1, 8, -1, 0, 0, 0, 0, 0);
    // Late events alone, more than the queue holds at once
    run_phase("late_only", 0, 0, 0, 0, 60, 3000, 0, 4, -1, 0, 0, 0, 0, 0);
    // Credits held back to zero, then returned, with extra credits from the matcher
    run_phase("credits_zero", 200, 0, 10, 0, 5, 4000, 3, 3, 20, 400, 30, 0, 0, 0);
    run_phase("extra_credits", 300, 0, 10, 10, 5, 4000, 4, 5, -1, 0, 30, 0, 0, 0);
    run_phase("one_credit", 100, 0, 10, 0, 5, 2000, 6, 1, -1, 0, 20, 0, 0, 0);
    // Spare credits up to and at the edge of the first beat, with the count at cfg_credits, then none for
    // 200 clk_div4 cycles: exactly cfg_credits - 1 more beats
    run_phase("spare_credit_at_first_beat", 40, 1, 0, 0, 0, 0, 0, 4, 1, 200, 0, 0, 0, 1);
    run_phase("spare_credit_one_credit", 20, 1, 0, 0, 0, 0, 0, 1, 1, 200, 0, 0, 0, 1);
    // Port held and logic reset in mid-traffic, then items and late writes from the first cycle
    // after rst while the port is still held
    run_phase("reset_mid_traffic", 300, 0, 10, 10, 20, 6000, 2, 8, -1, 0, 0, 0, 3000, 0);
    run_phase("first_cycle_after_reset", 200, 0, 10, 10, 20, 3000, 2, 8, -1, 0, 0, 1, 0, 0);

    if (errors == 0) begin
      $display("PASS tb_egress_pack");
    end else begin
      $display("FAIL tb_egress_pack errors=%0d", errors);
    end
    $finish;
  end

endmodule
