The router's hot window south of the bank row (runs M, P and Q)
================================================================

Run M's detailed routing took almost five hours and was still leaving 321 markers after fifteen
iterations (Merge nodes mapped alone). This record finds where the global routes give the router no room,
whose nets fill that place, what the global router's settings and its second engine do about it, and a
placement fence for frame control (run P) and a bank row one step north (run Q).

Where the horizontal tracks run out
-----------------------------------

``make window-demand`` (scripts/window_demand.tcl) sums each net's horizontal guides on M2, M4 and M6 in
4 um bins, and in one window by the units of the net's pins, with the placement stage's unit rules. A guide
covers each gcell that the global router gave its net, widened at the pins, so a share measures the
routes' demand and can pass 100%. On run M's hold-repaired database (``route_hold.odb``), the ten busiest
bins all lie between x = 180 and 200 um and y = 8 and 28 um, at 104.9 to 111.1% of their horizontal tracks.
That is the band south of the westernmost register files. The vertical layers are far from full there:
over the block, the global router's own report gives M5 7% and M7 2% of their capacity.

Run J's detailed routing left its markers in the same place: of 5,377 after four iterations, 4,347 lay
between x = 150 and 200 um and y = 0 and 40 um.

In the window x = 160 to 200 um, y = 8 to 32 um, the horizontal guides come to 57,297 um on 61,667 um of
tracks (92.9%), and by the units of each net's pins:

=================================================  =========  =====
units of the net's pins                            guides     share
=================================================  =========  =====
the four banks and the late queue                  16,015 um  28.0%
frame control alone                                13,306 um  23.2%
bank 0 alone                                       3,875 um   6.8%
bank 2 alone                                       2,802 um   4.9%
bank 1 alone                                       2,750 um   4.8%
crossbar alone                                     2,094 um   3.7%
crossbar and frame control                         1,407 um   2.5%
=================================================  =========  =====

The first group is 510 nets. Each of the three traced carries one bit of the crossbar's held events
(``event_held``, 512 bits) from a buffer to five loads, one AND-OR gate in each bank's write-data
multiplexer and one in the late queue's, at y = 19 to 23 um between x = 174 and 207 um. Their registers
stand at x = 148 to 154 um for the western lanes. Every bank takes any lane's event, so these nets cross
the bank row's width by design, and this record leaves them alone.

The second group is frame control's own nets. Run M's placement split frame control in two: of its 9,440
cells (with the repair buffers), about 3,600 stood west of x = 60 um, about 5,400 in the band south of the
bank row between x = 100 and 260 um, and fewer than 100 in the east part of its own box (x = 42.8 to
105.4 um). The nets between the two halves run along the band.

Global router settings
----------------------

Each variant routed run M's hold-repaired database afresh with pin access, at 3 or 4 threads, beside other
jobs. With the committed settings the router took 11.7 minutes of global routing, and its final table
shows no overflow.

=============================================================  ================================================
variant                                                        result
=============================================================  ================================================
M2 at 0.50 south of the bank row (x = 140 to 240 um)           overflow left after 30 iterations; the router
                                                               then dropped the trunk's non-default rule from
                                                               two nets and began again; stopped
M2 at 0.55, M4 at 0.15 south; M2 at 0.50 north                 the same, one trunk net; stopped
M2 at 0.40 everywhere, and the above with M4 at 0.20 and 0.10  the same, one trunk net; stopped
-resistance_aware                                              14.2 minutes, no overflow; layer use within
                                                               0.6 points of the committed settings
-use_cugr                                                      37 s of routing; the engine's own overflow
                                                               count 31,747; see below
-use_cugr with no adjustment, and with 0.50 to 0.30            48,676 and 186,540 on the same count
=============================================================  ================================================

So the band has no spare horizontal track for a derating: every version of it left overflow that the
router could not remove. The second engine (CUGR) moves long wires up: its guides put 273 mm on M2 and
398 mm on M6, where the resistance-aware variant's guides, whose layer use is that of the committed
settings, put 658 mm and 186 mm. The flow's global route stage with it, on run M's clock-tree database,
gave setup of -403.1 ps at SS before repair (run M: -204.3 ps) on 1,689,848 um of wire (run M:
1,566,939 um), and wrote no congestion report. Its guides, read into run M's hold-repaired database, left
49,091 markers at 80% of the router's first iteration, where run M's had left 42,879. The try was stopped
there, and the flow keeps its global router.

