// Write crossbar: moves the lane queue heads into the frame banks and the late queue.
module write_crossbar #(
  parameter int CHUNK_EVENTS = 8
) (
  input  logic                       clk,
  input  logic                       rst,

  // LANE QUEUE HEADS
  input  logic [7:0]                 head_valid,
  input  logic [15:0]                head_kind,
  input  logic [7:0]                 head_enabled,
  input  logic [511:0]               head_event,
  input  logic [31:0]                head_slot,
  input  logic [23:0]                head_index,
  input  logic [255:0]               head_watermark,
  input  logic [8*CHUNK_EVENTS-1:0]  head_bank,
  output logic [7:0]                 head_pop,

  // FRAME BANK WRITES
  output logic [CHUNK_EVENTS-1:0]    bank_write_enable,
  output logic [CHUNK_EVENTS*7-1:0]  bank_write_address,
  output logic [CHUNK_EVENTS*64-1:0] bank_write_data,

  // LATE QUEUE
  input  logic                       late_full,
  output logic                       late_write_valid,
  output logic [63:0]                late_write_data,

  // FRAME CONTROL
  output logic [7:0]                 mark_valid,
  output logic [15:0]                mark_kind,
  output logic [7:0]                 mark_enabled,
  output logic [255:0]               mark_value,
  output logic [7:0]                 fill_valid,
  output logic [31:0]                fill_slot,
  output logic [31:0]                fill_count,

  // COUNTERS
  output logic [31:0]                late_queue_drops
);

  localparam int STREAMS = 8;
  localparam logic [1:0] KIND_LATE = 2'd1;
  localparam logic [1:0] KIND_FIRST = 2'd3;

  logic [STREAMS-1:0] bank_grant [CHUNK_EVENTS];
  logic [STREAMS-1:0] write_granted;
  logic [STREAMS-1:0] late_request;
  logic [STREAMS-1:0] late_grant;
  logic [STREAMS-1:0] passes;               // watermark-only and first-key heads
  logic               late_taken;

  // BANK ARBITERS
  for (genvar b = 0; b < CHUNK_EVENTS; b++) begin : g_bank
    logic [STREAMS-1:0] request;
    logic [STREAMS-1:0] grant;
    logic [6:0]         address;
    logic [63:0]        data;

    for (genvar s = 0; s < STREAMS; s++) begin : g_request
      assign request[s] = head_bank[CHUNK_EVENTS*s + b];
    end

    round_robin #(
      .WIDTH (STREAMS)
    ) u_arbiter (
      .clk     (clk),
      .rst     (rst),
      .request (request),
      .grant   (grant)
    );

    assign bank_grant[b] = grant;

    // Word {slot, stream} of the granted lane.
    always_comb begin
      address = '0;
      data = '0;
      for (int s = 0; s < STREAMS; s++) begin
        if (grant[s]) begin
          address = address | {head_slot[4*s +: 4], 3'(s)};
          data = data | head_event[64*s +: 64];
        end
      end
    end

    assign bank_write_enable[b] = grant != '0;
    assign bank_write_address[7*b +: 7] = address;
    assign bank_write_data[64*b +: 64] = data;
  end

  always_comb begin
    write_granted = '0;
    for (int b = 0; b < CHUNK_EVENTS; b++) begin
      write_granted = write_granted | bank_grant[b];
    end
  end

  // LATE QUEUE ARBITER
  // The granted late single is written when the queue has room and is dropped otherwise, so a
  // late head always leaves at its grant.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      late_request[s] = head_valid[s] && head_kind[2*s +: 2] == KIND_LATE;
    end
  end

  round_robin #(
    .WIDTH (STREAMS)
  ) u_late_arbiter (
    .clk     (clk),
    .rst     (rst),
    .request (late_request),
    .grant   (late_grant)
  );

  assign late_taken = late_grant != '0;
  assign late_write_valid = late_taken && !late_full;

  always_comb begin
    late_write_data = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (late_grant[s]) begin
        late_write_data = late_write_data | head_event[64*s +: 64];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      late_queue_drops <= '0;
    end else if (late_taken && late_full) begin
      late_queue_drops <= late_queue_drops + 32'd1;
    end
  end

  // POPS AND FRAME CONTROL
  // A head's watermark goes out in the cycle its single enters the bank or late queue write
  // register, so frame control never takes a watermark ahead of its single.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      passes[s] = head_valid[s] && head_kind[2*s + 1];
      head_pop[s] = write_granted[s] || late_grant[s] || passes[s];
      mark_valid[s] = head_pop[s];
      mark_value[32*s +: 32] = (head_kind[2*s +: 2] == KIND_FIRST) ? head_event[64*s + 32 +: 32]
                                                                   : head_watermark[32*s +: 32];
      fill_valid[s] = write_granted[s];
      fill_slot[4*s +: 4] = head_slot[4*s +: 4];
      fill_count[4*s +: 4] = 4'(head_index[3*s +: 3]) + 4'd1;
    end
  end

  assign mark_kind = head_kind;
  assign mark_enabled = head_enabled;

endmodule
