Run S: leaf buffers mapped on their own
=======================================

Run Q's sign-off failed setup at SS by 169.9 ps on 3,107 endpoints, and every path at the head of the list
ran from the sorter's leaf load (``leaf_load_count``, ``leaf_load_events``, ``leaf_load_stream``) into the
merge leaves (Run Q routed). Run S is the flow with the leaf buffers mapped apart from the rest of the
netlist, a scan enable tree built by position, and the clock trunk and matching changed after an analysis
of run Q's clock insertion.

Cause
-----

We traced the two worst paths on run Q's routed database, with the cells' positions:

=================================================  =========================================================
path                                               cells along it, x in um
=================================================  =========================================================
``leaf_load_count[2]`` to leaf 5's ``head_item``   sorter 171, ABC buffer 333, repair buffers 327, 237, 98,
(-169.9 ps)                                        AND3 65, repair buffers 66 to 235, leaf 5 at 332
``leaf_load_events[57]`` to leaf 7's               sorter 230, buffers 250, 325, 325, 224, 122, ABC buffer
``half_events[317]`` (-157.1 ps)                   59, buffers 59, 133, 236, leaf 7 at 324
=================================================  =========================================================

Both cross the die three times. In the flat netlist, ABC had mapped the eight leaves as one network. The
AND3 on the first path was a decode of the leaf load that five leaves shared, and the BUFx3 on the second
was one of ABC's fanout buffers, which served loads in the west and the east leaves alike. The placer put
each of them at one end of the span of its loads. The same mapping had also merged the leaves' copies of
the load's first key (``load_first_key``), which the RTL keeps in every leaf so that each node's compare
starts beside it: 26 of the 104 flops were left.

Fix
---

Synthesis keeps the eight leaf buffers as modules through mapping, as it already did for the merge nodes,
and flattens them afterwards with the register names unchanged. Every leaf then decodes the load itself and
has its own fanout buffers, and the 104 key flops stay. The netlist has 21,552 flops (run Q 21,458) and
18,169 um2 of cells (run Q 18,018).

Attempts on the way
-------------------

Removing every synthesis buffer before placement was the other fix considered (the stock flow's
``remove_buffers`` ahead of timing-driven placement). It did not serve:

=========================================================  =================================================
try                                                        result
=========================================================  =================================================
``remove_buffers``, routability- and timing-driven         20,930 buffers removed; the placer kept 6,241
placement                                                  resizer buffers at an overflow of 0.63, then
                                                           diverged (GPL-0307)
``remove_buffers``, routability-driven                     diverged at iteration 270 (HPWL +28% in ten
                                                           iterations)
``remove_buffers``, step limit 1.03                        placed; at detailed placement -128.7 ps, TNS
                                                           -134.3 ns, 5,232 endpoints (run Q -81.1 ps,
                                                           -32.0 ns): electrical repair drove leaf 7's load
                                                           enable (520 loads) through a chain of 19 BUFx12f,
                                                           and the sorter's register stood at x = 56 um
``repair_design -buffer_gain 4.0`` on that placement       the option is deprecated here, and the session
                                                           stopped (EST-0104)
synthesis buffers kept, leaves apart, stock step limit     diverged (GPL-0307)
the same at a step limit of 1.03                           diverged at iteration 670: overflow from 0.153 to
                                                           0.239 and HPWL +20% in twenty iterations
the same at a step limit of 1.02                           overflow still 0.35 after 3,340 iterations, stopped
the same at 1.03, stopping at an overflow of 0.15          placed in 659 iterations; kept
=========================================================  =================================================

The synthesis buffers stay. The fanout trees that ABC builds inside each leaf are local to the leaf, and
the resizer's own repair builds chains on nets of hundreds of loads (leaf 7's enable above).

Scan enable tree
----------------

On run Q, the BUFx12 of each scan chain drove the buffers of all its 45 runs of 32 flops on one net, and
repair left nets of up to 150 um with 18 loads on them: 198 run buffers took 380 to 433 ps of slew at SS
once routed, against 320 ps. The scan stitch now hangs each chain's run buffers from a tree that halves them
by position until a net has at most four loads, 30 BUFx4 a chain.

Clock trees
-----------

An analysis of run Q's clock trees on its extracted wires found two causes of clk_core's 371.9 ps at SS.
Its trunk takes 189 to 213 ps to the column taps, about half of it wire: the trunk is routed wide, but the
extraction rules know one width for M6, so every CKINVDCx20 sits behind about 1.4 kOhm of wire. And all 61
trees carried matching delay buffers, 120 in all, 25.7 to 45.2 ps on each register tree, because the
matching on the global routes started from the trees already padded on the placement's wires. With
CKINVDCx12 in the trunk, run Q's trees reached 356.9 ps at SS (resized in place on the extracted wires).
Run S's trunk takes CKINVDCx12, and the matching on the global routes first takes out the earlier delay
buffers and root sizes.

