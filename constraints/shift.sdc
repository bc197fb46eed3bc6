# MODE
# Shift holds scan_mode high: the divide counter stops, every clock gate is open, the ring clock mux selects the
# core clock port and the reset synchronizers' outputs are forced inactive.
set_case_analysis 1 [get_ports scan_mode]

# Every flop takes its scan input during shift.
set_case_analysis 1 [get_ports scan_enable]

# SCAN CLOCK
create_clock -name clk_scan -period 10000.0 [get_ports clk_core]
set_clock_uncertainty -setup 300.0 [get_clocks clk_scan]
set_clock_uncertainty -hold 8.0 [get_clocks clk_scan]

source constraints/boundary.sdc

# PORT BUDGETS
# The tester drives and strobes every port on the scan clock, and 40% of its period is given to the outside on each
# side. clk_ring is among the inputs only so that none is left without a delay: the ring clock mux stops it.
source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival clk_scan]
set shift_inputs [get_ports {rst_n in_valid[*] in_data[*] out_credit scan_in[*]}]
set shift_inputs [concat $shift_inputs [get_ports {clk_ring ring_rst_n ring_in_valid ring_in_data[*]}]]
set_input_delay {*}$scan_outside -max 4000.0 $shift_inputs
set_input_delay {*}$scan_outside -min 0.0 $shift_inputs
set_output_delay {*}$scan_outside -max 4000.0 [all_outputs]
set_output_delay {*}$scan_outside -min 0.0 [all_outputs]
