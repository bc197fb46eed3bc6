// Ping-pong leaf register that holds two sorted chunks of one stream and presents them as items.
module leaf_buffer #(
  parameter int CHUNK_EVENTS = 8,
  parameter int LEAF_INDEX   = 0
) (
  input  logic           clk_core,
  input  logic           rst,

  input  logic           leaf_load_valid,
  input  logic [2:0]     leaf_load_stream,
  input  logic [3:0]     leaf_load_count,
  // Lanes at or above CHUNK_EVENTS always sort as invalid and are not stored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [519:0]   leaf_load_events,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]    leaf_first_key_ahead,

  output logic           head_valid,
  output logic [66:0]    head_item,    // {empty, last, carried, event}
  output logic [31:0]    following_key,
  input  logic           pop
);

  localparam int ITEM_BITS = 67;
  localparam int INDEX_BITS = $clog2(CHUNK_EVENTS);

  logic [1:0][CHUNK_EVENTS-1:0][64:0] half_events;
  logic [1:0][3:0]                    half_count;
  logic [1:0]                         half_loaded;
  logic                               write_half;
  logic                               read_half;
  logic [INDEX_BITS-1:0]              read_index;
  logic                               next_valid;
  logic [ITEM_BITS-1:0]               next_item;

  logic                               load_here;
  logic [31:0]                        load_first_key;    // key of lane 0 of this cycle's load
  logic                               bypass;
  logic [3:0]                         read_count;
  logic [3:0]                         read_items;
  logic [3:0]                         load_items;
  logic [CHUNK_EVENTS-1:0][64:0]      read_half_events;
  logic [ITEM_BITS-1:0]               stored_item;
  logic [ITEM_BITS-1:0]               load_first_item;
  logic [ITEM_BITS-1:0]               load_second_item;
  logic                               source_valid;
  logic [ITEM_BITS-1:0]               source_item;
  logic                               second_source_valid;
  logic                               fill_one;
  logic                               fill_two;
  logic                               use_source;
  logic                               use_second_source;
  logic [1:0]                         consumed;

  assign load_here = leaf_load_valid & (leaf_load_stream == 3'(LEAF_INDEX));

  // STREAM SOURCE
  // The read pointer names the first item not yet in the head and next registers. A load into
  // the half under the read pointer is bypassed straight into them.
  assign bypass = load_here & !half_loaded[read_half];
  assign read_count = half_count[read_half];
  assign read_items = (read_count == 4'd0) ? 4'd1 : read_count;
  assign load_items = (leaf_load_count == 4'd0) ? 4'd1 : leaf_load_count;

  assign read_half_events = read_half ? half_events[1] : half_events[0];
  assign stored_item = {read_count == 4'd0,
                        {1'b0, read_index} + 4'd1 >= read_items,
                        read_half_events[read_index]};
  assign load_first_item = {leaf_load_count == 4'd0, leaf_load_count <= 4'd1, leaf_load_events[64:0]};
  assign load_second_item = {1'b0, leaf_load_count == 4'd2, leaf_load_events[129:65]};

  assign source_valid = half_loaded[read_half] | bypass;
  assign source_item = half_loaded[read_half] ? stored_item : load_first_item;
  assign second_source_valid = bypass & (leaf_load_count >= 4'd2);

  // HEAD AND NEXT REGISTERS
  // After a pop one or both of them are refilled from the source. Only a bypassed load can
  // supply two items at once, which is the only case that needs two.
  assign fill_two = pop ? !next_valid : !head_valid;
  assign fill_one = !fill_two & (pop | !next_valid);
  assign use_source = (fill_one | fill_two) & source_valid;
  assign use_second_source = fill_two & second_source_valid;
  assign consumed = {1'b0, use_source} + {1'b0, use_second_source};

  always_ff @(posedge clk_core) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_item <= '0;
      next_valid <= 1'b0;
      next_item <= '0;
    end else begin
      if (pop) begin
        head_valid <= next_valid | source_valid;
        head_item <= next_valid ? next_item : source_item;
        next_valid <= next_valid ? source_valid : second_source_valid;
        next_item <= next_valid ? source_item : load_second_item;
      end else begin
        head_valid <= head_valid | source_valid;
        head_item <= head_valid ? head_item : source_item;
        next_valid <= head_valid ? (next_valid | source_valid) : second_source_valid;
        next_item <= (head_valid & next_valid) ? next_item : (head_valid ? source_item : load_second_item);
      end
    end
  end

  // FOLLOWING KEY
  // The head takes the next register at a pop, or else the source. A half under the read
  // pointer is loaded only while the head and next registers are both full, so the only source
  // that can follow the head is a bypassed load. The merge node orders this key a cycle ahead.
  // The sorter gives the load's first key a cycle early, and this copy of it equals lane 0 of
  // leaf_load_events in every load cycle, so the node's compare starts from a register beside it.
  // Without a load the key is not used, since the head then takes no item.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      load_first_key <= '0;
    end else begin
      load_first_key <= leaf_first_key_ahead;
    end
  end

  assign following_key = next_valid ? next_item[63:32] : load_first_key;

  // HALVES AND READ POINTER
  always_ff @(posedge clk_core) begin
    if (rst) begin
      half_events <= '0;
      half_count <= '0;
      half_loaded <= '0;
      write_half <= 1'b0;
      read_half <= 1'b0;
      read_index <= '0;
    end else begin
      if (load_here) begin
        half_events[write_half] <= leaf_load_events[65*CHUNK_EVENTS-1:0];
        half_count[write_half] <= leaf_load_count;
        write_half <= !write_half;
      end

      if (bypass) begin
        if ({2'b00, consumed} == load_items) begin
          read_half <= !read_half;
          read_index <= '0;
        end else begin
          half_loaded[read_half] <= 1'b1;
          read_index <= INDEX_BITS'(consumed);
        end
      end else begin
        if (load_here) begin
          half_loaded[write_half] <= 1'b1;
        end
        if (use_source) begin
          if ({1'b0, read_index} + 4'd1 >= read_items) begin
            half_loaded[read_half] <= 1'b0;
            read_half <= !read_half;
            read_index <= '0;
          end else begin
            read_index <= read_index + INDEX_BITS'(1);
          end
        end
      end
    end
  end

endmodule
