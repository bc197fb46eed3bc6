Run U: the repaired RTL
=======================

Run U lays out the RTL of commit 2765280, which caps a returned credit at the CREDITS value before a beat
sent at the same edge is taken off, and keeps the status snapshot through rst_n behind a flag that the ring
node synchronizes. Every earlier routed database was built from the RTL before it. The run starts from
synthesis with run T's flow and three changes, at 8 threads:

- Repair on the global routes aims at 40 ps of setup margin, since the routed wires took 38 ps of setup
  from the repaired global routes on run S and 109 ps on run T.
- The ECO was to route the whole block again at once, since its incremental try had stopped on DRT-1231 at
  a pin of an untouched net in each of its four runs, after 33 minutes on run T. Since detailed routing
  alone took four hours on this run, the ECO's routing runs with the flow of commit 501d7a4 instead (ECO
  routing, below); the stages before it are the same at both commits.
- Global placement stops at an overflow of 0.20 (below).

Synthesis
---------

Synthesis gave 133,163 cells and 18,065 um2 (run T 135,701 cells, 18,281 um2).

Global placement
----------------

At the step limit of 1.03 and a target overflow of 0.15, the placer diverged on this netlist soon after the
overflow reached 0.198:

.. code-block:: text

      630 |   0.1974 |  8.202729e+05 |   +0.24% |  2.37e-06 |
      640 |   0.2233 |  9.226349e+05 |  +12.48% |  2.87e-06 |
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to
   minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

At a step limit of 1.02 the placer had not passed an overflow of 0.39 after 3,500 iterations, since its
routability passes kept reverting to earlier snapshots, and it was stopped. At 1.03 with a target of 0.20 it
ended at 0.198 after 629 iterations, and detailed placement legalizes the rest. The flow now stops there.

Detailed placement and clock trees
----------------------------------

After detailed placement run U reads -0.3 ps of setup (TNS -0.5 ps) and +21.1 ps of hold on the flow's
estimate, with 20,279 um2 of cells (run T +2.6 ps and +17.1 ps, 20,518 um2). The clock tree stage took 821 s
(run T 1,090 s) and matched clk_core on the placement's wires to 318.8 to 357.0 ps (run T 304.5 to 347.5 ps),
clk_div2 to 301.0 to 350.9 ps and clk_div4 to 329.2 to 355.3 ps, and left -3.2 ps of setup after its repair.

Global routing took 1,177 s (run T 1,043 s) and left no gcell overflowed. With the trees matched on the
global routes, clk_core reads 264.5 to 314.1 ps, clk_div2 257.6 to 315.8 ps and clk_div4 278.7 to 306.0 ps,
and setup at SS -110.4 ps (TNS -31.9 ns) before repair (run T -110.4 ps, -36.8 ns).

Repair on the global routes took 625 s. Its electrical pass found 316 slew and 1 capacitance violations
and buffered 211 nets with 389 buffers. Setup repair, aiming at 40 ps, stopped short of the margin after
1,108 cells were resized (1,017 of them threshold swaps), and left setup at SS at +4.5 ps with no
failing endpoint on the global routes (run T -1.3 ps), with no gcell overflowed:

.. code-block:: text

   [INFO RSZ-0094] Found 2707 endpoints with setup violations.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO FLW-0094] 0 gcells overflowed after repair
   worst slack max 4.48
   tns max 0.00

Hold repair in func at FF found 1,145 endpoints down to -25.3 ps, mostly at the frame banks' write data,
and added 1,011 buffers. The resizer's own table ended at its 10 ps margin, while the slack read after the
incremental routes of the moved cells was -1.96 ps, left for the ECO's hold repair on the routed wires.
Shift at SS needed nothing (+10.8 ps) and shift at FF took 154 buffers (+10.0 ps).

Sign-off's gatesim check, run on its own on run U's synthesized netlist, passed 12 of its 13 items; the
last reads the final database.

Detailed routing
----------------

