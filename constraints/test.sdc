# TEST PORTS
# The chains are idle in func, but their ports still reach flops through the scan inputs. They take clk_core and
# give half of its period to the outside, like rst_n.
set test_outside [at_mean_arrival clk_core]
set_input_delay {*}$test_outside -max 444.0 [get_ports {scan_in[*]}]
set_input_delay {*}$test_outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$test_outside -max 444.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0.0 [get_ports {scan_out[*]}]
