.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - egress throughput (egress_events_per_kcycle)
     - at least 975
     - 1000
     - bench run workload, commit 3bc111b
   * - frame close to first beat (close_to_beat_cycles)
     - at most 32 cycles
     - 32
     - bench run latency, commit 3bc111b
   * - outline
     - die at most 38,760 um2, frozen with the RTL (4:1, 52% at the start)
     - core 387.94 x 97.20 um (37,707 um2), die 390.10 x 99.36 um (38,760 um2), 52% at the floorplan,
       54% after repair; 18,015.19 um2 synthesized at the RTL freeze (commit e83dd19)
     - Placed timing closed, run J
   * - register-file macros
     - nine fakeregfile SRAMs (planned width of 8)
     - five at a width of 4: four fakeregfile_128x64 frame banks and one fakeregfile_64x64 late queue
     - Sizing of the chunk width; First full pass, run J
   * - placed cells
     - about 50,000 (planned)
     - 140,392 standard cells routed, without fillers and taps; 132,723 synthesized at width 4
     - Sizing of the chunk width; First full pass, run J, make checks
   * - clk_core setup at SS, placed
     - WNS no worse than -44 ps
     - -15 ps (TNS -0.015 ns, one endpoint) after electrical and setup repair
     - Placed timing closed, run J
   * - merge loop slack at SS, placed (R11)
     - met
     - met at every node: +14.5 ps at worst (level 2), +31.6 ps at the root
     - Placed timing closed, run J
   * - density south of the bank row (R10)
     - well below the 95% of the review's case
     - 53.3% over the band, 57.6% in the worst 20 um bin
     - Placed timing closed, run J
   * - setup and hold at SS and FF, both modes, routed
     - no negative slack
     - func: setup -63.9 ps at SS (13 of 43,544 endpoints, TNS -0.583 ns), +116.2 ps at TT, +211.6 ps at
       FF; hold +30.5 ps at SS, +16.1 ps at TT, +2.7 ps at FF. shift: setup met; hold +21.0 ps at SS,
       +2.8 ps at TT, -6.4 ps at FF (12 endpoints, TNS -0.040 ns)
     - Run U, fourth build, signoff run on the final database (the ECO's full route and threshold swaps),
       commit bd1a7a6
   * - insertion delay, skew
     - 350 ps clk_core, 420 ps divided, 80 ps skew
     - clk_core 285.8 to 344.1 ps at SS and 206.7 to 256.5 ps at FF; clk_div2 349.3 ps and clk_div4
       338.6 ps at SS; spread over the three clocks 66.8 ps at SS and 54.9 ps at FF, on the extracted wires
     - Run U, fourth build, make corners on the final database, commit bd1a7a6
   * - utilization, routed
     - at most 70% (the project's own bound)
     - 55.2% (19,451 um2 of cells and 1,358 um2 of register files in 37,707 um2)
     - First full pass, run J, make checks
   * - SLVT share
     - at most 25% of cells
     - 2.0% routed (2,771 of 140,392 cells)
     - First full pass, run J, make checks
   * - static IR drop
     - at most 3% per rail
     - 1.96% on VSS, 1.50% on VDD (estimate: typical-only register file power)
     - Run U, fourth build, signoff run on the final database, commit bd1a7a6
   * - early sign-off (constraints, exceptions, taps)
     - PARTIAL with no failure
     - 5 of 5 checks passed on the legalized global placement
     - Placed timing closed, run J
