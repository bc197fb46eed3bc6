Merge nodes mapped alone (run M)
================================

Run M follows run K (runs, Capture queues beside the row) with three changes from its findings, on the flow
of commit 2ed21c7, through ``make`` from synthesis at 8 threads:

- synthesis maps the seven merge nodes alone and flattens the netlist after mapping (``flow/synth.tcl``);
- the grid's M7 straps are 0.544 um wide and its M8 straps stand at 10.8 um;
- global routing keeps a third of M2 (0.35 in place of 0.20).

Synthesis
---------

The netlist is flat again, with the same register names, and has 18,017.98 um2 of cells and register files
against 18,015.19 um2. Timed alone at SS without wires, every merge node's order register now passes
(+147.5 to +306.0 ps, against -176.3 to -367.4 ps), 25 register inputs fail against 35, and the failing
slack sums to -2.90 ns against -4.46 ns. The worst inputs are now the sorter's first events (-350.2 ps,
-303.1 before) and the crossbar's late-queue drop counter (-291.6 ps, as before).

Placement
---------

=====================================  ==================  ==================
figure                                 run K               run M
=====================================  ==================  ==================
global placement, weighted congestion  1.069               1.132
detailed placement, setup at SS        -9.7 ps, -0.019 ns  -104.6 ps, -11.4 ns
cell area after detailed placement     20,203 um2          20,260 um2
=====================================  ==================  ==================

