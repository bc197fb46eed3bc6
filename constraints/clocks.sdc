# CORE CLOCK
create_clock -name clk_core -period 888.889 [get_ports clk_core]
set_clock_uncertainty -setup 27.0 [get_clocks clk_core]
set_clock_uncertainty -hold 8.0 [get_clocks clk_core]

# DIVIDED CLOCKS
# Generated on the ICG outputs: clk_div2 on the eight lane gates, clk_div4 on the egress and late-queue gates. Their
# rising edges are clk_core's own edges, so transfers to and from clk_core are timed at one core period.
create_generated_clock -name clk_div2 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 5} \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *div2*] -filter "direction == output"]
set_clock_uncertainty -setup 53.4 [get_clocks clk_div2]
set_clock_uncertainty -hold 8.0 [get_clocks clk_div2]

# The divide-by-4 gates feed the egress register, the credit counter and the late queue's read port.
create_generated_clock -name clk_div4 -source [get_ports clk_core] -master_clock clk_core -edges {1 2 9} \
  [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *div4*] -filter "direction == output"]
set_clock_uncertainty -setup 106.7 [get_clocks clk_div4]
set_clock_uncertainty -hold 8.0 [get_clocks clk_div4]

# RING CLOCK
create_clock -name clk_ring -period 10000.0 [get_ports clk_ring]
set_clock_uncertainty -setup 300.0 [get_clocks clk_ring]
set_clock_uncertainty -hold 8.0 [get_clocks clk_ring]