Stages to hold repair
---------------------

Run S was built from a second checkout with the flow of commit cacb30f, whose placement script differed
only in the comment above the placer's command.

Placement ran at 4 threads and every later stage at 8, each on its own wires at SS (hold at FF):

==================================  =========================  =========================
stage and figure                    run Q                      run S
==================================  =========================  =========================
detailed placement, setup           -81.1 ps, -32.0 ns         +2.6 ps, 0
detailed placement, hold            +15.7 ps                   +17.5 ps
detailed placement, design area     20,297 um2                 20,419 um2
clock trees after repair, setup     -47.9 ps, -6.9 ns          -13.2 ps, -23.5 ps
global routes before repair, setup  -180.9 ps, -66.3 ns        -86.3 ps, -36.4 ns
global routes, clk_core insertion   295.8 to 322.5 ps          287.2 to 318.3 ps
global routes, matching target      \-                         298.2 ps, 85 earlier delay
                                                               buffers taken out
repair on the global routes, setup  -95.7 ps, -5.5 ns          -39.2 ps, -94.4 ps
repair, slew over the limit         78 pins                    14 pins
global routing overflow             0                          0
hold buffers, func at FF            1,078                      1,126
hold buffers, shift at SS and FF    5 and 231                  0 and 137
==================================  =========================  =========================

The stage times at 8 threads were 15.8 minutes for detailed placement, 10.0 for the clock trees, 14.9 for
global routing with the matching, 5.2 for repair and 4.0 for hold repair in func.

Detailed routing
----------------

At 8 threads with jemalloc, from the hold-repaired database:

===========  ===========  ==========  ===========  ================
iteration    run S        time        run Q        run S's mode
===========  ===========  ==========  ===========  ================
0            56,034       28:59       64,493       optimization
1            10,124       25:47       13,784       optimization
2             8,143       20:24       12,158       optimization
3               546       12:09        1,611       optimization
4               158        1:44          729       optimization
5                51        1:05          351       optimization
6                44        2:56          287       guides tiles
7                18        2:12          258       guides tiles
8                18        1:07          219       guides tiles
9                 0        2:01          178       stubborn tiles
===========  ===========  ==========  ===========  ================

The router ended with no marker after ten iterations. The stage took 105.1 minutes with pin access and the
checks (run Q 135.6 minutes and twenty iterations), with a peak of 42.1 GB.

On the extracted wires
----------------------

The flow's extraction of the routed database and its corner reports (``make corners`` with
``FINAL_FROM=detail_route``), before any ECO, against run Q's sign-off of its routed database (its clock
figures from the same corner reports):

===========================  ================================  ==========================================
figure                       run Q, sign-off                   run S, the flow's extraction
===========================  ================================  ==========================================
setup at SS                  -169.9 ps, 3,107 endpoints,       -76.9 ps, 670 endpoints, TNS -9.0 ns
                             TNS -115.3 ns
setup at TT                  +35.0 ps                          +128.8 ps
setup at FF                  +145.2 ps                         +215.5 ps
hold, func, at SS, TT, FF    +23.3, +4.2, -10.5 ps             +28.1, +4.2, -11.3 ps
clk_core insertion           329.1 to 371.9 ps at SS           307.0 to 359.3 ps at SS, 247.4 to 294.3 ps
                                                               at TT, 217.8 to 263.1 ps at FF
clk_div2, clk_div4 at SS     366.9 and 361.6 ps                343.6 and 338.6 ps
clocks' spread at SS         49.9 ps over all three clocks     52.3 ps over all three clocks
slew over 320 ps at SS       235 pins                          17 pins
===========================  ================================  ==========================================

The sign-off command has not run on run S, so its column is the flow's own figures. The failing endpoints at
SS lie in frame control (270), the capture queues (224), the sorter (85), the ingress lanes (46), the egress
(36) and the ring bridge (6), and one in the merge tree. The leaf loads, which headed run Q's list, are gone
from it. The worst path leaves frame control's reset copy (``u_frame_control_reset.u_second``) and reaches
``update_valid[4]`` through ABC's fanout buffers, two resizer wires of 84 and 89 ps and an AND3x1 that
takes 164.9 ps on 6.8 fF at an input slew of 113 ps. Frame control's watermark and grid registers follow at
-66 to -72 ps.

Of the 17 slew misses, 9 are on nets whose driver stands at one end of a row of loads. One is ABC's BUFx4f
after lane 7's ``head_bank[3]`` at x = 274 um, which drives 11 loads from x = 151 to 274 um at 488 ps.
Electrical repair left these nets as they were.

The ECO
-------

