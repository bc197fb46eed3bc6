# CORE RESET
# rst_n is launched on a clk_core edge by the chip's reset controller at the west edge and lands on two
# registers: one beside its pin and the egress's copy of the port hold at the centre of the north band
# (Helston-SMT specification, Resets). Half of the core period is given to the outside.
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 444.0 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0.0 [get_ports rst_n]