The first detailed routing was lost unfinished when its session ended, after about three hours and seven
iterations (125 markers). It ran again from the saved hold repair database with the same flow, and the
router gave the same marker counts in the iterations that both reached. It ended with no marker and no
antenna violation after 15 iterations, in 15,101 s for the stage (240 minutes of routing, peak
42.0 GB at 8 threads), with 1,075,919 um of wire and 1,652,424 vias (run S: no marker after ten
iterations and 105 minutes). Its second iteration ran 62 minutes against the first try's 51, while a
probe of pin access shared the machine for 20 minutes:

.. code-block:: text

   iteration  0       1       2      3      4     5     6     7     8     9    10    11    12    13    14
   markers    57,366  11,996  9,447  1,292  564   279   180   123   110   75   44    44    2     2     0
   minutes    51.5    62.1    43.8   21.4   5.0   3.0   3.6   2.9   3.3   4.8  12.2  7.8   14.4  1.0   3.5

Iterations 0 to 3 took three hours. From the tenth on, the few windows with markers ran on about one
thread each, up to 14 minutes an iteration.

ECO repair on the routed wires
------------------------------

Extraction took 286 s. On the extracted wires at SS, before the ECO's repair, setup read -60.8 ps (TNS
-1.379 ns) and hold +23.2 ps, with 12 pins over the slew limit (up to 350.9 ps on ``_225640_/A1``) and no
capacitance violation (run T: -110.2 ps). The ECO gave the two latest trees faster delay buffers:

.. code-block:: text

   [INFO FLW-0114] tree clock_registers_south_3: latest pin 352.4 ps, delay buffer clock_route_delay_54
                   from BUFx2_ASAP7_75t_L to BUFx4f_ASAP7_75t_SL, now 340.8 ps
   [INFO FLW-0114] tree clock_registers_north_4: latest pin 349.4 ps, delay buffer clock_route_delay_60
                   from BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, now 339.3 ps

Setup repair then found 54 endpoints failing, down to -53.6 ps at ``u_frame_control.grid_floor[14]``,
and ended at +0.96 ps with none failing in its own view, after resizing 30 cells (9 up, 21 threshold
swaps) and swapping pins on 9. It found no hold violation at SS. The slew pass sized up three drivers,
and 65 nets lost their wires for the ECO's routing. The stage took 413 s (peak 5.1 GB).

Hold repair at FF on the same extraction found 32 endpoints failing in func, down to -12.2 ps (TNS
-56.1 ps), and added 32 buffers, to +5.0 ps in its view; shift read +5.0 ps and needed none. With the
setup repair's nets, 303 nets lost their wires for the ECO's routing. The two sessions took 377 s and
381 s.

ECO routing
-----------

The ECO's routing now tries to route only the changed nets first (flow/eco.tcl, ACCESS POINTS). Pin
access on the routed database is written to ``detail_route_access.txt`` (505,572 pins, 15 minutes at 6
threads beside the ECO repair), and the ECO's session computes pin access on its own database and
routes again the nets of every pin whose preferred access points differ, besides the repaired nets. A pin
on which the router still stops (DRT-1231) gives every net of its cell to the next try, before the whole
block is routed again (after three tries at commit 501d7a4, six now).

The first try found 172 pins whose preferred access points differ, all on nets that repair had changed,
so it routed the 303 repaired nets. After the router's own pin access and 7 minutes of its first
iteration it stopped on a pin of an untouched net, 30 minutes into the session:

.. code-block:: text

   [INFO FLW-0179] 172 pins with other access points, 0 pins of earlier stops; 303 nets from repair, 303 in all
   [ERROR DRT-1231] Pin u_ring_bridge.snapshot_dropped\[165\]$_DFFE_PP_/SE does not have access point

The comparison of access points therefore does not find such pins on this database. The make file now
keeps the list of stops for the hold repair's database that it was found on, so that the stage, started
again, begins with the pins found before, and allows six tries.

Progress
--------

The second try routed 308 nets, the repaired ones and those of the first pin's cell. It passed the
point of the first stop and had reached 30% of its first iteration with 562 markers and no stop when its
session ended, and it ended with it.

Built again
-----------