The flow's overflow check counts the lines of the global router's congestion report, and takes a missing
report as no overflow, since the first router writes none when no overflow is left. The second engine
writes none at all, so the check would pass it without reading anything, and a flow that uses that engine
needs another count.

Frame control fenced (run P)
----------------------------

Run P is run M with frame control fenced in its box (x = 42.8 to 105.4 um, y = 26.3 to 67.2 um) for global
placement only, as the capture queues are, from a copy of the placement stage that is not committed. Frame
control then stood in its box, the sorter moved into the north band at the centre, and the crossbar spread
west along the south band from x = 60 um. Setup at SS before and after each stage's repair:

================================  ======================  ======================
stage                             run M                   run P
================================  ======================  ======================
global placement, before repair   -1,820.3 ps, -1,986 ns  -1,534.7 ps, -3,383 ns
placer's weighted congestion      1.132                   1.152
detailed placement, after repair  -104.6 ps, -11.4 ns     -80.1 ps, -14.6 ns
clock trees, after repair         -148.5 ps, -17.7 ns     -114.0 ps, -41.0 ns
global routing, extra iterations  9, no overflow left     30, overflow left
================================  ======================  ======================

Run P's worst endpoints moved to frame control's first key and watermark registers, which now stand far
from the crossbar that feeds them. At global routing the router could not remove the overflow in its 30
extra iterations, dropped the trunk's non-default rule from one net (GRT-0273) and began again, and the
run was stopped there. Where the overflow lay was not found. Fenced in its box, frame control stands far
from the crossbar, the banks and the sorter that its buses join, which is the likely cause, and the fence
is not kept.

Bank row one step north (run Q)
-------------------------------

The band south of the bank row holds the crossbar and most of frame control, and its windows run at 66 to
88% of their horizontal tracks on run M's global routes, against 77 to 79% in the band north of the row
(x = 160 to 240 um). Run Q moves the row one grid step (2.16 um) north, from a copy of the floorplan
stage that is not committed. A first try, which also had run P's fence, stopped in the clock tree stage
with ``invalid command name "NULL"``. The late queue's read clock pin had as its nearest leaf a net that a
clock gate copy drives, and the stage looks for a buffer's input pin on that leaf's driver, to hang the
pin's own buffer beside it. Run M's nearest leaves happened to be buffers. The clock tree stage now hangs
the buffer on the gate's output in that case. The change makes every kept database of run M stale for
make, which only scratch studies still read.

The second try, with the fix and without the fence, reached its global routes. Setup at SS as for run P,
and the window report on each run's global-route database (windows x = 160 to 200 um, y = 8 to 32 um and
y = 68 to 92 um):

====================================  ======================  ======================
stage                                 run M                   run Q
====================================  ======================  ======================
global placement, before repair       -1,820.3 ps, -1,986 ns  -1,506.7 ps, -2,669 ns
placer's weighted congestion          1.132                   1.105
detailed placement, after repair      -104.6 ps, -11.4 ns     -81.1 ps, -32.0 ns
clock trees, after repair             -148.5 ps, -17.7 ns     -47.9 ps, -6.9 ns
global routes, before repair          -204.3 ps, -100.2 ns    -180.9 ps, -66.3 ns
repair on the global routes           -10.9 ps, -0.18 ns      -95.7 ps, -5.5 ns
global routing, extra iterations      9, no overflow left     7, no overflow left
global route wire                     1,566,939 um            1,546,861 um
window south of the row               88.4%                   80.3%
window north of the row               79.4%                   84.1%
busiest 4 um bin                      104.1%                  99.7%
clock tree stage, global route stage  38.0 min, 20.3 min      11.3 min, 11.6 min
====================================  ======================  ======================

The row's step north takes eight points off the south window and puts five on the north one, and the
busiest bin drops below 100%. Setup on the global routes is 23 ps better than run M's. The clock tree
stage took less than a third of run M's time and the global route stage a little over half, both beside
other jobs. After detailed placement its total negative slack was almost three times run M's, with lane
2's carried_singles register worst, but the clock tree stage's repair more than made that up. On the
global routes the three clocks spread over 39.8 ps (run M 31.5 ps).

