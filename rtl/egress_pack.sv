// Packs root events four to a beat and sends them, with late beats, on the clk_div4 egress port.
module egress_pack #(
  parameter int BUFFER_DEPTH = 3    // must equal the tree's, whose root holds this many credits
) (
  input  logic           clk_core,
  input  logic           clk_div4,
  input  logic           rst,
  input  logic           port_hold,

  input  logic           cfg_valid,
  input  logic [3:0]     cfg_credits,

  input  logic           root_valid,
  input  logic [66:0]    root_item,     // {empty, last, carried, event}
  output logic           root_credit,

  output logic           late_read_enable,
  input  logic           late_empty,
  input  logic [63:0]    late_read_data,

  output logic           out_valid,
  output logic [255:0]   out_data,
  output logic [3:0]     out_keep,
  output logic [3:0]     out_carried,
  output logic           out_late,
  output logic           out_frame_end,
  input  logic           out_credit,
  output logic           out_phase,

  output logic [31:0]    beats_out
);

  localparam int ITEM_BITS = 67;
  localparam int EMPTY = 66;
  localparam int LAST = 65;
  localparam int CARRIED = 64;

  // CONFIGURATION COPY (clk_core)
  // The ring bridge sits at the far edge of the block, so its outputs are registered here before any
  // logic. cfg_valid rises at least two cycles before the port hold falls, so the copies hold the
  // captured values from the first edge where the port is open.
  logic                                   configured;
  logic [3:0]                             configured_credits;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      configured <= 1'b0;
      configured_credits <= 4'd8;
    end else begin
      configured <= cfg_valid;
      configured_credits <= cfg_credits;
    end
  end

  // ROOT INPUT BUFFER (clk_core)
  logic [BUFFER_DEPTH-1:0]                entry_valid;
  logic [BUFFER_DEPTH-1:0][ITEM_BITS-1:0] entry_item;
  logic                                   take;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      entry_valid <= '0;
      entry_item <= '0;
      root_credit <= 1'b0;
    end else begin
      for (int entry = 0; entry < BUFFER_DEPTH; entry++) begin
        if (take) begin
          if (entry + 1 < BUFFER_DEPTH && entry_valid[(entry + 1) % BUFFER_DEPTH]) begin
            entry_item[entry] <= entry_item[(entry + 1) % BUFFER_DEPTH];
            entry_valid[entry] <= 1'b1;
          end else begin
            entry_item[entry] <= root_item;
            entry_valid[entry] <= root_valid & entry_valid[entry];
          end
        end else begin
          if (!entry_valid[entry]) begin
            entry_item[entry] <= root_item;
            entry_valid[entry] <= root_valid & (entry == 0 || entry_valid[(entry + BUFFER_DEPTH - 1) % BUFFER_DEPTH]);
          end
        end
      end
      root_credit <= take;
    end
  end

  // BEAT REGISTERS (clk_core)
  // Events are written lane by lane into the beat register being filled. beat_complete_count
  // (clk_core) and beat_sent_count (clk_div4) count beats modulo 4, and their difference is the
  // number of complete beats waiting, so each side reads the other's register on a timed path.
  logic [7:0][63:0]       beat_event;       // slot in bit 2 of the index, lane in bits 1:0
  logic [7:0]             beat_carried;
  logic [1:0][3:0]        beat_keep;
  logic [1:0]             beat_frame_end;
  logic [1:0]             beat_complete_count;
  logic [1:0]             beat_complete_next;
  logic [1:0]             beat_sent_count;
  logic [1:0]             fill_lane;
  logic                   fill_slot;
  logic                   slot_free;
  logic                   take_event;
  logic                   close_beat;

  assign fill_slot = beat_complete_count[0];
  assign slot_free = (beat_complete_count - beat_sent_count) != 2'd2;
  assign take = entry_valid[0] & (entry_item[0][EMPTY] | slot_free);
  assign take_event = take & !entry_item[0][EMPTY];
  assign close_beat = take_event & ((fill_lane == 2'd3) | entry_item[0][LAST]);
  assign beat_complete_next = beat_complete_count + 2'(close_beat);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      beat_event <= '0;
      beat_carried <= '0;
      beat_keep <= '0;
      beat_frame_end <= '0;
      beat_complete_count <= '0;
      fill_lane <= '0;
    end else begin
      if (take_event) begin
        beat_event[{fill_slot, fill_lane}] <= entry_item[0][63:0];
        beat_carried[{fill_slot, fill_lane}] <= entry_item[0][CARRIED];
        fill_lane <= fill_lane + 2'd1;
      end
      if (close_beat) begin
        beat_keep[fill_slot] <= 4'((5'd2 << fill_lane) - 5'd1);
        beat_frame_end[fill_slot] <= entry_item[0][LAST];
        beat_complete_count <= beat_complete_count + 2'd1;
        fill_lane <= 2'd0;
      end
    end
  end

  // LATE STAGER (clk_div4)
  logic [3:0][63:0]       stager_event;
  logic [2:0]             stager_count;
  logic                   read_in_flight;
  logic [1:0]             landing_lane;
  logic [3:0]             stager_keep;
  logic                   stager_full;
  logic                   stager_ready;

  assign late_read_enable = !late_empty & ({1'b0, stager_count} + {3'b000, read_in_flight} < 4'd4);
  assign stager_keep = 4'((5'd1 << stager_count) - 5'd1);
  assign stager_full = stager_count == 3'd4;
  assign stager_ready = stager_full | ((stager_count != 3'd0) & late_empty & !read_in_flight);

  // SEND DECISION (clk_div4)
  // Between frames one late beat may go ahead of a waiting frame beat. With no frame beat
  // waiting, a late beat goes once the stager is full or the queue has run dry.
  logic                   port_open;
  logic                   port_was_open;
  logic                   port_counting;
  logic                   credit_available;
  logic                   waiting_next;
  logic                   frame_waiting;
  logic                   frame_ready;
  logic                   late_ready;
  logic                   send_slot;
  logic                   send_frame;
  logic                   send_late;
  logic                   send;
  logic                   in_frame;
  logic                   boundary_pending;
  logic [3:0]             credit_count;
  logic [3:0]             credit_limit;    // CREDITS as taken when the port opened
  logic [4:0]             credit_sum;
  logic [3:0]             credit_next;
  logic [3:0][63:0]       send_events;
  logic [3:0]             send_keep;
  logic [3:0][63:0]       frame_lanes;
  logic [3:0][63:0]       late_lanes;
  logic [2:0]             beats_full;      // byte of beats_out at 255 (clk_core)
  logic [3:0]             beats_carry;

  // The counter takes the configured credits at every edge where the port is closed and at the first
  // edge where it is open, and counts from the next edge on.
  assign port_open = configured & !port_hold;
  assign port_counting = port_open & port_was_open;
  assign credit_available = credit_count != 4'd0;
  assign waiting_next = beat_complete_next != beat_sent_count;
  assign send_slot = beat_sent_count[0];

  // Every term of the decision except port_open is registered in clk_core one cycle ahead of
  // each clk_div4 edge. The clk_div4 registers hold their values in between and the beat count is
  // taken at its next value, so these registers give exactly the decision of the edge itself. In
  // reset clk_div4 follows every clk_core edge, but the port is held then and nothing is sent.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      frame_waiting <= 1'b0;
      frame_ready <= 1'b0;
      late_ready <= 1'b0;
    end else begin
      frame_waiting <= waiting_next;
      frame_ready <= port_was_open & credit_available & waiting_next
                   & (in_frame | !boundary_pending | (stager_count == 3'd0));
      late_ready <= port_was_open & credit_available & !in_frame & (stager_count != 3'd0)
                  & (waiting_next ? boundary_pending : stager_ready);
    end
  end

  assign send_frame = port_open & frame_ready;
  assign send_late = port_open & late_ready;
  assign send = send_frame | send_late;

  assign landing_lane = send_late ? 2'd0 : stager_count[1:0];

  // The matcher may return a credit it never had. The returned credit is held to the CREDITS value taken
  // when the port opened before a beat sent at the same edge is taken off, so a credit returned with none
  // outstanding changes nothing. A later write of CREDITS applies only after the next rst_n.
  assign credit_sum = {1'b0, credit_count} + {4'b0000, out_credit};
  assign credit_next = ((credit_sum > {1'b0, credit_limit}) ? credit_limit : credit_sum[3:0]) - {3'b000, send};

  // Lanes without an event go out as zeros.
  assign send_events = send_slot ? beat_event[7:4] : beat_event[3:0];
  assign send_keep = send_slot ? beat_keep[1] : beat_keep[0];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_lane
    assign frame_lanes[lane] = send_keep[lane] ? send_events[lane] : 64'd0;
    assign late_lanes[lane] = stager_keep[lane] ? stager_event[lane] : 64'd0;
  end

  // BEAT COUNT
  // beats_out steps by bytes. A byte steps when every byte below it is at 255, which clk_core
  // registers between clk_div4 edges, so the count is exact at every edge.
  assign beats_carry = {&beats_full, &beats_full[1:0], beats_full[0], 1'b1};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      beats_full <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        beats_full[k] <= beats_out[8*k +: 8] == 8'hFF;
      end
    end
  end

  // Stager registers
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      stager_event <= '0;
      stager_count <= '0;
      read_in_flight <= 1'b0;
    end else begin
      if (read_in_flight) begin
        stager_event[landing_lane] <= late_read_data;
      end
      stager_count <= (send_late ? 3'd0 : stager_count) + {2'b00, read_in_flight};
      read_in_flight <= late_read_enable;
    end
  end

  // Frame state, credits and beat count
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      beat_sent_count <= '0;
      in_frame <= 1'b0;
      boundary_pending <= 1'b1;
      credit_count <= '0;
      credit_limit <= '0;
      port_was_open <= 1'b0;
      beats_out <= '0;
    end else begin
      if (send_frame) begin
        beat_sent_count <= beat_sent_count + 2'd1;
        in_frame <= !beat_frame_end[send_slot];
      end
      if (send_frame & beat_frame_end[send_slot]) begin
        boundary_pending <= 1'b1;
      end else if (send_late & frame_waiting) begin
        boundary_pending <= 1'b0;
      end
      credit_count <= port_counting ? credit_next : configured_credits;
      if (!port_counting) begin
        credit_limit <= configured_credits;
      end
      port_was_open <= port_open;
      if (send) begin
        for (int k = 0; k < 4; k++) begin
          beats_out[8*k +: 8] <= beats_out[8*k +: 8] + 8'(beats_carry[k]);
        end
      end
    end
  end

  // EGRESS REGISTER (clk_div4)
  always_ff @(posedge clk_div4) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_data <= '0;
      out_keep <= '0;
      out_carried <= '0;
      out_late <= 1'b0;
      out_frame_end <= 1'b0;
      out_phase <= 1'b0;
    end else begin
      out_valid <= send;
      if (send_frame) begin
        out_data <= frame_lanes;
        out_keep <= send_keep;
        out_carried <= (send_slot ? beat_carried[7:4] : beat_carried[3:0]) & send_keep;
        out_late <= 1'b0;
        out_frame_end <= beat_frame_end[send_slot];
      end else if (send_late) begin
        out_data <= late_lanes;
        out_keep <= stager_keep;
        out_carried <= 4'd0;
        out_late <= 1'b1;
        out_frame_end <= 1'b0;
      end
      out_phase <= !out_phase;
    end
  end

endmodule
