// Timestamp sort-and-merge tree: eight singles streams in, one time-ordered stream out.
module helston_smt #(
  parameter int CHUNK_EVENTS = 4
) (
  // CLOCK AND RESET
  input  logic           clk_core,
  input  logic           rst_n,
  // INGRESS
  input  logic [7:0]     in_valid,
  input  logic [511:0]   in_data,
  output logic [7:0]     in_ready,
  output logic           in_phase,
  // EGRESS
  output logic           out_valid,
  output logic [255:0]   out_data,
  output logic [3:0]     out_keep,
  output logic [3:0]     out_carried,
  output logic           out_late,
  output logic           out_frame_end,
  input  logic           out_credit,
  output logic           out_phase,
  // RING
  input  logic           clk_ring,
  input  logic           ring_rst_n,
  input  logic           ring_in_valid,
  input  logic [7:0]     ring_in_data,
  output logic           ring_out_valid,
  output logic [7:0]     ring_out_data,
  // TEST
  input  logic           scan_mode,
  // scan_enable and scan_in are stitched to the chains after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic           scan_enable,
  input  logic [15:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]    scan_out
);

  // CLOCKS AND RESETS
  logic [7:0] clk_div2;
  logic       clk_div4;
  logic       clk_div4_late;
  logic       clk_ring_muxed;
  logic       rst;
  logic       port_hold;
  logic       port_hold_next;
  logic       egress_port_hold;
  logic       div2_taken;
  logic       div4_taken;
  logic       ring_rst;
  logic       ring_rst_core;
  logic       core_rst_ring;
  logic       cfg_valid;

  clock_reset u_clock_reset (
    .clk_core       (clk_core),
    .rst_n          (rst_n),
    .clk_ring       (clk_ring),
    .ring_rst_n     (ring_rst_n),
    .scan_mode      (scan_mode),
    .cfg_valid      (cfg_valid),
    .clk_div2       (clk_div2),
    .clk_div4       (clk_div4),
    .clk_div4_late  (clk_div4_late),
    .clk_ring_muxed (clk_ring_muxed),
    .rst            (rst),
    .port_hold      (port_hold),
    .port_hold_next (port_hold_next),
    .div2_taken     (div2_taken),
    .div4_taken     (div4_taken),
    .in_phase       (in_phase),
    .ring_rst       (ring_rst),
    .ring_rst_core  (ring_rst_core),
    .core_rst_ring  (core_rst_ring)
  );

  // RESET DISTRIBUTION
  // Every unit region takes the logic reset through a copy of its own, which placement puts on the way from the
  // reset sequence to the region, so that no reset net spans the block.
  logic [7:0]              lane_rst;
  logic [CHUNK_EVENTS-1:0] bank_rst;
  logic                    crossbar_rst;
  logic                    frame_control_rst;
  logic                    sorter_rst;
  logic [1:0]              tree_half_rst;
  logic                    tree_root_rst;
  logic                    late_queue_rst;
  logic                    egress_rst;
  logic                    ring_bridge_rst;

  for (genvar stream = 0; stream < 8; stream++) begin : gen_lane_reset
    reset_copy u_copy (
      .clk_core (clk_core),
      .rst_in   (rst),
      .rst_out  (lane_rst[stream])
    );
  end

  for (genvar bank = 0; bank < CHUNK_EVENTS; bank++) begin : gen_bank_reset
    reset_copy u_copy (
      .clk_core (clk_core),
      .rst_in   (rst),
      .rst_out  (bank_rst[bank])
    );
  end

  reset_copy u_crossbar_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (crossbar_rst)
  );

  reset_copy u_frame_control_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (frame_control_rst)
  );

  reset_copy u_sorter_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (sorter_rst)
  );

  // The merge tree spans the block, with a half on each side of the bank row and the root in the north
  // band, so each half and the root take a copy of their own.
  for (genvar half = 0; half < 2; half++) begin : gen_tree_half_reset
    reset_copy u_copy (
      .clk_core (clk_core),
      .rst_in   (rst),
      .rst_out  (tree_half_rst[half])
    );
  end

  reset_copy u_tree_root_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (tree_root_rst)
  );

  reset_copy u_late_queue_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (late_queue_rst)
  );

  reset_copy u_egress_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (egress_rst)
  );

  reset_copy u_ring_bridge_reset (
    .clk_core (clk_core),
    .rst_in   (rst),
    .rst_out  (ring_bridge_rst)
  );

  // RING AND CONFIGURATION
  logic         config_req;
  logic [7:0]   config_hold_enable;
  logic [15:0]  config_hold_allowance;
  logic [3:0]   config_hold_credits;
  logic         config_ack;
  logic         snapshot_req;
  logic         snapshot_ack;
  logic         snapshot_cleared;
  logic [7:0]   cfg_enable;
  logic [15:0]  cfg_allowance;
  logic [3:0]   cfg_credits;
  logic [255:0] singles;
  logic [255:0] late_singles;
  logic [255:0] carried_singles;
  logic [255:0] dropped_singles;
  logic [31:0]  late_queue_drops;
  logic [31:0]  frames_closed;
  logic [31:0]  beats_out;
  logic [255:0] snapshot_singles;
  logic [255:0] snapshot_late;
  logic [255:0] snapshot_carried;
  logic [255:0] snapshot_dropped;
  logic [31:0]  snapshot_late_queue_drops;
  logic [31:0]  snapshot_frames_closed;
  logic [31:0]  snapshot_beats_out;

  ring_node #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_ring_node (
    .clk_ring                  (clk_ring_muxed),
    .ring_rst                  (ring_rst),
    .core_rst_ring             (core_rst_ring),
    .ring_in_valid             (ring_in_valid),
    .ring_in_data              (ring_in_data),
    .ring_out_valid            (ring_out_valid),
    .ring_out_data             (ring_out_data),
    .config_req                (config_req),
    .config_hold_enable        (config_hold_enable),
    .config_hold_allowance     (config_hold_allowance),
    .config_hold_credits       (config_hold_credits),
    .config_ack                (config_ack),
    .snapshot_req              (snapshot_req),
    .snapshot_ack              (snapshot_ack),
    .snapshot_cleared          (snapshot_cleared),
    .snapshot_singles          (snapshot_singles),
    .snapshot_late             (snapshot_late),
    .snapshot_carried          (snapshot_carried),
    .snapshot_dropped          (snapshot_dropped),
    .snapshot_late_queue_drops (snapshot_late_queue_drops),
    .snapshot_frames_closed    (snapshot_frames_closed),
    .snapshot_beats_out        (snapshot_beats_out)
  );

  ring_bridge u_ring_bridge (
    .clk_core                  (clk_core),
    .rst                       (ring_bridge_rst),
    .ring_rst_core             (ring_rst_core),
    .config_req                (config_req),
    .config_hold_enable        (config_hold_enable),
    .config_hold_allowance     (config_hold_allowance),
    .config_hold_credits       (config_hold_credits),
    .config_ack                (config_ack),
    .cfg_valid                 (cfg_valid),
    .cfg_enable                (cfg_enable),
    .cfg_allowance             (cfg_allowance),
    .cfg_credits               (cfg_credits),
    .snapshot_req              (snapshot_req),
    .snapshot_ack              (snapshot_ack),
    .snapshot_cleared          (snapshot_cleared),
    .singles                   (singles),
    .late                      (late_singles),
    .carried                   (carried_singles),
    .dropped                   (dropped_singles),
    .late_queue_drops          (late_queue_drops),
    .frames_closed             (frames_closed),
    .beats_out                 (beats_out),
    .snapshot_singles          (snapshot_singles),
    .snapshot_late             (snapshot_late),
    .snapshot_carried          (snapshot_carried),
    .snapshot_dropped          (snapshot_dropped),
    .snapshot_late_queue_drops (snapshot_late_queue_drops),
    .snapshot_frames_closed    (snapshot_frames_closed),
    .snapshot_beats_out        (snapshot_beats_out)
  );

  // INGRESS LANES AND CAPTURE
  logic         grid_valid;
  logic [3:0]   grid_slot;
  logic [31:0]  grid_start;
  logic [31:0]  grid_floor;
  logic [7:0]   lane_enable;
  logic [7:0]   head_valid;
  logic [15:0]  head_kind;
  logic [7:0]   head_enabled;
  logic [511:0] head_event;
  logic [31:0]  head_slot;
  logic [23:0]  head_index;
  logic [255:0] head_watermark;
  logic [8*CHUNK_EVENTS-1:0] head_bank;
  logic [7:0]   head_late;
  logic [7:0]   head_pop;

  for (genvar stream = 0; stream < 8; stream++) begin : gen_lane
    logic [1:0]  credit_return;
    logic        entry_valid;
    logic [1:0]  entry_kind;
    logic        entry_enabled;
    logic [63:0] entry_event;
    logic [3:0]  entry_slot;
    logic [2:0]  entry_index;
    logic [31:0] entry_watermark;

    ingress_lane #(
      .CHUNK_EVENTS (CHUNK_EVENTS),
      .STREAM       (stream)
    ) u_lane (
      .clk_div2        (clk_div2[stream]),
      .rst             (lane_rst[stream]),
      .port_hold       (port_hold),
      .in_valid        (in_valid[stream]),
      .in_data         (in_data[64*stream +: 64]),
      .in_ready        (in_ready[stream]),
      .cfg_enable      (lane_enable),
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
      .singles         (singles[32*stream +: 32]),
      .late_singles    (late_singles[32*stream +: 32]),
      .carried_singles (carried_singles[32*stream +: 32]),
      .dropped_singles (dropped_singles[32*stream +: 32])
    );

    lane_capture #(
      .CHUNK_EVENTS (CHUNK_EVENTS),
      .STREAM       (stream)
    ) u_capture (
      .clk             (clk_core),
      .rst             (lane_rst[stream]),
      .div2_taken      (div2_taken),
      .entry_valid     (entry_valid),
      .entry_kind      (entry_kind),
      .entry_enabled   (entry_enabled),
      .entry_event     (entry_event),
      .entry_slot      (entry_slot),
      .entry_index     (entry_index),
      .entry_watermark (entry_watermark),
      .credit_return   (credit_return),
      .head_valid      (head_valid[stream]),
      .head_kind       (head_kind[2*stream +: 2]),
      .head_enabled    (head_enabled[stream]),
      .head_event      (head_event[64*stream +: 64]),
      .head_slot       (head_slot[4*stream +: 4]),
      .head_index      (head_index[3*stream +: 3]),
      .head_watermark  (head_watermark[32*stream +: 32]),
      .head_bank       (head_bank[CHUNK_EVENTS*stream +: CHUNK_EVENTS]),
      .head_late       (head_late[stream]),
      .head_pop        (head_pop[stream])
    );
  end

  // WRITE CROSSBAR
  logic [CHUNK_EVENTS-1:0]    bank_write_enable;
  logic [CHUNK_EVENTS*7-1:0]  bank_write_address;
  logic [CHUNK_EVENTS*64-1:0] bank_write_data;
  logic                       late_full;
  logic                       late_write_valid;
  logic [63:0]                late_write_data;
  logic [7:0]                 mark_valid;
  logic [15:0]                mark_kind;
  logic [7:0]                 mark_enabled;
  logic [255:0]               mark_value;
  logic [7:0]                 fill_valid;
  logic [31:0]                fill_slot;
  logic [31:0]                fill_count;

  write_crossbar #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_crossbar (
    .clk                (clk_core),
    .rst                (crossbar_rst),
    .head_valid         (head_valid),
    .head_kind          (head_kind),
    .head_enabled       (head_enabled),
    .head_event         (head_event),
    .head_slot          (head_slot),
    .head_index         (head_index),
    .head_watermark     (head_watermark),
    .head_bank          (head_bank),
    .head_late          (head_late),
    .head_pop           (head_pop),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data),
    .late_full          (late_full),
    .late_write_valid   (late_write_valid),
    .late_write_data    (late_write_data),
    .mark_valid         (mark_valid),
    .mark_kind          (mark_kind),
    .mark_enabled       (mark_enabled),
    .mark_value         (mark_value),
    .fill_valid         (fill_valid),
    .fill_slot          (fill_slot),
    .fill_count         (fill_count),
    .late_queue_drops   (late_queue_drops)
  );

  // FRAME BANKS
  logic                       bank_read_enable;
  logic [6:0]                 bank_read_address;
  logic [CHUNK_EVENTS*64-1:0] bank_read_data;

  for (genvar bank = 0; bank < CHUNK_EVENTS; bank++) begin : gen_bank
    frame_bank u_bank (
      .clk           (clk_core),
      .rst           (bank_rst[bank]),
      .write_enable  (bank_write_enable[bank]),
      .write_address (bank_write_address[7*bank +: 7]),
      .write_data    (bank_write_data[64*bank +: 64]),
      .read_enable   (bank_read_enable),
      .read_address  (bank_read_address),
      .read_data     (bank_read_data[64*bank +: 64])
    );
  end

  // FRAME CONTROL
  logic         sort_valid;
  logic [2:0]   sort_stream;
  logic [7:0]   sort_mask;
  logic [511:0] sort_events;
  logic [31:0]  sort_frame_start;
  logic         frame_done;

  frame_control #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_frame_control (
    .clk               (clk_core),
    .rst               (frame_control_rst),
    .cfg_enable        (cfg_enable),
    .cfg_allowance     (cfg_allowance),
    .mark_valid        (mark_valid),
    .mark_kind         (mark_kind),
    .mark_enabled      (mark_enabled),
    .mark_value        (mark_value),
    .fill_valid        (fill_valid),
    .fill_slot         (fill_slot),
    .fill_count        (fill_count),
    .grid_valid        (grid_valid),
    .grid_slot         (grid_slot),
    .grid_start        (grid_start),
    .grid_floor        (grid_floor),
    .lane_enable       (lane_enable),
    .bank_read_enable  (bank_read_enable),
    .bank_read_address (bank_read_address),
    .bank_read_data    (bank_read_data),
    .sort_valid        (sort_valid),
    .sort_stream       (sort_stream),
    .sort_mask         (sort_mask),
    .sort_events       (sort_events),
    .sort_frame_start  (sort_frame_start),
    .frame_done        (frame_done),
    .frames_closed     (frames_closed)
  );

  // SORTER AND MERGE TREE
  logic         leaf_load_valid;
  logic [2:0]   leaf_load_stream;
  logic [3:0]   leaf_load_count;
  logic [519:0] leaf_load_events;
  logic [31:0]  leaf_first_key_ahead;
  logic         root_valid;
  logic [66:0]  root_item;
  logic         root_credit;

  bitonic_sorter #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_sorter (
    .clk_core             (clk_core),
    .rst                  (sorter_rst),
    .sort_valid           (sort_valid),
    .sort_stream          (sort_stream),
    .sort_mask            (sort_mask),
    .sort_events          (sort_events),
    .sort_frame_start     (sort_frame_start),
    .leaf_load_valid      (leaf_load_valid),
    .leaf_load_stream     (leaf_load_stream),
    .leaf_load_count      (leaf_load_count),
    .leaf_load_events     (leaf_load_events),
    .leaf_first_key_ahead (leaf_first_key_ahead)
  );

  merge_tree #(
    .CHUNK_EVENTS (CHUNK_EVENTS)
  ) u_merge_tree (
    .clk_core             (clk_core),
    .half_rst             (tree_half_rst),
    .root_rst             (tree_root_rst),
    .leaf_load_valid      (leaf_load_valid),
    .leaf_load_stream     (leaf_load_stream),
    .leaf_load_count      (leaf_load_count),
    .leaf_load_events     (leaf_load_events),
    .leaf_first_key_ahead (leaf_first_key_ahead),
    .root_valid           (root_valid),
    .root_item            (root_item),
    .root_credit          (root_credit),
    .frame_done           (frame_done)
  );

  // EGRESS AND LATE QUEUE
  logic        late_read_enable;
  logic        late_empty;
  logic [63:0] late_read_data;

  late_queue u_late_queue (
    .clk_core         (clk_core),
    .clk_div4         (clk_div4_late),
    .rst              (late_queue_rst),
    .late_write_valid (late_write_valid),
    .late_write_data  (late_write_data),
    .late_full        (late_full),
    .late_read_enable (late_read_enable),
    .late_empty       (late_empty),
    .late_read_data   (late_read_data)
  );

  // The egress samples the port hold at the north edge, far from the reset sequence, so it takes a copy of
  // its own there.
  port_hold_copy u_egress_port_hold (
    .clk_core  (clk_core),
    .rst_n     (rst_n),
    .hold_next (port_hold_next),
    .port_hold (egress_port_hold)
  );

  egress_pack u_egress (
    .clk_core         (clk_core),
    .clk_div4         (clk_div4),
    .rst              (egress_rst),
    .port_hold        (egress_port_hold),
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

  // SCAN
  // The chains are stitched after placement, which connects scan_out.
  assign scan_out = '0;

endmodule
