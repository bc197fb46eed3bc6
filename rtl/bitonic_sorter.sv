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
  output logic [519:0]   leaf_load_events
);

  localparam int LANES = 8;
  localparam int STAGES = 6;
  localparam int CYCLES = 3;
  localparam int ENTRY_BITS = 66;    // {valid, carried, event}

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

  logic [LANES-1:0][ENTRY_BITS-1:0] input_lanes;
  logic [CYCLES-1:0][LANES-1:0][ENTRY_BITS-1:0] pipe_lanes;
  logic [CYCLES-1:0]                pipe_valid;
  logic [CYCLES-1:0][2:0]           pipe_stream;
  logic [CYCLES-1:0][3:0]           pipe_count;
  logic [3:0]                       input_count;

  // INPUT LANES
  // Lanes at or above CHUNK_EVENTS are forced invalid, so synthesis can drop their comparators.
  for (genvar lane = 0; lane < LANES; lane++) begin : gen_input
    logic [31:0] key;
    logic        carried;
    logic        lane_valid;

    assign key = sort_events[64*lane + 32 +: 32];
    assign carried = $signed(key - sort_frame_start) < 0;
    assign lane_valid = (lane < CHUNK_EVENTS) ? sort_mask[lane] : 1'b0;
    assign input_lanes[lane] = {lane_valid, carried, sort_events[64*lane +: 64]};
  end

  always_comb begin
    input_count = '0;
    for (int lane = 0; lane < CHUNK_EVENTS; lane++) begin
      input_count = input_count + {3'b000, sort_mask[lane]};
    end
  end

  // NETWORK
  // Stages 3 and 5 take their inputs from the pipeline registers.
  for (genvar stage = 0; stage < STAGES; stage++) begin : gen_stage
    logic [LANES-1:0][ENTRY_BITS-1:0] source;
    logic [LANES-1:0][ENTRY_BITS-1:0] result;

    if (stage == 0) begin : gen_first
      assign source = input_lanes;
    end else if (stage % 2 == 0) begin : gen_registered
      assign source = pipe_lanes[stage/2 - 1];
    end else begin : gen_direct
      assign source = gen_stage[stage-1].result;
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
      if ((lane ^ partner_distance(stage)) > lane) begin : gen_exchange
        compare_exchange #(
          .ASCENDING        ((lane & block_size(stage)) == 0),
          .KEY_COMPARE_BITS (KEY_COMPARE_BITS)
        ) u_exchange (
          .first_in   (source[lane]),
          .second_in  (source[lane ^ partner_distance(stage)]),
          .first_out  (result[lane]),
          .second_out (result[lane ^ partner_distance(stage)])
        );
      end
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk_core) begin
    if (rst) begin
      pipe_lanes <= '0;
      pipe_valid <= '0;
      pipe_stream <= '0;
      pipe_count <= '0;
    end else begin
      pipe_lanes[0] <= gen_stage[1].result;
      pipe_lanes[1] <= gen_stage[3].result;
      pipe_lanes[2] <= gen_stage[5].result;
      pipe_valid <= {pipe_valid[CYCLES-2:0], sort_valid};
      pipe_stream <= {pipe_stream[CYCLES-2:0], sort_stream};
      pipe_count <= {pipe_count[CYCLES-2:0], input_count};
    end
  end

  // LEAF LOAD
  assign leaf_load_valid = pipe_valid[CYCLES-1];
  assign leaf_load_stream = pipe_stream[CYCLES-1];
  assign leaf_load_count = pipe_count[CYCLES-1];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_output
    assign leaf_load_events[65*lane +: 65] = pipe_lanes[CYCLES-1][lane][64:0];
  end

endmodule