The machine was then replaced, and every database of run U was lost with it. Run U was built again from
synthesis with the flow of commit 0b23bbd, at 8 threads, on the new machine. Every figure read so far repeats
the first build's: 18,065 um2 synthesized, setup at SS -110.4 ps on the global routes before repair and +4.48
ps after it with no gcell overflowed, and the router's marker counts through its tenth iteration (below). The
stage times differ with the machine:

.. code-block:: text

   stage                       first build    built again
   detailed placement          n/r            1,053 s
   clock trees                 821 s          736 s
   global routing              1,177 s        1,326 s
   repair on the global routes 625 s          772 s
   hold repair, func at FF     n/r            318 s
   router's first iteration    51.5 min       57.5 min

(n/r: not recorded for the first build.)

The router's marker counts after each of its first ten iterations (57,366, 11,996, 9,447, 1,292, 564, 279,
180, 123, 110 and 75) equal the first build's. Its first nine iterations took 57.5, 61.5, 41.4, 23.0, 5.3,
3.0, 2.8, 2.5 and 3.2 minutes (first build 51.5, 62.1, 43.8, 21.4, 5.0, 3.0, 3.6, 2.9 and 3.3). The stages
before it took two hours, and the first build's last five iterations took 39 minutes more, so the router could
not end inside the session and ended with it, nearly four hours in. The build's databases were lost with
the machine.

Third build
-----------

Run U was built a third time from synthesis, with the flow of commit 0b23bbd (unchanged at commit 99f4b39),
at 8 threads. Synthesis gave 18,065 um2 again, detailed placement read -0.28 ps of setup (TNS -0.51 ps) and
+21.11 ps of hold with 20,279 um2 of cells, repair on the global routes left +4.48 ps with no gcell
overflowed, and hold repair in func at FF read -1.96 ps after the incremental routes, as in both builds
before. The stages before detailed routing took 99 minutes (synthesis 7 minutes).

Detailed routing ended with no marker and no antenna violation after 15 iterations, with 1,075,919 um of
wire and 1,652,424 vias, the first build's figures. Every iteration's marker count equals the first
build's. The stage took 13,004 s (204.7 minutes of routing, peak 42.0 GB), against 15,101 s:

.. code-block:: text

   iteration  0       1       2      3      4     5     6     7     8     9    10    11    12    13    14
   markers    57,366  11,996  9,447  1,292  564   279   180   123   110   75   44    44    2     2     0
   minutes    46.5    51.4    36.4   21.7   4.5   2.7   2.9   2.4   2.3   3.5  9.5   5.3   11.9  0.9   2.7

The design area after routing is 20,871 um2 (55%). Extraction took 256 s. The ECO's repair (446 s) read
the first build's figures on it again: setup at SS -60.8 ps (TNS -1.379 ns) and hold +23.2 ps with 12 pins
over the slew limit, the same faster delay buffers on the two latest trees, 54 endpoints failing, 30 cells
resized and 65 nets to route again. Pin access on the routed database took 686 s. The stages after it (extraction, the ECO's repair and
routing, the threshold swaps, the final database and sign-off) run from this database in the same make call.
The ECO's list of stop pins was seeded with the first build's stop (``snapshot_dropped[165]``, scan enable),
which the make file would otherwise find in its first try.

Fourth build
------------

The machine was replaced again, and the third build's databases were lost with it. Run U was built a fourth
time from synthesis, with the flow of commit 0b23bbd (flow files unchanged at commit 2fbfc36 but for the two
make changes below). Synthesis and the stages before detailed routing ran at 8 threads, and detailed routing
and every stage after it at 14, since the router holds the workers of a whole checkerboard colour at once, so
that its memory follows the die and not the thread count. Every figure up to the ECO's hold repair equals the
first build's, the router's marker count at each iteration too:

.. code-block:: text

   iteration  0       1       2      3      4     5     6     7     8     9    10    11    12    13    14
   markers    57,366  11,996  9,447  1,292  564   279   180   123   110   75   44    44    2     2     0
   minutes    12.3    14.6    11.3   6.2    2.4   1.5   1.7   1.4   1.6   2.5  7.3   4.0   6.0   0.7   1.4

