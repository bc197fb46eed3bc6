// Eight leaf buffers and the three-level merge tree that turns eight sorted chunks into one stream.
module merge_tree #(
  parameter int CHUNK_EVENTS     = 8,
  parameter int BUFFER_DEPTH     = 3,
  parameter int KEY_COMPARE_BITS = $clog2(1024 * CHUNK_EVENTS) + 1
) (
  input  logic           clk_core,
  input  logic [1:0]     half_rst,     // leaves and nodes of each half, west in bit 0
  input  logic           root_rst,

  input  logic           leaf_load_valid,
  input  logic [2:0]     leaf_load_stream,
  input  logic [3:0]     leaf_load_count,
  input  logic [519:0]   leaf_load_events,
  input  logic [31:0]    leaf_first_key_ahead,

  output logic           root_valid,
  output logic [66:0]    root_item,    // {empty, last, carried, event}
  input  logic           root_credit,

  output logic           frame_done
);

  localparam int LAST = 65;

  logic [7:0]            leaf_valid;
  logic [7:0][66:0]      leaf_item;
  logic [7:0][31:0]      leaf_following_key;
  logic [7:0]            leaf_pop;
  logic [3:0]            pair_valid;
  logic [3:0][66:0]      pair_item;
  logic [3:0]            pair_credit;
  logic [1:0]            half_valid;
  logic [1:0][66:0]      half_item;
  logic [1:0]            half_credit;

  // LEAVES
  for (genvar leaf = 0; leaf < 8; leaf++) begin : gen_leaf
    leaf_buffer #(
      .CHUNK_EVENTS (CHUNK_EVENTS),
      .LEAF_INDEX   (leaf)
    ) u_leaf (
      .clk_core             (clk_core),
      .rst                  (half_rst[leaf / 4]),
      .leaf_load_valid      (leaf_load_valid),
      .leaf_load_stream     (leaf_load_stream),
      .leaf_load_count      (leaf_load_count),
      .leaf_load_events     (leaf_load_events),
      .leaf_first_key_ahead (leaf_first_key_ahead),
      .head_valid           (leaf_valid[leaf]),
      .head_item            (leaf_item[leaf]),
      .following_key        (leaf_following_key[leaf]),
      .pop                  (leaf_pop[leaf])
    );
  end

  // LEVEL 1
  // These nodes pop the leaf head registers directly, with each leaf beside its node.
  for (genvar pair = 0; pair < 4; pair++) begin : gen_pair
    merge_node #(
      .LEAF_INPUTS      (1'b1),
      .BUFFER_DEPTH     (BUFFER_DEPTH),
      .KEY_COMPARE_BITS (KEY_COMPARE_BITS)
    ) u_node (
      .clk_core         (clk_core),
      .rst              (half_rst[pair / 2]),
      .in_valid         (leaf_valid[2*pair +: 2]),
      .in_item          (leaf_item[2*pair +: 2]),
      .in_following_key (leaf_following_key[2*pair +: 2]),
      .in_taken         (leaf_pop[2*pair +: 2]),
      .out_valid        (pair_valid[pair]),
      .out_item         (pair_item[pair]),
      .out_credit       (pair_credit[pair])
    );
  end

  // LEVEL 2
  // Half 0 merges leaves 0 to 3 (west), half 1 leaves 4 to 7 (east).
  for (genvar half = 0; half < 2; half++) begin : gen_half
    merge_node #(
      .LEAF_INPUTS      (1'b0),
      .BUFFER_DEPTH     (BUFFER_DEPTH),
      .KEY_COMPARE_BITS (KEY_COMPARE_BITS)
    ) u_node (
      .clk_core         (clk_core),
      .rst              (half_rst[half]),
      .in_valid         (pair_valid[2*half +: 2]),
      .in_item          (pair_item[2*half +: 2]),
      .in_following_key ('0),
      .in_taken         (pair_credit[2*half +: 2]),
      .out_valid        (half_valid[half]),
      .out_item         (half_item[half]),
      .out_credit       (half_credit[half])
    );
  end

  // ROOT
  merge_node #(
    .LEAF_INPUTS      (1'b0),
    .BUFFER_DEPTH     (BUFFER_DEPTH),
    .KEY_COMPARE_BITS (KEY_COMPARE_BITS)
  ) u_root (
    .clk_core         (clk_core),
    .rst              (root_rst),
    .in_valid         (half_valid),
    .in_item          (half_item),
    .in_following_key ('0),
    .in_taken         (half_credit),
    .out_valid        (root_valid),
    .out_item         (root_item),
    .out_credit       (root_credit)
  );

  // FRAME DONE
  always_ff @(posedge clk_core) begin
    if (root_rst) begin
      frame_done <= 1'b0;
    end else begin
      frame_done <= root_valid & root_item[LAST];
    end
  end

endmodule