The ECO's sizing stage at 8 threads, on the flow's extraction at SS, resized 186 cells and swapped pins on
28, and took setup from -76.9 ps on 670 endpoints to -25.8 ps on 2 (TNS -40.5 ps), the worst at the
sorter's ``first_events[259]``. It leaves 237 nets to route again (run Q 2,690 before threshold swaps kept
their wires). Hold repair at FF then took func from -11.3 to +5.1 ps with 36 hold buffers (411 nets to route
again) and shift from -13.9 to +5.0 ps with 25 (515 nets), against run Q's 9,360 nets in all.

ECO routing
-----------

The first three tries to route the ECO's nets (515, with 3 more added by the tries) stopped in the
router's first or third iteration on a pin of a net that no repair had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sorter.first_events\[236\]$_SDFF_PP0_/SE does not have access point
   [ERROR DRT-1231] Pin u_sorter.input_events\[154\]$_SDFF_PP0_/SI does not have access point
   [ERROR DRT-1231] Pin u_frame_control.scan_terms_previous\[5\]$_SDFFE_PP0P_/SI does not have access point

Each try added the pin's net to the list to route again, and the next stopped on another scan input or scan
enable. None of the three flops had moved, and the nearest changed cell stood 25 um from the first. The
router's own pin access on the ECO's database found a preferred access point on every standard cell pin, with
the same points as on the routed database. The router raises this error when a worker rips up a net near a
marker, finds the pin from the end of a wire, and sees none of its access points inside the worker's window.
The first iteration left 1,149 to 2,146 markers, so many untouched nets were ripped up, and the small scan
pins of SDFHx1 stopped it each time. A fourth try ended with the session.

The ECO's routing now makes one incremental try, and on DRT-1231 removes every signal wire and routes the
whole block again from its global routes, without an iteration cap. The ECO's sizing stage also changed
(below), so run S's ECO ran again from the routed database, with ``ECO_ROUTE=full`` to skip the incremental
try that had failed three times.

Clock trees and slew in the ECO
-------------------------------

On the extracted wires, the tree north_4 read 344.5 to 359.3 ps at SS. It is padded with one delay buffer
(a BUFx2 in LVT, 38.2 ps with its wire), while the latest tree without one read 333.8 ps. The matching on the
global routes had judged it 30 ps short. The ECO now gives a clk_core tree whose latest pin reads over 345 ps
a faster delay buffer, the slowest that brings it to 340 ps:

.. code-block:: text

   [INFO FLW-0114] tree clock_registers_north_4: latest pin 359.3 ps, delay buffer clock_route_delay_62
                   from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL, now 347.5 ps
   [INFO FLW-0114] tree clock_registers_south_4: latest pin 345.5 ps, delay buffer clock_route_delay_29
                   from BUFx2_ASAP7_75t_L to BUFx2_ASAP7_75t_SL, now 339.9 ps

Taking north_4's delay buffer out would have gained about 35 ps. It was not done, because 70 of the tree's
endpoints have less than 40 ps of setup slack, the worst -21.0 ps.

The drivers of the slew misses then take the smallest larger size that brings their loads to 300 ps. Three of
four were sized up (two BUFx3 to BUFx16f and BUFx5, a BUFx2 to BUFx5). The fourth is ABC's buffer after lane
7's ``head_bank[3]``, whose 123 um wire sets the slew: no size brings it under 320 ps, so it stays as it was
(FLW-0116, 492.0 ps).

With these changes, the sizing reached -14.8 ps on two endpoints (TNS -28.8 ps), the worst at the sorter's
``first_events[194]``, against -25.8 ps before. Hold repair at FF added 29 buffers in func and 25 in shift.

The whole block routed again
----------------------------

The ECO's routing of the whole block again from its global routes, at 8 threads with jemalloc:

===========  ==============  ====================
iteration    run S's ECO     run S, first routing
===========  ==============  ====================
0            56,225          56,034
1            10,286          10,124
2             8,320           8,143
3               720             546
4               140             158
5                51              51
6                 8              44
7                 1              18
8                 1              18
9                 0               0
===========  ==============  ====================

It ended with no marker after ten iterations, in 121.6 minutes with pin access and the checks, at a peak of
41.0 GB.

Sign-off of the ECO's database
------------------------------

``make signoff`` on the ECO's database (the flow of commit d29df9f, ``FINAL_FROM=eco``) ended in SIGNOFF FAIL.
Routing, DRC, LVS, IR drop (1.81%), the grid, power and the rest passed. What failed:

- crossings: the scan stitch by position ends the ring clock's chain on ``u_ring_node.ring_out_data[2]``,
  and the entry named run Q's ``ring_out_data[5]``. The entry now covers any ring register, and crossings
  passes on this netlist (``signoff run --only crossings``).
- setup at SS in func: -45.4 ps on 227 of 43,542 endpoints, 2.214 ns in all. The sizing had reached -14.8 ps
  on the first routing's wires. Setup passes at TT (+150.9 ps) and FF.