The router's peak was 42.2 GB at 14 threads (42.0 GB at 8), and its memory rose and fell with each colour of
each iteration. The later iterations, with few windows each, also ran faster than on the earlier machines, so
the gain is the machine's as much as the threads'. The stage times:

.. code-block:: text

   stage                          threads  time
   synthesis                      8        under 3 minutes
   floorplan to detailed placement 8       17 minutes, detailed placement 637 s
   clock trees                    8        456 s
   global routing                 8        594 s
   repair on the global routes    8        314 s
   hold repair on the global routes 8      502 s (three sessions)
   detailed routing               14       4,773 s (75.1 minutes of routing)
   extraction                     14       219 s
   pin access on the routed wires 14       265 s, beside the ECO's repair
   ECO repair, setup at SS        14       298 s
   ECO hold repair at FF          14       238 s func, 223 s shift

Synthesis and the first make call ran under ``make -j2``, which ran ORFS's canonicalize and yosys steps side
by side, and the second failed for want of the first's RTLIL. The two steps are now separate calls, and make
-j2 synth gave the same netlist as the plain call.

ECO routing, fourth build
-------------------------

The ECO's first try, with the first build's stop pin seeded, routed 308 nets and stopped after 11 minutes,
between 30% and 40% of its first iteration (562 markers), on the scan enable of another flop that no repair
had touched:

.. code-block:: text

   [ERROR DRT-1231] Pin gen_lane\[4\].u_capture.tail\[0\]\[211\]$_DFFE_PP_/SE does not have access point

The second try routed 313 nets. It passed both stops and went on to 1,683, 214, 182, 97, 83 and 83 markers
after its first six iterations (7.9, 8.5, 0.6, 0.7, 3.8 and 2.6 minutes); the last two were the router's
guides-tiles iterations, which moved no marker. In its seventh iteration, the first of the stubborn-tiles
kind, memory rose with the share of windows done (14.7 GB at 10%, 45.5 GB at 60%), and the kernel ended the
session at 49.0 GB, 34 minutes in. The make file then stopped, since it repeated only tries that ended on
DRT-1231. A try that ends in any other way now goes on to the full route at once (``flow/backend.mk``, ECO
ROUTING).

The detailed routing stage's own stubborn-tiles iterations worked on 44 and 2 markers, and the router's
resident memory, read every 30 seconds, stayed under 14 GB in them. Whether fewer threads would have lowered the peak was not tried, and neither was the incremental try
with more memory; the full route, which the make file gives after the tries, ran instead
(``ECO_ROUTE=full``):

.. code-block:: text

   iteration  0       1       2      3      4     5     6     7     8     9    10    11    12
   markers    57,364  12,021  9,791  1,496  684   293   190   111   84    37   9     4     0
   minutes    13.6    15.3    11.6   6.6    2.4   1.9   1.3   1.3   1.5   7.2   4.7   0.4   0.1

It routed the 141,466 signal nets again and ended with no marker after 13 iterations, in 4,314 s for the
session (peak 42.2 GB), with 1,076,051 um of wire and 1,653,096 vias. The extraction of the new wires took
169 s.

Threshold swaps, fourth build
-----------------------------

On the ECO's extraction at SS, setup read -63.9 ps on 19 endpoints (TNS -0.614 ns), against +0.96 ps in the
ECO's sizing view on the first routing's wires: the full route gave up the routes that the sizing had been
judged on, as on run S. The worst endpoint is frame control's ``grid_floor[30]``. The swaps stage reached
-55.2 ps in its own view only by sizing up 6 cells, which need new wires and are left out; it kept 6
threshold swaps. With those applied, the session that applied them read setup at SS at -63.9 ps still (TNS
-0.583 ns) and hold at SS at +30.5 ps. These are the flow's figures, before sign-off. Run S's swapped
database had read -45.4 ps, so this layout's setup is 18.5 ps worse.

Sign-off, fourth build
----------------------

