// Configuration capture and status snapshot on the clk_core side of the ring node.
module ring_bridge (
  input  logic         clk_core,
  input  logic         rst,
  input  logic         ring_rst_core,

  // CONFIGURATION HANDSHAKE
  input  logic         config_req,
  input  logic [7:0]   config_hold_enable,
  input  logic [15:0]  config_hold_allowance,
  input  logic [3:0]   config_hold_credits,
  output logic         config_ack,

  // CONFIGURATION
  output logic         cfg_valid,
  output logic [7:0]   cfg_enable,
  output logic [15:0]  cfg_allowance,
  output logic [3:0]   cfg_credits,

  // SNAPSHOT HANDSHAKE
  input  logic         snapshot_req,
  output logic         snapshot_ack,
  output logic         snapshot_cleared,

  // COUNTERS
  input  logic [255:0] singles,
  input  logic [255:0] late,
  input  logic [255:0] carried,
  input  logic [255:0] dropped,
  input  logic [31:0]  late_queue_drops,
  input  logic [31:0]  frames_closed,
  input  logic [31:0]  beats_out,

  // STATUS SNAPSHOT
  output logic [255:0] snapshot_singles,
  output logic [255:0] snapshot_late,
  output logic [255:0] snapshot_carried,
  output logic [255:0] snapshot_dropped,
  output logic [31:0]  snapshot_late_queue_drops,
  output logic [31:0]  snapshot_frames_closed,
  output logic [31:0]  snapshot_beats_out
);

  // REQUEST SYNCHRONIZERS
  logic config_req_sync;
  logic snapshot_req_sync;

  synchronizer u_config_req_sync (
    .clk (clk_core),
    .d   (config_req),
    .q   (config_req_sync)
  );

  synchronizer u_snapshot_req_sync (
    .clk (clk_core),
    .d   (snapshot_req),
    .q   (snapshot_req_sync)
  );

  // SEEN REGISTERS
  // They follow the synchronized requests in every cycle, reset or not. A
  // transfer that arrives while either side is in reset is acknowledged and
  // not taken, and a request cleared by a ring reset is never taken.
  logic config_seen;
  logic snapshot_seen;
  logic handshake_reset;
  logic config_capture;
  logic snapshot_capture;

  always_ff @(posedge clk_core) begin
    config_seen   <= config_req_sync;
    snapshot_seen <= snapshot_req_sync;
  end

  assign config_ack   = config_seen;
  assign snapshot_ack = snapshot_seen;

  assign handshake_reset  = rst | ring_rst_core;
  assign config_capture   = config_req_sync != config_seen && !handshake_reset;
  assign snapshot_capture = snapshot_req_sync != snapshot_seen && !handshake_reset;

  // CONFIGURATION CAPTURE
  always_ff @(posedge clk_core) begin
    if (rst) begin
      cfg_valid     <= 1'b0;
      cfg_enable    <= 8'hFF;
      cfg_allowance <= 16'd0;
      cfg_credits   <= 4'd8;
    end else if (config_capture) begin
      cfg_valid     <= 1'b1;
      cfg_enable    <= config_hold_enable;
      cfg_allowance <= config_hold_allowance;
      cfg_credits   <= config_hold_credits;
    end
  end

  // STATUS SNAPSHOT
  // The ring node reads these registers, so they change only at a capture, which its handshake qualifies.
  // rst_n leaves them alone and sets snapshot_cleared until the next capture, and the node returns 0 for
  // status reads while it sees the flag through its synchronizer.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      snapshot_cleared <= 1'b1;
    end else if (snapshot_capture) begin
      snapshot_cleared <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snapshot_capture) begin
      snapshot_singles          <= singles;
      snapshot_late             <= late;
      snapshot_carried          <= carried;
      snapshot_dropped          <= dropped;
      snapshot_late_queue_drops <= late_queue_drops;
      snapshot_frames_closed    <= frames_closed;
      snapshot_beats_out        <= beats_out;
    end
  end

endmodule
