// Eight-input bitonic sorter that orders one chunk per cycle for the leaf buffers.
module bitonic_sorter #(
  parameter int CHUNK_EVENTS     = 8,
  parameter int KEY_COMPARE_BITS = $clog2(1024 * CHUNK_EVENTS) + 1
) (
  input  logic           clk_core,
  input  logic           rst,

  input  logic           sort_valid,
  input  logic [2:0]     sort_stream,
  input  logic [7:0]     sort_mask,
  input  logic [511:0]   sort_events,
  input  logic [31:0]    sort_frame_start,

  output logic           leaf_load_valid,
  output logic [2:0]     leaf_load_stream,
  output logic [3:0]     leaf_load_count,
  output logic [519:0]   leaf_load_events,
  output logic [31:0]    leaf_first_key_ahead    // key of lane 0 of the load in the next cycle
);

  localparam int LANES = 8;
  localparam int STAGES = 6;
  localparam int CYCLES = 3;              // after the input registers
  localparam int TAG_BITS = 2 * LANES;    // {sorts before, lane}

  // Sequence length and partner distance of each stage of the standard network.
  function automatic int block_size(input int stage);
    case (stage)
      0:       return 2;
      1, 2:    return 4;
      default: return 8;
    endcase
  endfunction

  function automatic int partner_distance(input int stage);
    case (stage)
      1:       return 2;
      3:       return 4;
      4:       return 2;
      default: return 1;
    endcase
  endfunction

  // Order of two lanes, with invalid lanes after every valid one. Keys of one chunk lie within two
  // frame lengths of each other, so the serial order of the low KEY_COMPARE_BITS bits equals the
  // serial order of the whole 32-bit keys.
  function automatic logic key_before(input logic first_valid, input logic [KEY_COMPARE_BITS-1:0] first_key,
                                      input logic second_valid, input logic [KEY_COMPARE_BITS-1:0] second_key);
    logic [KEY_COMPARE_BITS-1:0] key_difference;
    key_difference = first_key - second_key;
    return first_valid & (!second_valid | key_difference[KEY_COMPARE_BITS-1]);
  endfunction

  // Event of the input lane named by a one-hot tag.
  function automatic logic [64:0] select_event(input logic [LANES-1:0] tag, input logic [LANES-1:0][64:0] events);
    select_event = '0;
    for (int origin = 0; origin < CHUNK_EVENTS; origin++) begin
      select_event = select_event | ({65{tag[origin]}} & events[origin]);
    end
  endfunction

  // Stages decided from the sources of the stage before them
  function automatic bit decided_ahead(input int stage);
    return stage == 2 || stage == 3 || stage == 5;
  endfunction

  logic [CYCLES-1:0]                pipe_valid;
  logic [CYCLES-1:0][2:0]           pipe_stream;
  logic [CYCLES-1:0][3:0]           pipe_count;
  logic                             input_sort_valid;
  logic [2:0]                       input_stream;
  logic [7:0]                       input_mask;
  logic [LANES-1:0][63:0]           input_events;
  logic [31:0]                      input_start;
  logic [3:0]                       input_count;
  logic [LANES-1:0]                 lane_valid;
  logic [LANES-1:0][LANES-1:0]      lane_before;       // [lane][other]
  logic [LANES-1:0][TAG_BITS-1:0]   input_tags;
  logic [STAGES-1:0][LANES-1:0][TAG_BITS-1:0] stage_source;
  logic [STAGES-1:0][LANES-1:0][TAG_BITS-1:0] stage_result;
  logic [STAGES-1:0][LANES-1:0]     stage_exchange;
  logic [LANES-1:0][TAG_BITS-1:0]   first_tags;        // after stage 0
  logic [LANES-1:0]                 first_lane;        // one-hot, the input lane that sorts before every other
  logic [LANES-1:0]                 first_select;      // first_lane, registered with the first tags
  /* verilator lint_off UNUSEDSIGNAL */
  logic [64:0]                      first_event;       // only its key is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0][TAG_BITS-1:0]   second_tags;       // after stage 3
  logic [LANES-1:0][64:0]           marked_events;     // {carried, event}
  logic [LANES-1:0][64:0]           first_events;
  logic [LANES-1:0][64:0]           second_events;
  logic [LANES-1:0][64:0]           placed_events;     // in the order after stage 3
  logic [LANES-1:0][64:0]           middle_events;     // after stage 4
  logic [LANES-1:0][64:0]           sorted_events;

  // INPUT REGISTERS
  // The chunk comes from the bank read registers across the block, so it is registered before
  // any compare.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      input_sort_valid <= 1'b0;
      input_stream <= '0;
      input_mask <= '0;
      input_events <= '0;
      input_start <= '0;
    end else begin
      input_sort_valid <= sort_valid;
      input_stream <= sort_stream;
      input_mask <= sort_mask;
      input_events <= sort_events;
      input_start <= sort_frame_start;
    end
  end

  always_comb begin
    input_count = '0;
    for (int lane = 0; lane < CHUNK_EVENTS; lane++) begin
      input_count = input_count + {3'b000, input_mask[lane]};
    end
  end

  // KEY ORDER
  // Every pair of lanes is compared once, here, and each lane's tag records the lanes that it
  // sorts before. Equal keys go in lane order, so the tags order the lanes totally. Lanes at or
  // above CHUNK_EVENTS are forced invalid, so synthesis can drop their comparators.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_valid
    assign lane_valid[lane] = (lane < CHUNK_EVENTS) ? input_mask[lane] : 1'b0;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_tag
    for (genvar other = 0; other < LANES; other++) begin : gen_other
      if (other > lane) begin : gen_later
        logic other_first;

        assign other_first = key_before(lane_valid[other], input_events[other][32 +: KEY_COMPARE_BITS],
                                        lane_valid[lane], input_events[lane][32 +: KEY_COMPARE_BITS]);
        assign lane_before[lane][other] = !other_first;
        assign lane_before[other][lane] = other_first;
      end else if (other == lane) begin : gen_self
        assign lane_before[lane][other] = 1'b0;
      end
    end

    assign input_tags[lane] = {lane_before[lane], LANES'(1) << lane};
  end

  // FIRST KEY AHEAD
  // The lane that sorts first is known from the compares, so its key is registered a cycle before the
  // load. The leaves copy it, and a bypassed load's key then reaches the level-1 order compare from a
  // register beside the node instead of from this unit.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_first
    assign first_lane[lane] = lane_before[lane] == ~(LANES'(1) << lane);
  end

  assign first_event = select_event(first_select, first_events);

  // CARRIED FLAGS
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_carried
    logic carried;

    assign carried = $signed(input_events[lane][63:32] - input_start) < 0;
    assign marked_events[lane] = {carried, input_events[lane]};
  end

  // NETWORK
  // The stages route tags. Stage 0 runs with the key compares, stages 1 to 3 in the next cycle
  // and stages 4 and 5 in the last. A stage that is decided ahead does not wait for the
  // exchanges of the stage before it: it orders every pair of tags that can meet in it, taken
  // from that stage's sources, and those exchanges pick one result.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    localparam int DISTANCE = partner_distance(stage);

    if (stage == 0) begin : gen_input
      assign stage_source[stage] = input_tags;
    end else if (stage == 1) begin : gen_first_tags
      assign stage_source[stage] = first_tags;
    end else if (stage == 4) begin : gen_second_tags
      assign stage_source[stage] = second_tags;
    end else begin : gen_direct
      assign stage_source[stage] = stage_result[stage-1];
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      if ((lane ^ DISTANCE) > lane) begin : gen_exchange
        localparam int PARTNER = lane ^ DISTANCE;
        localparam bit ASCENDING = (lane & block_size(stage)) == 0;

        if (decided_ahead(stage)) begin : gen_ahead
          // Lane l holds the earlier stage's source l, or source l ^ EARLIER if it exchanged.
          localparam int EARLIER = partner_distance(stage - 1);

          logic [3:0]      candidate_before;    // {partner exchanged, lane exchanged}
          logic            lane_exchanged;
          logic            partner_exchanged;
          logic            second_before_first;

          for (genvar own = 0; own < 2; own++) begin : gen_own
            for (genvar other = 0; other < 2; other++) begin : gen_other
              logic [TAG_BITS-1:0] first;
              logic [TAG_BITS-1:0] second;

              assign first = stage_source[stage-1][lane ^ (own * EARLIER)];
              assign second = stage_source[stage-1][PARTNER ^ (other * EARLIER)];
              assign candidate_before[2*other + own] = |(second[2*LANES-1:LANES] & first[LANES-1:0]);
            end
          end

          assign lane_exchanged = stage_exchange[stage-1][lane];
          assign partner_exchanged = stage_exchange[stage-1][PARTNER];
          assign second_before_first = candidate_before[{partner_exchanged, lane_exchanged}];
          assign stage_exchange[stage][lane] = ASCENDING ? second_before_first : !second_before_first;
          assign stage_result[stage][lane] = stage_exchange[stage][lane] ? stage_source[stage][PARTNER] : stage_source[stage][lane];
          assign stage_result[stage][PARTNER] = stage_exchange[stage][lane] ? stage_source[stage][lane] : stage_source[stage][PARTNER];
        end else begin : gen_cell
          compare_exchange #(
            .ASCENDING (ASCENDING)
          ) u_exchange (
            .first_in   (stage_source[stage][lane]),
            .second_in  (stage_source[stage][PARTNER]),
            .exchange   (stage_exchange[stage][lane]),
            .first_out  (stage_result[stage][lane]),
            .second_out (stage_result[stage][PARTNER])
          );
        end

        assign stage_exchange[stage][PARTNER] = stage_exchange[stage][lane];
      end
    end
  end

  // EVENTS
  // The events wait in input lane order until the last cycle. There the tags after stage 3,
  // which are registers, place them, and the exchanges of stages 4 and 5 finish the order.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_place
    assign placed_events[lane] = select_event(second_tags[lane][LANES-1:0], second_events);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_finish
    assign middle_events[lane] = stage_exchange[4][lane] ? placed_events[lane ^ 2] : placed_events[lane];
    assign sorted_events[lane] = stage_exchange[5][lane] ? middle_events[lane ^ 1] : middle_events[lane];
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      first_tags <= '0;
      first_select <= '0;
      leaf_first_key_ahead <= '0;
      second_tags <= '0;
      first_events <= '0;
      second_events <= '0;
      leaf_load_events <= '0;
      pipe_valid <= '0;
      pipe_stream <= '0;
      pipe_count <= '0;
    end else begin
      first_tags <= stage_result[0];
      first_select <= first_lane;
      leaf_first_key_ahead <= first_event[63:32];
      second_tags <= stage_result[3];
      first_events <= marked_events;
      second_events <= first_events;
      leaf_load_events <= sorted_events;
      pipe_valid <= {pipe_valid[CYCLES-2:0], input_sort_valid};
      pipe_stream <= {pipe_stream[CYCLES-2:0], input_stream};
      pipe_count <= {pipe_count[CYCLES-2:0], input_count};
    end
  end

  // LEAF LOAD
  assign leaf_load_valid = pipe_valid[CYCLES-1];
  assign leaf_load_stream = pipe_stream[CYCLES-1];
  assign leaf_load_count = pipe_count[CYCLES-1];

endmodule