``make signoff`` on the final database (``FINAL_FROM=eco_swap``, the database from which make builds the
hand-off views), with the sign-off command at 14 jobs, in both modes at every corner:

It ended in 54 minutes:

.. code-block:: text

   SIGNOFF FAIL helston_smt (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
   antenna, rebuilt, levels, record

The checks that passed include gatesim (the bench on the netlist, 24 of 24 items), equiv, mutants,
coverage, faults, crossings, routing, drc, lvs, ir and clocks. The run began with the pending rows of run
S, so its verdict also counts the hold miss, which had no row, and the capacitance row, under which nothing
failed. Run again alone with the rows of ``signoff/pending`` as they now stand (``--only
slack,electrical``, 14 minutes), both checks are OPEN, with every failing item under its row. Slack and
electrical:

=========  ===========================================  ============================================
mode       setup (ps) at SS, TT, FF                     hold (ps) at SS, TT, FF
=========  ===========================================  ============================================
func       -63.9 (13 endpoints), +116.2, +211.6         +30.5, +16.1, +2.7
shift      met at every corner (+5,025.6 at SS)         +21.0, +2.8, -6.4 (12 endpoints)
=========  ===========================================  ============================================

The three worst paths of each mode, corner and check are in ``runs/run_u_worst_paths.txt`` (``make
worst-paths`` on this sign-off's timing reports). The worst setup path runs from frame control's
``lane_enable[6]`` to ``grid_floor[30]``, and its neighbours end at other ``grid_floor`` bits. The hold misses in
shift at FF are input paths of three cells, from ``in_data[236]`` through its input buffer, an AO21 and an
AND2 to lane 3's ``buffer_head[44]``, timed against the port budget of the shift mode. The ECO's hold repair
had read +5.0 ps for shift at FF on the first routing's wires, and the full route replaced those wires.
Two pins read 320.8 ps against the slew limit of 320 ps at SS in both modes; no pin is over its
capacitance limit, so the pending row of run S's capacitance miss was removed. IR drop (static, on the
register files' typical-only power, so an estimate) reads 1.50% on VDD and 1.96% on VSS. The flow's corner
reports (``make corners``) give clk_core 285.8 to 344.1 ps at SS and 206.7 to 256.5 ps at FF, and a spread
over the three clocks of 66.8 ps at SS and 54.9 ps at FF (run S 39.2 and 44.4 ps).

Against run S's signed-off ECO database, setup at SS is 18.5 ps worse (-63.9 ps against -45.4 ps) on fewer
endpoints (13 against 227), the slew miss is smaller (2 pins at 320.8 ps against 9 up to 505.4 ps), the
capacitance miss is gone, and hold at FF in shift is a new miss.

Not run or not checked
----------------------

- The hand-off views (``make views``, ``make check-views``) have not been built from the fourth build's
  final database.
- The project's own checks after the sign-off (clock checks, scan flush, gate copies, four-state
  simulation) were running when this record was written, with no result recorded.
- The ECO's incremental routing was not run to its end on any build, so the layout with the ECO's sizing
  on the first routing's wires, on which setup read +0.96 ps in the sizing's view, has no routed figure.
- The stages from detailed routing on ran at 14 threads and the stages before at 8. From detailed routing
  to the ECO's hold repair every figure equals those of the builds at 8 threads; the ECO's full route, the
  threshold swaps and the sign-off ran at 14 threads only.
- The counts of overflowed gcells after the incremental global routes (FLW-0094 and FLW-0097) and the
  detailed routing stage's check of them read the global router's congestion report, which the router
  writes only when a gcell overflows, so a missing report counts as none. The incremental routes print no
  overflow figure of their own in the logs, so no second reading stands beside it.
- The ECO's setup and hold figures above, before its routing, are the repair's own view on the extraction
  of the first routing, not a timing of new routes.
- In the first build, the stages up to the ECO's repair ran in a checkout of commit cfbd855 and the access
  points and ECO routing in one of commit 501d7a4; the two commits differ only in the ECO's routing files,
  documents and records.
