Run Q routed: the bank row one grid step north
==============================================

Run Q is the committed flow with the bank row one 2.16 um step of the macros' grid north of the core's
mid-height, the floorplan that is now committed. Its placement, clock trees and global routes are in
the record of the router's hot window (runs, The router's hot window south of the bank row). This
record takes it through detailed routing, at 8 threads, first with the router stopped after ten
iterations (``DETAIL_ROUTE_END_ITER=10``), and then again from the same hold-repaired database with no
cap, and through sign-off of each routed database without the ECO (``FINAL_FROM=detail_route``).

Detailed routing
----------------

Markers left after each iteration, against run M's router, which had the row at mid-height (runs, Merge
nodes mapped alone). Both ran at 8 threads with jemalloc:

===========  ===========  ==========  ===========  ==========
iteration    run Q        time        run M        time
===========  ===========  ==========  ===========  ==========
0            64,493       26:21       67,666       38:33
1            13,784       25:35       16,666       42:45
2            12,158       19:20       14,094       34:26
3             1,611       10:14        3,311       16:32
4               729        2:25        2,041        5:18
5               351        1:23        1,708        4:06
6               287        1:28        1,289        4:11
7               258        1:18        1,201        3:23
8               219        1:39        1,027        5:18
9               178        1:55          900        9:20
===========  ===========  ==========  ===========  ==========

Run M's times were taken beside other jobs and run Q's mostly alone, so the times compare less well
than the markers. The capped stage took 96.9 minutes in all, pin access and the checks included, with a
peak of 43.3 GB. From the fourth iteration on, run M's router kept five times as many markers as run Q's,
and its iterations grew longer while run Q's stayed under two minutes.

The 178 markers left after the tenth iteration all lie between x = 170 and 220 um and y = 20 and 40 um,
south of the bank row, below its two pin channels (x = 170.5 to 182.6 um and 199.3 to 211.4 um) and the
banks between them, 55 of them in the 10 um square at x = 200 to 210 um, y = 20 to 30 um. 64 are on M2, 41 on M4, 39 on M3 and 12 on M1: 66
end-of-line keep-outs, 56 shorts and 28 spacing markers. After the first iteration, the markers were
spread along both bands, with 2,917 of 13,784 in the south band at x = 180 to 220 um and 1,474 in the
north band at x = 160 to 200 um.

The router is deterministic at a fixed thread count: the run with no cap repeated the first ten
iterations marker for marker, and went on:

===========  ===========  ==========  ==========================================
iteration    run Q        time        the router's mode
===========  ===========  ==========  ==========================================
10              110        2:38       optimization
11               71        2:13       optimization
12               20       16:12       guides tiles
13               17        5:28       guides tiles
14               17        5:23       guides tiles
15               17        6:10       guides tiles
16                2        3:38       stubborn tiles
17                2        1:46       optimization
18                2        0:08       guides tiles
19                0        0:57       stubborn tiles
===========  ===========  ==========  ==========================================

The router ended with no marker after twenty iterations. The stage took 135.6 minutes, with a peak of
43.3 GB; the tile iterations ran on one core. This is the first routed database of the project with no
router marker.

Sign-off of the database stopped after ten iterations
-----------------------------------------------------

The capped database went through the finish stage and ``make signoff`` with ``FINAL_FROM=detail_route``
at 4 threads, in a build folder of its own. The sign-off command ran to its verdict (54 minutes), and the
project's own checks after it were stopped once the router with no cap had ended, to give its sign-off
the cores. The verdict::

    SIGNOFF FAIL helston_smt (not signed off): 21 passed; failed: ir, drc; open: routing, lvs, slack,
    electrical

===========  ===========================================================================================
item         result
===========  ===========================================================================================
ir           passes its checks; fails only because the pending row of the first full pass has nothing
             left to cover ("remove the row")
drc          the same: its 63,977 markers, in the 80 sampled windows, lie in 16 rules that stock blocks
             break too, and are not judged
routing      3 of 23 items pass, at the 178 markers the router left
lvs          33 shorts, at the router's markers
slack        func setup -169.9 ps at SS (3,107 endpoints, TNS -115.2 ns), u_sorter.leaf_load_count[2] to
             merge leaf 5's head_item; func hold -10.5 ps at FF (22 endpoints); shift hold -11.0 ps at TT
             and -22.6 ps at FF (126 endpoints), at in_data ports
electrical   234 pins over the 320 ps slew limit at SS (177 at TT, 170 at FF), worst wire1659/A at 745.0 ps;
             most of the rest are scan enable buffers at 380 to 433 ps
===========  ===========================================================================================

Sign-off of the routed database
-------------------------------

The database with no marker went through the finish stage and ``make signoff`` with
``FINAL_FROM=detail_route`` at 8 threads, so without the ECO. The sign-off command's items:

===========  ===========================================================================================
item         result
===========  ===========================================================================================
routing      passes every check of the routes; the item fails only because the first full pass's pending
             row has nothing left to cover
lvs          passes every check; the item fails only because the pending row of the first full pass has
             nothing left to cover (its 190 shorts are gone)
drc          the same: its 64,034 markers, in the 80 sampled windows, lie in 16 rules that stock blocks
             break too, and are not judged
