Placement regions
=================

Run G's worst paths were 8 to 12 cells with two to five repeaters each, because wirelength-driven global
placement spread the cells of one unit along the block (Placed timing, Diagnosis). These runs keep each unit
together at global placement with a box per unit from the floorplan, on run G's netlist and scan-swapped
database. The placement stage is the plain one with the seeds ahead of global placement, and the later
stages (scan stitch, detailed placement with its repair) are run G's, unchanged.

- Run H starts global placement from seed positions: every cell of a unit at a random point of its
  unit's box, and the banks, the late queue and the clock and tree resets in the band of the bank row. The
  placer is then free to move every cell, so the boxes act as soft regions.
- Two runs with fences (``dbRegion`` with a group per unit) were stopped at global placement, see below.

Units and boxes
---------------

The synthesized netlist is flat. Registers keep their RTL names, and the logic cells are anonymous, so a
logic cell joins the unit of the nearest register that it feeds, or the unit that drives it when it feeds no
register. Each reset copy and each lane's clock gate goes with its unit, except the merge tree's reset copy,
which serves both halves and the root. Each box is sized from its unit's cell area at 57%, counted as the
placer counts it (about one site more per cell than the master's area, 20,107 um2 in all against 18,146 um2
of masters). The tree halves take what is left of their sides, 56.3% full in the west and 52.1% in the east.

==============  ==========================================================  ==========  ============
unit            box (x, y in um)                                            cells       area counted
==============  ==========================================================  ==========  ============
lanes 0 to 7    column under the lane's pins, from the south edge to about  about       976 to
                36.5 (lanes 2 and 5 are 6 um narrower and reach about 42)   6,200 to    992 um2
                                                                            6,500
lanes 3 and 4   column to 21.9, and the strip beside the bank row to 51.0   6,377 and   983 and
                                                                            6,414       984 um2
crossbar        under the bank row, 160.6 to 228.7 by 21.9 to 31.3          1,841       368 um2
sorter          north of the bank row, 125.4 to 263.7 by 67.2 to 78.3       5,107       871 um2
root, egress    above the sorter to the north edge                          9,977       1,554 um2
frame control   above lanes 1 and 2, 49.8 to 140.2, up to 67.2              9,024       1,456 um2
ring bridge     above lanes 5 and 6, 248.9 to 326.2, up to 67.2             8,533       1,211 um2
tree, west      leaves 0 to 3, level-4 nodes 0 and 1, level-2 node 0, in    20,458      2,997 um2
                north band west of the sorter, and west of frame control
tree, east      leaves 4 to 7 and their nodes, mirrored                     20,225      2,973 um2
==============  ==========================================================  ==========  ============

Fences
------

In this OpenROAD the global placer keeps every cell outside a group out of every region, whatever the
region's type: with ``INCLUSIVE`` regions the top level was given only the core outside them. The
legalizer's source does the same, which was not run here. Repair buffers and the scan enable tree join no
group, so regions kept to detailed placement would push them out of the units.

- With fences for the lanes, crossbar, sorter, egress and tree halves only, frame control and the ring
  bridge were left the fragments between the fences and scattered over them. Frame control's own paths read
  -2,342 ps at global placement against -274 ps in run G, and the placer's estimate rose to about 8% of
  tiles overflowed, with 18% routability inflation.
