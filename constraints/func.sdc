# MODE
# Functional mode holds the test controls low: the clock gates follow their enables, the ring clock mux passes
# clk_ring and every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_mode]

# Scan enable is low outside shift.
set_case_analysis 0 [get_ports scan_enable]

# With scan_mode low the ring clock mux's test input (A1, clk_core) is dead, which OpenSTA does not infer through
# an AO22. Its arc is disabled so that the ring registers see clk_ring alone.
set_disable_timing -from A1 -to Y [get_cells -filter "ref_name =~ AO22*" *ring_clock_mux*]

source constraints/clocks.sdc
source constraints/boundary.sdc

# PORT BUDGETS
source /opt/signoff/sdc.tcl
source constraints/reset.sdc
source constraints/ingress.sdc
source constraints/egress.sdc
source constraints/ring.sdc
source constraints/test.sdc
