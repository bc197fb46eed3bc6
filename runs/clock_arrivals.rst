Clock arrival differences between clk_core and the divided clocks: the launching register's late clock
arrival less the capturing register's, smallest to largest over the register pairs of each crossing.
Written by make clock-arrivals from these databases:

- SS: build/runJ/cts.odb, placement estimate, clock wires on M6 M7
- TT: build/runJ/cts.odb, placement estimate, clock wires on M6 M7
- FF: build/runJ/cts.odb, placement estimate, clock wires on M6 M7

====================  =====================================  =====  =============  =============  ==============
crossing              clock gate                             pairs  SS (ps)        TT (ps)        FF (ps)
====================  =====================================  =====  =============  =============  ==============
clk_core to clk_div2  u_clock_reset.gen_div2_gate[0].u_gate  687    -14.6 to 2.2   -9.9 to 5.0    -9.2 to 7.0
clk_core to clk_div2  u_clock_reset.gen_div2_gate[1].u_gate  686    -16.1 to -6.0  -11.7 to -1.0  -9.6 to 2.0
clk_core to clk_div2  u_clock_reset.gen_div2_gate[2].u_gate  686    -13.7 to 4.6   -6.9 to 4.5    -3.0 to 6.3
clk_core to clk_div2  u_clock_reset.gen_div2_gate[3].u_gate  686    -19.4 to 1.1   -16.0 to 5.0   -14.2 to 7.5
clk_core to clk_div2  u_clock_reset.gen_div2_gate[4].u_gate  686    -15.9 to 4.1   -10.8 to 7.2   -8.4 to 9.6
clk_core to clk_div2  u_clock_reset.gen_div2_gate[5].u_gate  686    -18.4 to -0.4  -13.1 to 2.6   -9.9 to 3.9
clk_core to clk_div2  u_clock_reset.gen_div2_gate[6].u_gate  686    -19.3 to -5.1  -14.5 to -2.3  -13.3 to -1.3
clk_core to clk_div2  u_clock_reset.gen_div2_gate[7].u_gate  686    -17.8 to 5.3   -13.5 to 7.4   -11.7 to 8.9
clk_core to clk_div4  u_clock_reset.u_div4_egress_gate       4267   -19.2 to 9.0   -13.0 to 9.0   -10.3 to 11.1
clk_core to clk_div4  u_clock_reset.u_div4_late_gate         15     6.4 to 8.5     8.9 to 10.7    9.9 to 11.6
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[0].u_gate  1008   -7.3 to 13.7   -8.9 to 7.6    -9.5 to 7.1
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[1].u_gate  1008   1.2 to 15.0    -2.8 to 10.8   -5.9 to 9.3
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[2].u_gate  1008   -5.7 to 12.3   -7.7 to 5.9    -8.8 to 2.5
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[3].u_gate  1008   -0.3 to 20.3   -3.1 to 16.3   -5.4 to 14.3
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[4].u_gate  1008   -5.2 to 18.5   -5.9 to 11.1   -7.6 to 7.4
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[5].u_gate  1008   -9.6 to 14.7   -10.7 to 9.7   -11.7 to 8.0
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[6].u_gate  1008   -6.0 to 16.2   -6.6 to 10.7   -6.1 to 9.7
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[7].u_gate  1008   -5.4 to 18.7   -7.6 to 14.7   -9.1 to 13.3
clk_div4 to clk_core  u_clock_reset.u_div4_egress_gate       1561   -8.3 to 17.3   -8.1 to 10.9   -7.7 to 8.5
clk_div4 to clk_core  u_clock_reset.u_div4_late_gate         8      -8.6 to -7.9   -11.1 to -9.7  -12.5 to -10.5
====================  =====================================  =====  =============  =============  ==============