- With fences for every unit but the banks, the late queue and the resets, the first routability pass
  found 14.9% of tiles overflowed and the second 20.9%, and the placer stopped::

      [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step
      length (Inf or NaN).

Seed positions give the placer the arrangement without the walls, and it moves cells across box edges where
the nets between units need it. Most units stay in their boxes. The sorter ended beside and above the bank
row's east end, and the crossbar around its west end.

What the tools said
-------------------

Run H::

    [INFO GPL-0042] Number of overflowed tiles: 2308 (1.96%)
    [INFO GPL-1005] Routability final weighted congestion: 1.2799
    [INFO RSZ-0038] Inserted 2677 buffers in 1316 nets.
    legalized HPWL          990838.7 u
    [INFO RSZ-0094] Found 5178 endpoints with setup violations.
    [INFO RSZ-0051] Resized 1294 instances: 217 up, 0 up match, 0 down, 1077 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    Design area 20146 um^2 54% utilization.
    worst slack max -377.63
    worst slack min 20.31
    tns max -474964.06

Run G against run H. Global routing is a check only, with ``-allow_congestion`` and 5 extra
iterations on the detailed placement, at the flow's layer adjustments:

========================================  ====================  ====================
figure                                    run G                 run H
========================================  ====================  ====================
WNS, global placement (no repair)         -1,971 ps             -1,539 ps
TNS, global placement                     -3,973 ns             -2,951 ns
placer overflow, last pass                2.55% of tiles        1.96% of tiles
HPWL, global placement                    1,503,902 um          916,994 um
buffers from electrical repair            3,282                 2,677
WNS after electrical repair               -1,023 ps             -798 ps
failing endpoints before setup repair     9,591                 5,178
WNS, detailed placement                   -414 ps               -378 ps
TNS, detailed placement                   -840 ns               -475 ns
hold, ideal clocks                        +15.3 ps              +20.3 ps
cell area, utilization                    20,209 um2, 54%       20,146 um2, 54%
global route overflow                     73,971                9,465
global route wirelength                   2,305,157 um          1,520,391 um
global placement                          322 s, 8 threads      185 s, 4 threads
scan stitch                               24 s, 8 threads       20 s, 4 threads
detailed placement                        1,126 s, 8 threads    1,007 s, 4 threads
global route check                        369 s, 4 threads      187 s, 4 threads
========================================  ====================  ====================

Worst slack by the units at either end of a path (ps), over every path group, after setup repair:

=====================================  =======  =============
start unit, end unit                   run G    run H
=====================================  =======  =============
ring bridge, frame control             -414     -378
sorter, merge tree                     -388     -322
merge tree, merge tree                 -382     -243
crossbar, crossbar                     -380     -152
merge tree root, egress                -375     met
lanes, lanes                           -363     -322
reset copies, lanes                    -359     -107
lanes, frame control                   -350     -226
sorter, sorter                         -349     -314
merge tree, merge tree root            -337     -243
merge tree root, merge tree root       -277     met
port hold, egress                      -271     met
reset copies, merge tree               -271     -183
frame control, frame control           -249     -22
egress, egress                         -242     met
ring bridge, egress                    met      -257
lanes, crossbar                        -63      -112
reset copies, merge tree root          -66      -112
=====================================  =======  =============

Cause and remaining paths
-------------------------

- Units that stay in their boxes lose their long internal wires. The root, egress and port hold paths now
  meet, frame control's own paths are within 22 ps, and the crossbar's improve by 228 ps. Wirelength falls by
  a third, so both the placer's and the router's congestion fall too.
- The worst path is still the ring bridge's ``cfg_enable`` through frame control's closing logic to
  ``frames_closed``, with eight repeaters on the way from the ring bridge in the east to frame control in the
  west. The paths between the ring bridge and the egress are new, for the same distance.
- The sorter to merge tree and lane to lane paths improve least. The sorter feeds all eight leaves from one
  place, and lane 0 drifted north of lane 1 (its paths in clk_div2 end with five ``wire`` buffers).
- The merge tree's reset copy stays between the halves, and its paths reach -183 ps. Copies per half
  remain a next step, and so does a box for the ring bridge nearer frame control.

Placed timing at SS is still 334 ps from the target of -44 ps.

Not checked
-----------

- Only one seed was run. The seed positions are random, with a fixed seed, and another seed or box density
  was not tried.
- Placement check, supply check and the shift-mode constraint check pass on the detailed placement. Clock
  trees, hold repair, routing beyond the global congestion check, and sign-off were not run, and the merge
  loop table (Placed timing) was not read again.
- The fenced runs were not taken to detailed placement.
