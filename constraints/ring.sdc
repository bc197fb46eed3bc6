# RING PORTS
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 5000.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 5000.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# CROSSINGS
# Ring configuration reaches clk_core through a toggle handshake. The held data must settle within one core period
# before the synchronized toggle is sampled, whatever the two trees' latencies.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]

# The clocks are asynchronous, so a hold check across the handshake has no meaning.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# Status and acknowledge return to clk_ring by the same handshake, bounded to one core period for the same reason.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Asynchronous in this direction too, so no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# RING RESET
# ring_rst_n is asynchronous and feeds only the first stages of its two synchronizers. Its input delay is nominal,
# and the bound below keeps its arrivals at the two synchronizers within one core period of each other.
set_input_delay {*}$ring_outside 0.0 [get_ports ring_rst_n]
set_max_delay 888.9 -ignore_clock_latency -from [get_ports ring_rst_n]

# No hold check on an asynchronous input.
set_false_path -hold -from [get_ports ring_rst_n]
