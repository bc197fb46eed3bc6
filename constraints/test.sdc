# TEST PORTS
# The chains are idle in func, but their ports still reach flops through the scan inputs. They take the clock of
# the chain's first flop and give half of its period to the outside, like rst_n and the ring ports. Chain 15 holds
# the clk_ring registers, so its input is budgeted on clk_ring. Budgeted on clk_core, it left 10 ps for the wire
# to its first flop under the crossing's one-period bound, and none for the hold buffers that shift needs there.
set test_outside [at_mean_arrival clk_core]
set core_chain_inputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}$test_outside -max 444.0 $core_chain_inputs
set_input_delay {*}$test_outside -min 0.0 $core_chain_inputs
set_input_delay {*}$ring_outside -max 5000.0 [get_ports {scan_in[15]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$test_outside -max 444.0 [get_ports {scan_out[*]}]
set_output_delay {*}$test_outside -min 0.0 [get_ports {scan_out[*]}]
