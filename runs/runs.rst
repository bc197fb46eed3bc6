Runs
====

Each run that decided something has a record beside this table. WNS and TNS are setup figures of
clk_core at the slow corner, hold is the worst hold slack, overflow is the global placer's routing
overflow estimate. A dash means the figure does not exist at that stage.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - sizing, widths 8 and 4 (Sizing of the chunk width)
     - hierarchical synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 150,046 cells, 19,375 um2 at width 4
   * - first placement, run A (First placement)
     - global placement and scan stitch; detailed placement stopped in repair
     - not valid, see the record
     - \-
     - \-
     - 2.03% of tiles
     - \-
     - core 367.47 x 92.07 um, 52%
   * - first placement, run B, committed flow (First placement)
     - legalized global placement with chains; floorplan check and early sign-off
     - -2,178 before repair
     - -12,333 before repair
     - \-
     - 2.62% of tiles
     - \-
     - core 382.48 x 96.12 um, 52%
