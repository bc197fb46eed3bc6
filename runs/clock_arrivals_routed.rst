Clock arrival differences between clk_core and the divided clocks: the launching register's late clock
arrival less the capturing register's, smallest to largest over the register pairs of each crossing.
Written by make clock-arrivals from these databases:

- SS: build/flow/final.odb, SPEF build/flow/detail_route.spef
- TT: build/flow/final.odb, SPEF build/flow/detail_route.spef
- FF: build/flow/final.odb, SPEF build/flow/detail_route.spef

====================  =====================================  =====  ==============  ==============  ==============
crossing              clock gate                             pairs  SS (ps)         TT (ps)         FF (ps)
====================  =====================================  =====  ==============  ==============  ==============
clk_core to clk_div2  u_clock_reset.gen_div2_gate[0].u_gate  687    -34.7 to 19.7   -27.6 to 22.0   -27.6 to 23.9
clk_core to clk_div2  u_clock_reset.gen_div2_gate[1].u_gate  686    -28.1 to 6.7    -25.3 to 12.6   -24.9 to 16.6
clk_core to clk_div2  u_clock_reset.gen_div2_gate[2].u_gate  686    -18.3 to 16.6   -16.2 to 19.4   -15.7 to 21.7
clk_core to clk_div2  u_clock_reset.gen_div2_gate[3].u_gate  686    -66.4 to 42.0   -61.2 to 46.7   -59.4 to 50.2
clk_core to clk_div2  u_clock_reset.gen_div2_gate[4].u_gate  686    -24.2 to 11.2   -24.1 to 14.9   -23.7 to 18.4
clk_core to clk_div2  u_clock_reset.gen_div2_gate[5].u_gate  686    -21.8 to 6.1    -16.6 to 10.3   -14.3 to 13.2
clk_core to clk_div2  u_clock_reset.gen_div2_gate[6].u_gate  686    -28.7 to 8.9    -26.6 to 13.0   -27.4 to 15.6
clk_core to clk_div2  u_clock_reset.gen_div2_gate[7].u_gate  686    -19.9 to 10.6   -18.0 to 13.2   -18.0 to 15.5
clk_core to clk_div4  u_clock_reset.u_div4_egress_gate       4267   -42.4 to 33.1   -39.8 to 34.4   -39.0 to 35.4
clk_core to clk_div4  u_clock_reset.u_div4_late_gate         15     9.8 to 14.6     11.7 to 16.7    12.6 to 17.6
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[0].u_gate  1008   -12.7 to 43.9   -14.1 to 36.5   -14.7 to 31.3
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[1].u_gate  1008   -19.0 to 20.3   -23.5 to 15.2   -26.1 to 14.1
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[2].u_gate  1008   -14.1 to 13.6   -16.4 to 8.3    -18.0 to 6.1
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[3].u_gate  1008   -40.0 to 54.1   -42.8 to 49.0   -44.3 to 46.8
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[4].u_gate  1008   -26.4 to 16.8   -31.6 to 16.9   -33.9 to 16.5
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[5].u_gate  1008   -15.2 to 19.0   -16.7 to 14.9   -18.4 to 13.3
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[6].u_gate  1008   -10.3 to 22.1   -11.5 to 20.9   -12.5 to 22.3
clk_div2 to clk_core  u_clock_reset.gen_div2_gate[7].u_gate  1008   -11.5 to 24.9   -14.1 to 21.8   -16.3 to 20.9
clk_div4 to clk_core  u_clock_reset.u_div4_egress_gate       1561   -25.0 to 25.2   -27.8 to 21.7   -29.1 to 20.9
clk_div4 to clk_core  u_clock_reset.u_div4_late_gate         8      -17.3 to -13.2  -19.6 to -14.4  -21.0 to -15.0
====================  =====================================  =====  ==============  ==============  ==============