Repair on the global routes then left run Q 95.7 ps short at SS on 521 endpoints, worst at the sorter's
first_events registers, where run M was left 10.9 ps short at frame control's closed count. The worst
path was traced on run Q's repaired database (global-route parasitics, func at SS). It runs from
``u_sorter.input_events[225]`` to ``u_sorter.first_events[259]`` through 28 cells, most of them a chain of
MAJx2 carries of the key compare, about 800 ps of logic. Its first net, from an SDFHx4 to three loads
(25.0 fF), takes 60.3 ps of wire, with a slew of 191.6 ps at the first load. The launch register hangs on
the fifth column's tree of the north band and the capture register on the fourth's (trunk taps
``clock_trunk_column_4`` and ``_3``, counted from 0 at the west edge), and at SS the launch
clock arrives 312.6 ps after the edge and the capture clock 247.2 ps, 65.4 ps apart, of which common-path
pessimism removal gives back 18.3 ps. The repair's log shows it held on this endpoint at -95.7 ps from
its 56th pass to its last. The next worst, another of the sorter's compares, was left at -33.3 ps, and
the rest at -28.5 ps or better: merge leaves' next_item, the lanes' entry registers, frame control's
first_key and watermark, and the egress output hold. Grouped by start and end register, run M's failing
endpoints on its repaired global routes were all within 11.0 ps.

So run Q's loss lies not in the band's tracks, as the record first guessed, but at one compare that
crosses a column boundary of the north band's trees, where the two columns' clocks arrive 65.4 ps apart at
SS. That is within the 80 ps skew target, but the compare has no slack to give, and the repair stopped on
it. Run R, below, takes the clock term away and finds the rest of the loss in where the compare stands.
The row's step is not committed.

Run R: the sorter on one column's trees
---------------------------------------

Run R is run Q with one change in a copy of the clock tree stage: every register of the sorter takes the
trees of the column that holds most of them, so that no compare inside the sorter crosses the trunk's
east-west split. The stage counted 1,160 sorter registers over four columns (570 in the fourth from the
west, 358 in the fifth, 216 in the third and 16 in the second) and put them all on the fourth column's
trees. It ran from run Q's detailed placement, at 4 threads beside run Q's router. Setup at SS:

====================================  ======================  ======================
stage                                 run Q                   run R
====================================  ======================  ======================
clock trees, after repair             -47.9 ps, -6.9 ns       -82.6 ps, -15.8 ns
global routes, before repair          -180.9 ps, -66.3 ns     -101.8 ps, -91.8 ns
repair on the global routes           -95.7 ps, -5.5 ns       -57.1 ps, -3.0 ns
failing endpoints after that repair   521                     297
clocks' spread on the global routes   39.8 ps                 51.9 ps
====================================  ======================  ======================

The worst endpoint after repair is still ``u_sorter.first_events[259]``, now from
``u_sorter.input_events[226]``. Both clocks now come from the same column, and the launch and capture
arrivals, less the common-path pessimism, differ by about 11 ps. But the launch register, an SDFHx3,
drives 21.0 fF, its output takes 117.8 ps, its wire 36.9 ps more, and a BUFx2 to five loads 55.4 ps, before
the compare's carry chain starts. The chain stands at x = 137 to 185 um just north of the row. On run M's
repaired global routes, the worst path into the same register starts at ``u_sorter.input_start[1]``,
whose output takes 66.5 ps into 6.5 fF, and meets setup by 9.3 ps; its carry chain stands at x = 55 to
83 um, in the band of the bank row west of the banks. So the two placements put the sorter's compares in
different places, and in runs Q and R the compare's inputs stand far from its chain. The shared column
removes the clock term but widens the clocks' spread by 12 ps, and is not kept.

Not run or not checked
----------------------

- The global router variants were judged by their overflow and layer use only; none was detail-routed to
  the end.
- Run R stopped after hold repair on its global routes and was not detail-routed. Why the placer put runs
  Q and R's sorter compare at x = 137 to 185 um, far from its inputs, was not traced.
- Why run Q's two north-band columns arrive 65.4 ps apart at the sorter, when the tree matching held the
  three clocks' spread to 39.8 ps, was not traced.
- The global route stage now counts the overflowed gcells after the tree matching. Neither that change nor
  the clock tree fix has yet run under make on the main line.
- Run M's global route report holds two gcells at capacity 24 and usage 25 (x = 163.6 to 169.3 um,
  y = 21.7 to 22.2 um), written four minutes before the stage ended, while the stage's own count, right
  after the router, warned of none. Either the tree matching's incremental routes wrote the report, or the
  router wrote it after the count. The stages after it found no overflow. The count should read the report
  at the end of the stage, in the next full run.
- Where run P's global routes overflowed was not found: its congestion report is written only when the
  router ends.
