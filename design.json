{
  "top": "helston_smt",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/synchronizer.sv",
    "rtl/reset_copy.sv",
    "rtl/port_hold_copy.sv",
    "rtl/clock_reset.sv",
    "rtl/ring_node.sv",
    "rtl/ring_bridge.sv",
    "rtl/ingress_lane.sv",
    "rtl/lane_capture.sv",
    "rtl/round_robin.sv",
    "rtl/write_crossbar.sv",
    "rtl/frame_bank.sv",
    "rtl/frame_control.sv",
    "rtl/compare_exchange.sv",
    "rtl/bitonic_sorter.sv",
    "rtl/leaf_buffer.sv",
    "rtl/merge_node.sv",
    "rtl/merge_tree.sv",
    "rtl/late_queue.sv",
    "rtl/egress_pack.sv",
    "rtl/helston_smt.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 0.888889, "target_ns": 0.888889},
    {"port": "clk_ring", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "helston_smt_tb",
    "files": ["macros/fakeregfile_128x64.sv", "macros/fakeregfile_64x64.sv", "model/helston_model.sv", "tb/helston_smt_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ordering",
      "+test=window",
      "+test=late",
      "+test=credits",
      "+test=wrap",
      "+test=enable",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=ring",
      "+test=enable_traffic"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/helston_model.sv",
  "macros": ["fakeregfile_128x64", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