- slew: 9 pins over 320 ps at every corner and mode, all on the net after lane 7's ``head_bank[3]`` (505.4 ps
  at SS).
- capacitance: ``_142127_/Y`` at 23.18 fF against 23.04 fF at SS (23.38 fF at FF).

Hold passed at every corner (+21.9 ps at SS, +14.4 ps at TT, +4.3 ps at FF). The flow's corner reports gave
clk_core 305.1 to 344.3 ps at SS and 216.2 to 254.6 ps at FF, with a spread of 39.2 ps over all three clocks
at SS.

The flow's extraction had given the same setup figure, so the difference from the sizing's -14.8 ps comes
from the new routes, not from the extraction. The worst path is the sorter's compare from
``input_events[160]`` to ``first_events[194]``, a chain of 27 cells (OA211, MAJ, AO221 and the like), all of
them SLVT already, at 26 to 40 ps each and with 1 to 2 fF on each net.

Threshold swaps on the final routes
-----------------------------------

Since a full reroute moves every wire, a further stage (``eco_swap``) repairs setup on the ECO's own
extraction with threshold swaps only, which change no wire. The resizer's threshold move also sized three
cells up that were already SLVT. Those are left out, since they would need new wires:

.. code-block:: text

   [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
   [INFO RSZ-0094] Found 227 endpoints with setup violations.
       final |       0 |     101 |        0 |      0 |     0 |    +0.0% |  -45.367 |     -468.4 |     -111.5 |      4 | ...
   [INFO FLW-0121] 97 threshold swaps; 3 resized cells left out

Setup at SS is then -45.4 ps on 4 endpoints (TNS -132.6 ps, against 2.214 ns before) in the stage's own
timing on the ECO's extraction, and hold at SS +21.9 ps. The worst path is unchanged.

The first database of this stage failed sign-off's LVS with 273 open nets:

.. code-block:: text

   fail opens: 273 of 143362 nets open: _000475_ (_205702_/A on M1 at 133.245 97.010 um does not reach
   _132415_/A), ...

The resizer crashes in the global router's callback (signal 11) unless the incremental global route listens,
and while it listens, every net on a swapped cell loses its wires. On the ECO's own repair stages this did no
harm, since their detailed route routes such nets from their new global routes, but here nothing routes them
again. The stage now chooses the swaps in one session and lists them, and a second session applies them to
the ECO's database with the router idle. It fails if any signal net is left without wires. In that form it
applied 97 swaps and left every wire in place.

Sign-off on the threshold swaps
-------------------------------

Sign-off ran on that database (``make signoff FINAL_FROM=eco_swap``) and was cut off before it finished, when
the machine was replaced, so its report and logs are lost. The figures below are the items it had printed by
then:

=============================  ==========================================================================
item                           result
=============================  ==========================================================================
passed                         size, design, structure, bench, placement, coverage, equiv, grid, crossings,
                               lvs (7 of 7 items, no open net), gatesim, drc, mutants, parasitics, macros,
                               corners
slack                          open: func setup at SS -45.4 ps on 5 of 43,542 endpoints (TNS -0.1325 ns),
                               the same worst path to ``first_events[194]``
electrical                     open: the same 9 pins over the slew limit (505.4 ps) and ``_142127_/Y`` at
                               23.18 fF at every corner
not reached                    ir, power, routing, clocks, sdc, constrained, exceptions, goals, rtl, and
                               the project's own checks after sign-off
=============================  ==========================================================================

The swaps take setup from 227 failing endpoints to 5 without a wire lost, and change neither electrical
miss. The final database stays the ECO's (``FINAL_FROM=eco``) until a sign-off of the swaps finishes.

Not run or not checked
----------------------

- Sign-off on the threshold-swapped database did not finish (above).
- The project's own checks after sign-off (corner reports, clock checks, scan flush, gate copies, four-state
  simulation) did not run in the sign-off session on the ECO's database; the corner reports ran and are
  quoted above, and the clock checks and views ran afterwards (below). The scan flush, the gate copies and
  the four-state simulations did not run on it.
- The ECO's figures before routing come from the flow's extraction of the first routing, and those after it
  from sign-off and the flow's extraction of the new routes.
- The ECO's repair sessions ran with the earlier comment in ``flow/eco_incremental.tcl``, which now says
  that the incremental route removes the wires of swapped cells' nets. The change is to the comment only, but
  it reruns the ECO stages from the routed database under make.
- The sorter's compare chain and the lane 7 net are open (signoff/pending).

On the ECO's final database, ``make checks`` gave clk_core 343.5 ps of insertion at SS (limit 350) and
38.4 ps of skew, and ``make views check-views`` built the views and matched the Liberty models with the
block's port timing within 0.35 ps at SS, TT and FF (tolerance 2 ps).
