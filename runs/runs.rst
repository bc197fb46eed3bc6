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
   * - placed timing, run C (Placed timing)
     - detailed placement with repair, commit adeb8be
     - -1,105
     - -5,040
     - 16
     - \-
     - \-
     - 19,676 um2 of cells, 54%
   * - placed timing, run D (Placed timing)
     - detailed placement with repair, reset copies
     - -1,189
     - -3,073
     - \-
     - 2.00% of tiles
     - \-
     - core 379.84 x 95.31 um, 19,428 um2 of cells, 54%
   * - placed timing, run E (Placed timing)
     - stopped in timing-driven global placement
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - placed timing, run F (Placed timing)
     - detailed placement with repair, commit 74e6a56
     - -1,150; -452 after trial timing repair
     - -2,987; -1,536 after trial timing repair
     - 16
     - \-
     - \-
     - 19,707 um2 of cells, 54%
   * - placed timing, run G (Placed timing)
     - detailed placement with electrical and setup repair, RTL of commit bdcb2d0
     - -414
     - -840
     - 15
     - 2.55% of tiles
     - \-
     - core 386.96 x 96.93 um, 20,209 um2 of cells, 54%
   * - first clock tree, on run C's placement (First clock tree)
     - clock trees and post-tree repair on run C's placement; global routing stopped
     - -586 after the trees
     - -3,473
     - 11
     - not cleared after 50 extra iterations
     - \-
     - 20,111 um2 of cells, 55%
   * - run G with clock trees (Routing congestion)
     - clock trees and post-tree repair on run G's placement; global route check only
     - -386 after the trees
     - -529
     - 10
     - 24,337 in a global route check of the placement
     - \-
     - 20,733 um2 of cells, 55%
   * - placement, run H (Placement regions)
     - seeded unit placement, detailed placement with electrical and setup repair
     - -378
     - -475
     - 20
     - 1.96% of tiles; 17 in a global route check
     - \-
     - 20,146 um2 of cells, 54%
   * - placed timing closed, run J (Placed timing closed)
     - seeded unit placement, detailed placement with SLVT in setup repair; configuration copies and
       tree reset copies in the RTL
     - -15
     - -0.015
     - 19
     - 84 in a global route check
     - \-
     - core 387.94 x 97.20 um, 20,197 um2 of cells, 54%
   * - run J with clock trees (Placed timing closed)
     - clock trees and post-tree repair on run J's placement
     - -46 after the trees
     - -0.053
     - 10
     - \-
     - \-
     - 20,625 um2 of cells, 55%
   * - first routed pass, run J (First routed pass)
     - global routing repaired at SS, hold repair at FF; detailed routing of an earlier FF-repaired round
       stopped in iteration 3
     - -34.0 at SS on the global routes
     - -0.084
     - 22 at SS, 5 at FF
     - 0 at global routing
     - 15,074 after iteration 2 of the FF-repaired round
     - 20,808 um2 of cells, 55%
   * - first full pass, run J (First full pass)
     - detailed routing stopped after four iterations, fill, GDS and the sign-off run in both modes; no
       ECO
     - -135.2 at SS, extracted
     - -76.0
     - 13.7 at SS, -9.1 at FF
     - \-
     - 5,377 router markers; sign-off DRC and 190 LVS shorts
     - 19,451 um2 of cells, 55.2%
   * - ECO on the first pass, run J (ECO on the first pass)
     - first ECO: repair at SS and FF, routing of 4,261 nets; second ECO: sizing at SS, hold repair at
       FF, routing of 3,413 nets
     - -490.7 (first ECO), -108.3 (second ECO), at SS, extracted
     - -337.2, -21.4
     - +27.8, +26.4 at SS
     - \-
     - 3,816 and 4,027 router markers
     - 650 hold buffers in shift, +0.3%
   * - run K, unfenced queues (Capture queues beside the row)
     - global placement; the placer pulled every capture queue back into its lane's column
     - \-
     - \-
     - \-
     - weighted congestion 1.222
     - \-
     - \-
   * - run K (Capture queues beside the row)
     - fenced capture queues, new grid and trunk; global routing with tree matching, repair and hold
       repair at FF and in shift
     - -50.2 at SS on the global routes, 6 endpoints (merge nodes' compare)
     - -0.103
     - +10 after hold repair
     - weighted congestion 1.069; 0 at global routing
     - \-
     - 20,742 um2 of cells, 55%
   * - run K, detailed routing (Capture queues beside the row)
     - stopped after two iterations at 6 threads
     - \-
     - \-
     - \-
     - \-
     - 75,798 and 17,233 router markers (run J 67,619 and 19,387)
     - \-
   * - run M (Merge nodes mapped alone)
     - merge nodes mapped alone, wider grid, M2 derated to a third; detailed placement
     - -104.6 at SS, placed
     - -11.4
     - \-
     - weighted congestion 1.132
     - \-
     - 20,260 um2 of cells, 54%
   * - run M, global routes (Merge nodes mapped alone)
     - tree matching, repair and hold repair at FF and in shift on the global routes
     - -10.9 at SS on the global routes, 59 endpoints
     - -0.178
     - +7.2 after hold repair
     - 0 at global routing
     - \-
     - 20,795 um2 of cells, 55%
   * - run M, detailed routing (Merge nodes mapped alone)
     - detailed routing at 8 threads, no iteration cap; still running at the stop
     - -14.5 at SS on the global routes after hold repair
     - -0.211
     - \-
     - \-
     - 67,666 router markers in the first iteration, 321 after the fifteenth
     - \-
   * - run M, global route variants (The router's hot window south of the bank row)
     - fresh global routes of the hold-repaired database: derated bands, resistance-aware, second engine
     - -403.1 at SS with the second engine, before repair (run M -204.3)
     - \-
     - \-
     - derated bands left overflow after 30 iterations
     - 49,091 markers at 80% of the first iteration with the second engine (run M 42,879)
     - \-
   * - run P, frame control fenced (The router's hot window south of the bank row)
     - run M with frame control fenced for global placement; stopped in global routing
     - -114.0 at SS after the clock trees (run M -148.5)
     - -41.0 (run M -17.7)
     - \-
     - weighted congestion 1.152 (run M 1.132); overflow left after 30 extra iterations
     - \-
     - \-
   * - run Q, bank row one grid step north (The router's hot window south of the bank row)
     - repair on the global routes
     - -95.7 at SS after repair on the global routes (run M -10.9), -180.9 before it (run M -204.3)
     - -5.5 (run M -0.18)
     - +9.5
     - weighted congestion 1.105 (run M 1.132); 0 at global routing, south window 80.3% (run M 88.4%)
     - \-
     - \-
   * - run R, the sorter on one column's trees (The router's hot window south of the bank row)
     - run Q with the sorter's registers on one column's clock trees; hold repair on the global routes
     - -57.1 at SS after repair on the global routes (run Q -95.7), -101.8 before it
     - -3.0 (run Q -5.5)
     - +9.2 after hold repair (run Q +7.7)
     - 0 at global routing; clocks' spread 51.9 ps (run Q 39.8 ps)
     - \-
     - \-
   * - run Q, detailed routing (Run Q routed)
     - detailed routing at 8 threads, stopped after ten iterations, then again with no cap
     - \-
     - \-
     - \-
     - \-
     - 64,493 router markers in the first iteration, 178 after the tenth (run M 900), none after the
       twentieth (136 minutes)
     - \-
   * - run Q, sign-off without the ECO (Run Q routed)
     - finish stage, GDS and signoff run on the routed database with no marker
     - -169.9 at SS extracted, 3,107 endpoints; +35.0 at TT
     - -115.3
     - -10.5 func at FF, -23.2 shift at FF
     - \-
     - LVS clean; DRC only in rules that stock blocks break too; 235 pins over the slew limit at SS
     - 19,449 um2 of cells, 1.27 m of wire
   * - run Q, ECO (Run Q routed)
     - sizing and hold repair on the routed database; ECO routing stopped
     - -83.2 at SS on the flow's extraction after sizing, 64 endpoints
     - -0.8
     - +5.2 func at FF, +5.1 shift at FF
     - 0 after the incremental global routes
     - 1,497 router markers after the ECO routing's second iteration; stopped on DRT-1231
     - 1,312 cells resized, 197 hold buffers
   * - run S, synthesis buffers removed (Run S)
     - three placements with remove_buffers, two diverged (GPL-0307); detailed placement of the third
     - -128.7 at detailed placement (run Q -81.1)
     - -134.3
     - \-
     - \-
     - \-
     - leaf 7's load enable through a chain of 19 buffers
   * - run S (Run S)
     - leaf buffers mapped on their own, placer stopped at an overflow of 0.15; hold repair on the global
       routes, then detailed routing
     - +2.6 at detailed placement, -86.3 on the global routes before repair, -39.2 after it
     - 0, -36.4, -0.1
     - +9.2 after hold repair
     - 0 at global routing
     - \-
     - 20,419 um2 at detailed placement
   * - run S, detailed routing (Run S)
     - detailed routing at 8 threads with no cap, the flow's extraction and corner reports; no ECO
     - -76.9 at SS on the flow's extraction, 670 endpoints; +128.8 at TT
     - -9.0
     - -11.3 func at FF
     - \-
     - 56,034 router markers in the first iteration, none after the tenth (105 minutes); 17 pins over the
       slew limit at SS
     - \-
   * - run S, ECO (Run S)
     - clock delay buffers, sizing, slew drivers and hold repair on the routed database; three incremental
       ECO routings stopped on DRT-1231, then the whole block routed again
     - -14.8 after the sizing, on the first routing's wires; -45.4 in sign-off on the new routes, 227 endpoints
     - -0.03 after the sizing; -2.21 in sign-off
     - +4.3 func at FF in sign-off
     - \-
     - 56,225 router markers in the first iteration, none after the tenth (121.6 minutes, 41.0 GB); 9 pins over
       the slew limit and 1 over the capacitance limit in sign-off
     - 19,539 um2 of cells
   * - run S, threshold swaps (Run S)
     - threshold swaps on the ECO's routes; the first database lost 273 nets' wires (sign-off LVS), the
       second applies the swaps with the router idle
     - -45.4 in the stage's timing, 4 endpoints; not signed off
     - -0.13
     - +21.9 func at SS
     - \-
     - 273 open nets in the first database's LVS; none in the second
     - 97 cells swapped
   * - run T, carried compare mapped on its own (Run T)
     - hold repair on the global routes, then detailed routing; the first try was lost at clock tree
       synthesis and started again
     - +412.2 on the carried path at synthesis (run S -372.7); +2.6 at detailed placement, -110.4 on the
       global routes before repair, -1.3 after it
     - -36.8, -0.001
     - +6.3 after hold repair
     - 0 at global routing
     - \-
     - 18,281 um2 synthesized, 20,518 um2 at detailed placement
   * - run T, detailed routing and ECO (Run T)
     - detailed routing at 8 threads with no cap, the flow's extraction, the ECO's repair sessions; the ECO's
       incremental routing stopped on DRT-1231 after 33 minutes (40.9 GB); its full routing was lost
       unfinished with the machine
     - -110.2 at SS on the flow's extraction (end_terms, 80 ps of clock skew); -39.3 after the ECO's
       sizing, 121 endpoints
     - -32.9; -1.69 after the ECO's sizing
     - -14.9 func at FF on the extraction, +5.0 after the ECO's hold repair
     - \-
     - 56,808 router markers in the first iteration, none after the tenth (119 minutes, 42.3 GB); clk_core
       insertion 373.1 ps at SS
     - \-
   * - run U, the repaired RTL (Run U)
     - hold repair on the global routes, then detailed routing; global placement stops at an overflow of
       0.20 after diverging at 0.22
     - -0.3 at detailed placement, -110.4 on the global routes before repair, +4.5 after it
     - -31.9, 0
     - -2.0 func at FF after hold repair on the global routes
     - 0 at global routing
     - \-
     - 18,065 um2 synthesized, 20,279 um2 at detailed placement, 20,753 um2 after repair
   * - run U, detailed routing and ECO (Run U)
     - detailed routing at 8 threads with no cap, started again after the first try was lost with its
       session; the flow's extraction, the ECO's repair sessions; the ECO's routing of the changed nets and
       of the pins whose access points moved
     - -60.8 at SS on the flow's extraction; +1.0 in the ECO's sizing view, 30 cells resized
     - -1.38; 0 in the ECO's sizing view
     - -12.2 func at FF on the extraction, +5.0 after the ECO's 32 hold buffers
     - \-
     - 57,366 router markers in the first iteration, none after the fifteenth (240 minutes, 42.0 GB); 12 pins
       over the slew limit at SS on the extraction
     - \-
   * - run U, fourth build: the ECO's full route and sign-off (Run U)
     - built again from synthesis; detailed routing and later stages at 14 threads; the ECO's incremental
       routing ended out of memory, the whole block routed again, 6 threshold swaps, final database,
       sign-off in both modes at every corner
     - -63.9 at SS in func, signed off (13 endpoints)
     - -0.583
     - -6.4 shift at FF, signed off (12 endpoints)
     - 0 at global routing
     - sign-off's DRC passed; no router marker after 13 iterations of the ECO's full route
     - 20,871 um2 after detailed routing