The capture queues stand where they stood in run K. Placement got worse, not better: the worst endpoints
are frame control's grid floor registers (-104.6 ps), its close count and open end, the root's order
register (-54.2 ps, on the placement's wires), two leaves' half registers and lane 4's queue head. We have
not yet found why. The synthesis changed the mapping of the whole design, not only the merge nodes', and
the grid changed in the same run. To separate the two, run K's netlist was placed on run M's grid by the
same stage scripts (run Kg):

===========================================  ===========  ===========  ===========
figure                                       run K        run Kg       run M
===========================================  ===========  ===========  ===========
netlist                                      flat         flat         nodes alone
grid, M7 width and M8 pitch (um)             0.288, 21.6  0.544, 10.8  0.544, 10.8
global placement, weighted congestion        1.069        1.095        1.132
global placement, setup at SS before repair  -978 ps      -1,447 ps    -1,820 ps
===========================================  ===========  ===========  ===========

The wider M7 straps take vertical tracks that the placer's congestion estimate counts, and each change
accounts for part of the loss before repair. The setup before repair is that of a global placement with no
electrical repair and is only a rough guide. After the first setup repair pass of detailed placement, the
worst slack at SS was -107.0 ps in run K, -75.2 ps in run Kg and -294.2 ps in run M. That pass is not where
the netlists are judged, though. Run M's repair on the global routes (below) ended at -10.9 ps, against
run K's -50.2 ps on the merge nodes' compare, so the merge nodes stay mapped alone. Run Kg was stopped
during its detailed placement, and its netlist was placed once more by ``make`` (run N) and stopped there
too, since the router needed the memory. Neither reached global routing.

Global routing
--------------

With a third of M2 kept back, the global route had no overflow, and its M2 demand fell from run K's 596,808
to 502,056, while M4 rose from 51% to 56% and M6 from 24% to 34%::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              752997        502056           66.67%             0 /  0 /  0
    M3             1287733        550176           42.72%             0 /  0 /  0
    M4             1338029        754313           56.37%             0 /  0 /  0
    M5             1072175         72208            6.73%             0 /  0 /  0
    M6              982671        329623           33.54%             0 /  0 /  0
    M7              644234         11971            1.86%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1566939 um

The trees were matched on these routes to a target of 308.3 ps in six rounds (45 delay buffers). At SS,
on the global routes, clk_core's registers are clocked 295.9 to 325.3 ps after the port, clk_div2's 293.8
to 318.5 ps and clk_div4's 301.6 to 322.7 ps, 31.5 ps apart in all, and the worst clock pin slew is 51.8 ps.

Repair on the global routes
---------------------------

The stage starts with 729 slew and one capacitance violations, which repair_design mends with 801 buffers
on 442 nets. The worst setup slack at SS is -204.3 ps at the start and -121.8 ps after that, and setup
repair takes it to -10.9 ps::

       Iter | Removed | Resized | Inserted | Cloned |  Pin  |    WNS   |   StTNS   |  EnTNS   |  Viol
         0* |       0 |       0 |        0 |      0 |     0 | -121.818 |  -10009.4 | -63674.6 |  2294
      final |       6 |     772 |        5 |      0 |     9 |  -10.926 |    -115.1 |   -178.0 |    59

The worst of the 59 endpoints left is frame control's closed count. Hold repair before detailed routing
then put in 1,174 buffers in func at FF (worst -27.7 ps before), one in shift at SS and 122 in shift at FF,
and left +7.2, +23.3 and +10.0 ps. No gcell overflowed after any of the four sessions, and no antenna
violation was found.

=====================================  ===========================  ===========================
figure at SS, global routes            run K                        run M
=====================================  ===========================  ===========================
setup after repair                     -50.2 ps, -0.103 ns, 6       -10.9 ps, -0.178 ns, 59
worst endpoint                         merge node's order register  frame control's closed count
hold buffers (func FF, shift SS, FF)   1,321, 19, 243               1,174, 1, 122
=====================================  ===========================  ===========================

After hold repair, the same global routes give -14.5 ps and -0.211 ns at SS, so hold repair cost 3.5 ps.
The worst endpoints are frame control's closed count and grid floor registers, and merge leaves 6 and 3
follow at -5.3 and -5.2 ps.

Detailed routing
----------------

The router started from this database at 8 threads, with no iteration cap. The first three iterations
rip up every net and the later ones work around the markers::

    iteration   markers   time      peak
    0           67,666    38:33     41.2 GB
    1           16,666    42:45     42.6 GB
    2           14,094    34:26     42.6 GB
    3            3,311    16:32
    4            2,041     5:18
    5            1,708     4:06
    6            1,289     4:11
    7            1,201     3:23
    8            1,027     5:18
    9              900     9:20
    10             668    12:02
    11             418    17:20
    12             385    23:50
    13             349    24:43
    14             321    38:50

Against run J, the first iterations left about as many markers (67,619 and 19,387) and the third 17%
fewer. Of the first iteration's markers, 41,000 were on M2, most of them end-of-line keep-outs and shorts.
By the eighth iteration 1,201 were left, 554 of them on M2, 238 on M3 and 256 on M4, and 76 M1 spacing
markers at the cells' pins. The later iterations use less than two of the eight threads, since the
markers left lie in few regions, and so take longer each: the thirteenth and fourteenth took 24 minutes
each, on about 1.2 cores, and cut the markers by only 8 to 9%. Of the 349 left after the fourteenth, 158
are on M2, 55 on M3, 68 on M4 and 46 are M1 spacing markers at the cells' pins. The fifteenth
iteration left 321 and ran on a single core for 39 minutes, beside CI and three global routing sessions,
and its M1 spacing markers rose from 46 to 50. The router was still running when this record was written. It could not finish before the end of the session, which ends its
processes, and the router writes its routes only when it stops.

We tried once whether a stopped router can take up its work from a saved database, on run J's routed
database at 6 threads with five iterations. It read the routes, but its first iteration reached 41.1 GB,
like a fresh start, and it stopped after 18 minutes on a scan flop's SE pin that had no access point
(DRT-1231, ``u_ring_bridge.snapshot_dropped[101]``). A saved database is therefore no cheap way to resume.
The router now writes its markers after each iteration (``-drc_report_iter_step 1``), so the next run
shows where the last markers lie even if it is stopped.

Stage times
-----------

Each OpenROAD session's wall time and peak resident memory, from ``logs/stage_times.txt``, at 8 threads
(legalization, which CI also runs, at 2). Each stage is followed by a short session of 13 to 25 s that
checks the other mode's constraints on its database, and the total includes those and the floorplan
check:

==========================  ==========  ===========
stage                       wall time   peak memory
==========================  ==========  ===========
floorplan                   2.2 min     2.2 GB
scan_swap                   2.0 min     2.1 GB
place                       3.1 min     2.1 GB
scan_stitch                 0.6 min     1.3 GB
legalize                    3.1 min     2.3 GB
detail_place                30.8 min    2.8 GB
cts                         38.0 min    3.5 GB
global_route                20.3 min    5.1 GB
route_repair                8.9 min     4.1 GB
route_hold, three sessions  12.6 min    4.1 GB
total to the router         2 h 06 min
==========================  ==========  ===========

Synthesis is not timed there. The router had run for almost five hours at this stop (fifteen iterations,
281 minutes, after 9 minutes of set-up and pin access), so a clean ``make signoff`` takes well over six
hours as the flow stands, and the router's tail is the first thing to make faster.

Not run or not checked
----------------------

- The end of detailed routing, extraction, the ECO and sign-off.