ir           passes: static drop 1.50% on VDD, at bank 3's register file, and 2.02% on VSS, against 3%
             (estimate: the register files' power is the typical-only figure); the item fails only
             because the first full pass's pending row has nothing left to cover
slack        func setup -169.9 ps at SS (3,107 endpoints, TNS -115.3 ns), +35.0 ps at TT, +145.2 ps at FF;
             func hold -10.5 ps at FF (22 endpoints), +4.2 ps at TT, +23.3 ps at SS; shift hold -10.2 ps
             at TT (9 endpoints) and -23.2 ps at FF (133 endpoints), at the in_data ports
electrical   235 pins over the 320 ps slew limit at SS (177 at TT, 170 at FF), worst wire1659/A at 738.3 ps;
             most of the rest are scan enable buffers at 380 to 433 ps
passed       size, design, structure, crossings, equiv, placement, bench, coverage, power, parasitics,
             corners, grid, gatesim, rtl, mutants, macros, exceptions, clocks, constrained, sdc, goals
===========  ===========================================================================================

The lock item was not applicable: the run was made from a second checkout of the same flow files, beside
which the specification's lock does not stand. The worst paths of each mode and corner are in
``run_q_paths.txt`` (``make worst-paths``). Every failing setup path at SS that heads the list runs from
the sorter's leaf loads (leaf_load_count and leaf_load_events) into the merge leaves. The worst leaves
the sorter's register on trunk column 2 and reaches merge leaf 5's head_item on column 6, four columns
east: from the register's output to the leaf's own logic, ten buffers and an AND3 take 0.70 ns of the
0.89 ns period. The sorter stands in the middle of the die and the leaves along both halves of it, so the
leaf loads cross half the die in one core cycle. On the global routes after repair the worst was one of
the sorter's compares, at -95.7 ps; on the extracted wires the leaf loads head the list. The same paths
were not compared between the two.

The picture of the routed database's units, register files and clock trunk is ``run_q_units.png``
(``make unit-picture``), and the clock arrival differences of its extracted layout at SS, TT and FF are
in the table of clock arrival differences (``make clock-differences``): every group's worst difference
lies within 38.6 ps, inside the 80 ps target, at all three corners.

The ECO on the routed database
------------------------------

The ECO stages then ran on the routed database at 4 threads, beside other runs. The first try of the sizing
stage stopped when the incremental global route after repair ended with congestion (GRT-0116). That route now
keeps its overflow and counts it (flow/eco_incremental.tcl), and the second try reported no overflowed gcell.
On the flow's extraction of the routed wires at SS:

================================  ============================================================================
stage                             result
================================  ============================================================================
setup repair by sizing            1,312 cells resized (519 up, 793 threshold swaps), 166 pin swaps; setup from
                                  -169.9 ps on 3,107 endpoints to -83.2 ps on 64, the worst at the sorter's
                                  ``first_events[259]``; 331 s, 5.3 GB
hold repair, func at FF           54 hold buffers; hold from -10.5 to +5.2 ps
hold repair, shift at FF          143 hold buffers; hold from -24.3 to +5.1 ps
ECO routing of 9,360 nets         20,118 markers after the first iteration, 1,497 after the second (41 minutes,
                                  40.4 GB at 4 threads); the third stopped on a scan input without an access
                                  point (DRT-1231, ``u_ring_node.allowance[1]``), after 96.5 minutes
================================  ============================================================================

The stage's second try, which also routes that pin's net again, was stopped after 18 minutes to give the
machine to run S's detailed routing, so the ECO's database and its sign-off do not exist. The ECO's routing
rerouted every net on a resized cell's pins, and at 9,360 nets it cost as much memory as the detailed router
and most of its time. Since the kit's R, L and SL cells differ only in their threshold implant layers, a
threshold swap in place now keeps its wires: run again with that rule, the sizing stage's list fell from
2,690 to 1,286 nets, with the same repair (-83.2 ps on 64 endpoints).

Not run or not checked
----------------------

- The ECO's routing did not finish (above), so the slack and slew misses of the sign-off tables are the
  router's result as it stands.
- The integration views were built from this database (``make views``: GDS, abstract LEF, Liberty models
  at SS, TT and FF, the SDC of each mode and corner, and SPEF), but their check against the block's own
  port timing (``make check-views``) was still running when this record was written.
- The flow's corner report (``make corners``) on the extracted wires: clk_core's insertion is 329.1 to
  371.9 ps at SS over 16,278 clock pins, over the 350 ps target, and 243.5 to 293.0 ps at FF; clk_div2
  reaches 366.9 ps and clk_div4 361.6 ps at SS, within 420 ps. The project's clock check (``make
  checks``) finds clk_core at 317.0 ps at TT and 293.0 ps at FF, its latest sink at SS among the
  crossbar's event_held registers, and every skew within 80 ps (clk_core 49.5 ps, clk_core to clk_div2
  38.6 ps at FF). Its other checks (clock-path slew, utilization, the SLVT share), the scan flush and the
  four-state simulation of the final netlist were still running when this record was written.
- Why the router's tile iterations ran on one core for up to 16 minutes each was not looked into.
