kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
corner = "SS"                  # the targets hold at SS, 0.63 V, 100 C
macro_mw = { fakeregfile_128x64 = 2.5, fakeregfile_64x64 = 1.0 }

[timing]
max_delay_ns = 0.8889            # crossings to and from clk_ring, and asynchronous inputs

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.7778
uncertainty_ns = [0.008, 0.0533]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.5556
uncertainty_ns = [0.008, 0.1067]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "clk_scan"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.710]
output_ns = [0.0, 0.710]

[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 1.600]
output_ns = [0.0, 1.600]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_egress_events_per_kcycle"      # FIGURE egress_events_per_kcycle, workload run
min = 975

[[goal]]
figure = "bench_close_to_beat_cycles"          # FIGURE close_to_beat_cycles, latency run
max = 32

[[goal]]
figure = "die_area_um2"                        # outline frozen with the RTL: die 390.096 x 99.360 um
max = 38760
