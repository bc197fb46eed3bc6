include = "signoff/helston_smt.limits.toml"
design = "design.json"
patience = 4

# The flow's build folder, which make passes on as -D flow_build=FOLDER.
[vars]
flow_build = "build/flow"

[files]
synth = "$flow_build/1_synth.v"
odb = "$flow_build/final.odb"
gds = "$flow_build/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

# The project's own port budgets: the reset and the test ports in functional mode, at least half a clk_core
# period (the ring chain's input has half a clk_ring period), and every port in shift, against the 10 ns scan clock.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# SCAN
# The chains, their ports and the scan muxes come with the layout. The RTL declares the ports and ties scan_out low.
[[inserted]]
hold = { scan_enable = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after placement, and functional mode holds scan_enable and scan_mode low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.unit_rst[1]", "u_ring_bridge.config_ack", "u_ring_bridge.snapshot_ack", "u_ring_bridge.snapshot_cleared", "u_ring_node.config_req", "u_ring_node.snapshot_req"]
reason = "the core reset into clk_ring, the toggles of the configuration and snapshot handshakes, and the flag that marks the snapshot as older than rst_n, each through two flops"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.u_ring_reset_core_sync.first_stage", "u_clock_reset.u_ring_reset_ring_sync.first_stage"]
reason = "ring_rst_n is asynchronous and is synchronized into clk_ring and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_hold_enable", "u_ring_node.config_hold_credits", "u_ring_node.config_hold_allowance"]
to = ["u_ring_bridge.cfg_enable", "u_ring_bridge.cfg_credits", "u_ring_bridge.cfg_allowance"]
reason = "the ring node holds the configuration while its request toggle crosses, and the bridge captures it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_ring_bridge.snapshot_beats_out", "u_ring_bridge.snapshot_carried", "u_ring_bridge.snapshot_dropped", "u_ring_bridge.snapshot_frames_closed", "u_ring_bridge.snapshot_late", "u_ring_bridge.snapshot_late_queue_drops", "u_ring_bridge.snapshot_singles"]
to = ["u_ring_node.read_value"]
reason = "the bridge changes the snapshot only at the edge that toggles its acknowledge, which also clears the flag that rst_n sets, and holds it until the next request; the ring node takes it only while the synchronized acknowledge matches its request and the synchronized flag is low, and sends the next request only after that"

[[crossing]]
scheme = "other"
from = ["u_ring_node.*"]
to = ["scan_out"]
reason = "the last flop of the ring clock's scan chain drives its scan_out, which is used only in shift mode, where clk_core drives the ring registers; the scan stitch picks that flop by position (ring_out_data[5] on run Q, ring_out_data[2] on run S)"

# FAULTS
# A one-line fault that the mutant draw does not reach: the egress frame flag without its reset. Only a reset
# inside a frame, followed by a late single before any frame beat, shows it at the ports.
[[fault]]
patch = "tests/cases/egress_in_frame_reset.patch"
fails = "bench:run/test=reset_core"
