package helston_model;

  localparam int STREAMS = 8;
  localparam int WINDOW = 16;

  typedef enum int {
    FATE_HELD,
    FATE_PENDING,
    FATE_PLACED,
    FATE_CARRIED,
    FATE_LATE,
    FATE_DROPPED,
    FATE_IDLE,
    FATE_DISCARDED
  } fate_e;

  // Positions are ticks from the grid's start key on an unwrapped time line.
  typedef struct {
    int          stream;
    logic [63:0] data;
    longint      position;
    longint      frame;
    longint      cycle;
    longint      floor;
    fate_e       fate;
    longint      target;
    bit          seen;
    int          epoch;
  } single_t;

  function automatic longint floor_div(longint a, longint b);
    if (a >= 0) begin
      return a / b;
    end
    return -((-a + b - 1) / b);
  endfunction

  function automatic longint max2(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic bit key_before(logic [31:0] a, logic [31:0] b);
    logic [31:0] difference;
    difference = a - b;
    return difference[31];
  endfunction

  class helston_model;
    int          chunk_events;
    longint      frame_length;
    longint      allowance_limit;
    int          epoch;
    string       error;

    // CONFIGURATION SEEN BY THE DATA PATH
    bit [7:0]    enable;
    longint      allowance_low;
    longint      allowance_high;

    // GRID
    bit          grid_set;
    logic [31:0] origin_key;
    logic [31:0] anchor_key;
    longint      anchor_position;
    bit          first_held[STREAMS];
    int          first_id[STREAMS];

    // LANE STATE
    longint      watermark_low[STREAMS];
    longint      watermark_high[STREAMS];
    longint      window_floor[STREAMS];
    int          fill[STREAMS][longint];

    // Placements that wait for the egress to show whether a carry left the window
    bit          suspended[STREAMS];
    longint      suspended_frame[STREAMS];
    int          suspended_items[STREAMS][$];

    single_t     singles[int];
    int          members[longint][$];
    int          sent_members[$];
    longint      last_frame_sent;
    longint      closable;
    longint      close_cycle[longint];

    // COUNTS SINCE RESET
    int          singles_count[STREAMS];
    int          late_count[STREAMS];
    int          carried_count[STREAMS];
    int          dropped_count[STREAMS];

    function new(int chunk);
      chunk_events = chunk;
      frame_length = 512 * chunk;
      allowance_limit = 15 * 512 * chunk - 1;
      epoch = 0;
      error = "";
      enable = 8'hFF;
      allowance_low = 0;
      allowance_high = 0;
      reset();
    endfunction

    function void fail(string message);
      if (error == "") begin
        error = message;
      end
    endfunction

    function void reset();
      epoch++;
      grid_set = 0;
      origin_key = 0;
      anchor_key = 0;
      anchor_position = 0;
      last_frame_sent = -1;
      closable = 0;
      close_cycle.delete();
      members.delete();
      for (int s = 0; s < STREAMS; s++) begin
        first_held[s] = 0;
        first_id[s] = -1;
        watermark_low[s] = 0;
        watermark_high[s] = 0;
        window_floor[s] = 0;
        fill[s].delete();
        suspended[s] = 0;
        suspended_frame[s] = 0;
        suspended_items[s].delete();
        singles_count[s] = 0;
        late_count[s] = 0;
        carried_count[s] = 0;
        dropped_count[s] = 0;
      end
    endfunction

    // CONFIGURATION
    function longint stored_allowance(longint value);
      value = value & 64'hFFFF;
      return (value > allowance_limit) ? allowance_limit : value;
    endfunction

    function void set_allowance(longint value);
      allowance_low = value;
      allowance_high = value;
    endfunction

    // Between a ring write and its arrival in the lanes either value may apply
    function void change_allowance(longint value);
      if (value < allowance_low) begin
        allowance_low = value;
      end
      if (value > allowance_high) begin
        allowance_high = value;
      end
    endfunction

    function void disable_stream(int stream);
      enable[stream] = 0;
    endfunction

    // A disabled lane keeps W at the latest of W and F, so the floor bounds it when the stream returns
    function void enable_stream(int stream, longint floor_low, longint floor_high);
      enable[stream] = 1;
      watermark_low[stream] = max2(watermark_low[stream], floor_low);
      watermark_high[stream] = max2(watermark_high[stream], floor_high);
    endfunction

    // Disabling a stream discards what its lane still holds, uncounted
    function void discard(int id);
      int stream;
      longint target;
      int kept[$];

      stream = singles[id].stream;
      target = singles[id].target;
      case (singles[id].fate)
        FATE_IDLE, FATE_DISCARDED: return;
        FATE_LATE: late_count[stream]--;
        FATE_DROPPED: dropped_count[stream]--;
        FATE_CARRIED: carried_count[stream]--;
        FATE_PENDING: begin
          foreach (suspended_items[stream][i]) begin
            if (suspended_items[stream][i] != id) begin
              kept.push_back(suspended_items[stream][i]);
            end
          end
          suspended_items[stream] = kept;
          kept.delete();
        end
        default: ;
      endcase
      if (singles[id].fate inside {FATE_PLACED, FATE_CARRIED}) begin
        fill[stream][target] = fill_of(stream, target) - 1;
        if (members.exists(target)) begin
          foreach (members[target][i]) begin
            if (members[target][i] != id) begin
              kept.push_back(members[target][i]);
            end
          end
          members[target] = kept;
        end
      end
      singles_count[stream]--;
      singles[id].fate = FATE_DISCARDED;
    endfunction

    // KEYS AND FRAMES
    function longint position_of(logic [31:0] key);
      logic [31:0] difference;
      difference = key - anchor_key;
      return anchor_position + longint'($signed(difference));
    endfunction

    function longint locate(logic [31:0] key);
      longint position;
      position = position_of(key);
      anchor_key = key;
      anchor_position = position;
      return position;
    endfunction

    function longint frame_of(longint position);
      return floor_div(position, frame_length);
    endfunction

    function longint frame_of_key(logic [31:0] key);
      return frame_of(position_of(key));
    endfunction

    function logic [31:0] frame_start_key(longint frame);
      longint offset;
      offset = frame * frame_length;
      return origin_key + offset[31:0];
    endfunction

    function longint floor_low();
      longint low;
      bit any;
      any = 0;
      low = 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (enable[s] && (!any || watermark_low[s] < low)) begin
          low = watermark_low[s];
          any = 1;
        end
      end
      return low;
    endfunction

    function longint floor_high();
      longint high;
      bit any;
      any = 0;
      high = 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (enable[s] && (!any || watermark_high[s] < high)) begin
          high = watermark_high[s];
          any = 1;
        end
      end
      return high;
    endfunction

    // INGRESS
    function void accept(int stream, logic [63:0] data, longint cycle, longint released, int id);
      single_t entry;

      entry.stream = stream;
      entry.data = data;
      entry.position = 0;
      entry.frame = 0;
      entry.cycle = cycle;
      entry.floor = released;
      entry.fate = (data[15:0] == 0) ? FATE_IDLE : FATE_HELD;
      entry.target = 0;
      entry.seen = 0;
      entry.epoch = epoch;
      singles[id] = entry;

      if (!grid_set) begin
        if (first_held[stream]) begin
          fail($sformatf("stream %0d made a second transfer before the frame grid was set", stream));
        end
        first_held[stream] = 1;
        first_id[stream] = id;
        set_grid();
        return;
      end

      judge(id);
    endfunction

    function void set_grid();
      logic [31:0] earliest;
      bit any;

      any = 0;
      earliest = 0;
      for (int s = 0; s < STREAMS; s++) begin
        if (enable[s]) begin
          if (!first_held[s]) begin
            return;
          end
          if (!any || key_before(singles[first_id[s]].data[63:32], earliest)) begin
            earliest = singles[first_id[s]].data[63:32];
          end
          any = 1;
        end
      end
      if (!any) begin
        return;
      end
      if (allowance_low != allowance_high) begin
        fail("the grid was set while the allowance was changing");
      end

      origin_key = earliest - allowance_low[31:0];
      anchor_key = origin_key;
      anchor_position = 0;
      grid_set = 1;
      for (int s = 0; s < STREAMS; s++) begin
        watermark_low[s] = 0;
        watermark_high[s] = 0;
        window_floor[s] = 0;
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (enable[s]) begin
          judge(first_id[s]);
        end
      end
    endfunction

    function void judge(int id);
      single_t entry;
      int stream;
      longint frame_end;

      entry = singles[id];
      stream = entry.stream;
      entry.position = locate(entry.data[63:32]);
      entry.frame = frame_of(entry.position);
      frame_end = (entry.frame + 1) * frame_length;

      // A frame that has left was closed, so every enabled watermark lies at or after its end
      watermark_low[stream] = max2(watermark_low[stream], (last_frame_sent + 1) * frame_length);
      watermark_high[stream] = max2(watermark_high[stream], watermark_low[stream]);

      if (entry.fate == FATE_IDLE) begin
        singles[id] = entry;
      end else begin
        singles_count[stream]++;
        if (frame_end <= watermark_low[stream]) begin
          entry.fate = FATE_LATE;
          late_count[stream]++;
          singles[id] = entry;
        end else if (frame_end > watermark_high[stream]) begin
          entry.floor = max2(entry.floor, window_floor[stream]);
          singles[id] = entry;
          place(id);
        end else begin
          singles[id] = entry;
          fail($sformatf("bench: stream %0d single at frame %0d may be late or not (watermark %0d to %0d, key at %0d)",
                         stream, entry.frame, watermark_low[stream], watermark_high[stream], entry.position));
        end
      end

      watermark_low[stream] = max2(watermark_low[stream], entry.position - allowance_high);
      watermark_high[stream] = max2(watermark_high[stream], entry.position - allowance_low);
      update_closable(entry.cycle);
    endfunction

    function void update_closable(longint cycle);
      longint limit;
      limit = frame_of(floor_low());
      while (closable < limit) begin
        close_cycle[closable] = cycle;
        closable++;
      end
    endfunction

    // PLACEMENT
    function int fill_of(int stream, longint frame);
      if (fill[stream].exists(frame)) begin
        return fill[stream][frame];
      end
      return 0;
    endfunction

    function void add_member(longint frame, int id);
      if (frame <= last_frame_sent) begin
        fail($sformatf("single %0d belongs to frame %0d, which has already been sent", id, frame));
      end
      members[frame].push_back(id);
    endfunction

    function void place(int id);
      int stream;
      stream = singles[id].stream;
      if (suspended[stream] && singles[id].frame >= suspended_frame[stream]) begin
        singles[id].fate = FATE_PENDING;
        suspended_items[stream].push_back(id);
        return;
      end
      decide(id, singles[id].floor);
    endfunction

    // floor is a lower bound of the lane's copy of R when it handles the single
    function void decide(int id, longint floor);
      int stream;
      longint frame;
      longint next;

      stream = singles[id].stream;
      frame = singles[id].frame;
      next = frame + 1;
      window_floor[stream] = max2(window_floor[stream], frame - (WINDOW - 1));

      if (fill_of(stream, frame) < chunk_events) begin
        fill[stream][frame] = fill_of(stream, frame) + 1;
        singles[id].fate = FATE_PLACED;
        singles[id].target = frame;
        add_member(frame, id);
      end else if (fill_of(stream, next) >= chunk_events) begin
        singles[id].fate = FATE_DROPPED;
        dropped_count[stream]++;
      end else if (next <= floor + WINDOW - 1) begin
        fill[stream][next] = fill_of(stream, next) + 1;
        singles[id].fate = FATE_CARRIED;
        singles[id].target = next;
        carried_count[stream]++;
        add_member(next, id);
      end else begin
        singles[id].fate = FATE_PENDING;
        suspended[stream] = 1;
        suspended_frame[stream] = frame;
        suspended_items[stream].push_back(id);
      end
    endfunction

    // Chooses the point at which the window opened from what the egress showed
    function void resolve(int stream, bit observed[int]);
      int items[$];
      longint frame;
      longint next;
      int first_other;
      int chosen;
      longint running;

      items = suspended_items[stream];
      frame = suspended_frame[stream];
      next = frame + 1;
      first_other = items.size();
      for (int i = 0; i < items.size(); i++) begin
        if (singles[items[i]].frame != frame) begin
          first_other = i;
          break;
        end
      end

      chosen = -1;
      for (int split = 0; split <= first_other; split++) begin
        int count;
        int landed;
        bit match;
        count = fill_of(stream, next);
        landed = 0;
        match = 1;
        for (int i = split; i < items.size(); i++) begin
          longint item_frame;
          bit lands;
          item_frame = singles[items[i]].frame;
          lands = 0;
          if ((item_frame == frame || item_frame == next) && count < chunk_events) begin
            lands = 1;
            count++;
          end
          if (lands) begin
            landed++;
          end
          if (lands != observed.exists(items[i])) begin
            match = 0;
          end
        end
        for (int i = 0; i < split; i++) begin
          if (observed.exists(items[i])) begin
            match = 0;
          end
        end
        if (match) begin
          chosen = split;
          break;
        end
      end

      suspended[stream] = 0;
      suspended_items[stream].delete();
      if (chosen < 0) begin
        fail($sformatf("stream %0d: frame %0d shows carries that no window position allows", stream, next));
        chosen = 0;
      end

      for (int i = 0; i < chosen; i++) begin
        singles[items[i]].fate = FATE_DROPPED;
        dropped_count[stream]++;
      end
      running = next - (WINDOW - 1);
      for (int i = chosen; i < items.size(); i++) begin
        int id;
        longint floor;
        id = items[i];
        floor = max2(singles[id].floor, running);
        if (suspended[stream] && singles[id].frame >= suspended_frame[stream]) begin
          suspended_items[stream].push_back(id);
        end else begin
          decide(id, floor);
          running = max2(running, singles[id].frame - (WINDOW - 1));
        end
      end
    endfunction

    // EGRESS
    // Settles every placement up to frame and leaves its expected members in sent_members
    function void frame_sent(longint frame, int observed_ids[$]);
      bit observed[int];
      bit again;

      foreach (observed_ids[i]) begin
        observed[observed_ids[i]] = 1;
      end

      again = 1;
      while (again) begin
        bit none[int];
        again = 0;
        for (int s = 0; s < STREAMS; s++) begin
          if (suspended[s] && suspended_frame[s] + 1 < frame) begin
            resolve(s, none);
            again = 1;
          end
        end
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (suspended[s] && suspended_frame[s] + 1 == frame) begin
          resolve(s, observed);
        end
      end

      foreach (members[f]) begin
        if (f > last_frame_sent && f < frame && members[f].size() > 0) begin
          fail($sformatf("frame %0d with %0d events was never sent", f, members[f].size()));
        end
      end
      if (frame <= last_frame_sent) begin
        fail($sformatf("frame %0d sent after frame %0d", frame, last_frame_sent));
      end
      for (int s = 0; s < STREAMS; s++) begin
        if (enable[s] && watermark_high[s] < (frame + 1) * frame_length) begin
          fail($sformatf("frame %0d left before the watermark of stream %0d reached its end", frame, s));
        end
      end

      sent_members.delete();
      if (members.exists(frame)) begin
        sent_members = members[frame];
        members.delete(frame);
      end
      last_frame_sent = frame;
    endfunction

    // Settles what is left once the egress has gone quiet
    function void finish();
      bit again;
      again = 1;
      while (again) begin
        bit none[int];
        again = 0;
        for (int s = 0; s < STREAMS; s++) begin
          if (suspended[s]) begin
            resolve(s, none);
            again = 1;
          end
        end
      end
      foreach (members[f]) begin
        if (f > last_frame_sent && members[f].size() > 0) begin
          fail($sformatf("frame %0d with %0d events was never sent", f, members[f].size()));
        end
      end
    endfunction

    function int late_unseen();
      int count;
      count = 0;
      foreach (singles[id]) begin
        if (singles[id].epoch == epoch && singles[id].fate == FATE_LATE && !singles[id].seen) begin
          count++;
        end
      end
      return count;
    endfunction

    function int frames_closed_low();
      if (!grid_set) begin
        return 0;
      end
      return int'(frame_of(floor_low()));
    endfunction

    function int frames_closed_high();
      if (!grid_set) begin
        return 0;
      end
      return int'(frame_of(floor_high()));
    endfunction

  endclass

endpackage
