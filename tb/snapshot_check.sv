`timescale 1ns/1ps

module snapshot_check (
  input logic          clk_core,
  input logic          snapshot_busy,
  input logic [1119:0] snapshot
);

  logic [1119:0] previous;
  logic          busy_at_edge;
  bit            armed = 0;
  int            changes = 0;

  // The ring node takes these registers in clk_ring with no synchronizer, so they may change only at a
  // capture, while the node waits for the acknowledge. Values are read before the edge, so a change seen
  // here was made at the edge before.
  always @(posedge clk_core) begin
    if (armed && snapshot !== previous) begin
      if (busy_at_edge !== 1'b1) begin
        $display("BENCH FAIL snapshot: a status snapshot register changed at a clk_core edge where the ring node's snapshot_busy was %b (%0t)",
                 busy_at_edge, $realtime);
        $finish;
      end
      changes++;
    end
    previous = snapshot;
    busy_at_edge = snapshot_busy;
    armed = 1;
  end

  final begin
    $display("snapshot check: %0d changes, each while snapshot_busy was high", changes);
  end

endmodule

// The sign-off bench may not reach inside the design, so this is bound in only by the ring unit script
bind helston_smt snapshot_check u_snapshot_check (
  .clk_core      (clk_core),
  .snapshot_busy (u_ring_node.snapshot_busy),
  .snapshot      ({u_ring_bridge.snapshot_singles, u_ring_bridge.snapshot_late, u_ring_bridge.snapshot_carried,
                   u_ring_bridge.snapshot_dropped, u_ring_bridge.snapshot_late_queue_drops,
                   u_ring_bridge.snapshot_frames_closed, u_ring_bridge.snapshot_beats_out})
);
