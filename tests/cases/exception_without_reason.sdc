# RING RESET
# ring_rst_n is asynchronous, so its bound ignores the trees' latencies.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports ring_rst_n]

# HOLD
set_false_path -hold -from [get_ports ring_rst_n]
