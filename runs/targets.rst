.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - egress throughput (egress_events_per_kcycle)
     - at least 975
     - 1000
     - bench run workload, commit 738a542
   * - frame close to first beat (close_to_beat_cycles)
     - at most 32 cycles
     - 30
     - bench run latency, commit 738a542
   * - outline
     - 4:1, 52% at the start
     - core 382.48 x 96.12 um (36,764 um2), 52% after global placement
     - First placement
   * - placed cells
     - about 50,000
     - 132,445 instances at the floorplan, width 4
     - Sizing of the chunk width; First placement
   * - clk_core setup at SS, placed
     - WNS no worse than -44 ps
     - not measured: detailed placement's repair did not finish (-2.18 ns at global placement, before
       any repair)
     - First placement, run B
   * - setup and hold at SS and FF, both modes, routed
     - no negative slack
     - not run
     - \-
   * - insertion delay, skew
     - 350 ps clk_core, 420 ps divided, 80 ps skew
     - not run (no clock trees yet)
     - \-
   * - SLVT share
     - at most 25% of cells
     - 0% (the flow maps to RVT and LVT only)
     - flow configuration
   * - static IR drop
     - at most 3% per rail
     - not run
     - \-
   * - early sign-off (constraints, exceptions, taps)
     - PARTIAL with no failure
     - 5 of 5 checks passed on the legalized global placement
     - First placement
