Run T: carried compare mapped on its own
=========================================

Run S's sign-off with the ECO failed setup at SS by 45.4 ps, and its threshold-swap stage left only the
sorter's carried flags failing, with every cell on their paths SLVT already (Run S). Run S also left one net
over the slew limit and one driver over its capacitance limit. Run T is run S's flow with three changes, one
for each of these misses.

Cause
-----

The two worst paths of run S's sign-off end at ``u_sorter.first_events[194]`` and ``first_events[259]``. Bit
64 of each 65-bit entry is the carried flag of lanes 2 and 3, the sign of the 32-bit difference between the
event's key and the frame's start key (``input_events`` less ``input_start``). The RTL registers both
operands in the sorter's input registers, so the path holds no wire across the die. In the flat netlist ABC
had mapped the difference as a ripple of 27 majority and AO cells. ABC maps the whole design as one network
and recovers area on every cone shallower than its deepest one, as it had done to the merge nodes' key
compares before they were mapped on their own (Merge nodes mapped alone).

Fix
---

The canonical design now moves the eight subtractions and their sign tests (16 cells, counted by the script)
into a module of its own, ``carried_compare``, which synthesis keeps through mapping and flattens after it,
as it does for the merge nodes and the leaf buffers. No register changes its name. The RTL is unchanged.

The synthesized netlists, timed at SS with ideal clocks and no wires, read:

=====================================  ====================  ====================
figure                                 run S                 run T
=====================================  ====================  ====================
``first_events[194]``, setup slack     -372.7 ps             +412.2 ps
worst setup slack                      -381.1 ps             -213.3 ps
cells                                  134,641               135,701
cell area                              18,169 um2            18,281 um2
flops                                  21,552                21,552
=====================================  ====================  ====================

After detailed placement run T reads +2.6 ps of setup and +17.1 ps of hold on the flow's estimate (run S
+2.6 ps and +17.5 ps), with 20,518 um2 of cells (run S 20,419 um2).

Slew and capacitance
--------------------

The net after lane 7's ``head_bank[3]`` kept ABC's buffer beside the flop at x = 274 um through every stage,
with nine of its ten loads at x = 151 to 158 um. On run S's repaired global routes it already read 459 ps at
those loads, so repair on the global routes had not left it clean. The electrical repair runs ahead of setup
repair in that stage, and setup repair and its incremental routes came after it. The same repair, run again
on run S's repaired database, buffered that net and 7 others (14 buffers) and left no pin over the limit. The
stage now ends with that second electrical pass and its incremental route.

The driver ``_142127_`` (NAND2x1p5) read 23.18 fF against its 23.04 fF limit on run S's extraction, and the
ECO had not seen it. Its check of violators (``report_check_types -violators``) omits that pin, while the
verbose report of the worst pin shows it. The ECO now reads the worst pin after each change and takes the
smallest larger size that passes. On run S's ECO database that made ``_142127_`` a NAND2x2, and the worst
pin then had 4.05 fF to spare.

Placement to detailed routing
-----------------------------

Run T was started again from synthesis with the flow of commit 5c02b22 and 8 threads, and its detailed
placement gave the first try's figures to the picosecond. Setup at SS on the flow's estimate after each stage:

================================================  =====================  =====================
figure                                            run S                  run T
================================================  =====================  =====================
detailed placement, setup / hold                  +2.6 / +17.5 ps        +2.6 / +17.1 ps
global routes before repair, WNS / TNS            -86.3 ps / -36.4 ns    -110.4 ps / -36.8 ns
global routes after repair, WNS / TNS             -39.2 ps / -0.1 ns     -1.3 ps / -0.001 ns
global-route overflow                             0                      0
hold after repair, func at FF                     +9.2 ps                +6.3 ps
================================================  =====================  =====================

Repair on the global routes found 373 slew and 2 capacitance violations and buffered 241 nets. The
second electrical pass after setup repair found nothing left to repair in run T. Hold repair added 1,179
buffers in func at FF, 1 in shift at SS and 91 in shift at FF, and left no gcell overflowed.

On the placement's wires the trees matched to 304.5 to 347.5 ps on clk_core, and on the global routes to
279.0 to 318.4 ps (clk_div2 268.2 to 319.5 ps, spread over the three clocks 51.2 ps).

The stages took longer than run S's: clock trees 1,090 s (599 s), global routing 1,043 s (892 s) and repair
577 s (314 s), at 8 threads.

Detailed routing
----------------

The router ended with no marker after its tenth iteration, in 7,152 s at 42.3 GB (run S 6,306 s):

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
   [INFO DRT-0199]   Number of violations = 56808.
   [INFO DRT-0199]   Number of violations = 10240.
   [INFO DRT-0199]   Number of violations = 8160.
   [INFO DRT-0199]   Number of violations = 681.
   [INFO DRT-0199]   Number of violations = 185.
   [INFO DRT-0199]   Number of violations = 41.
   [INFO DRT-0195] Start 6th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 27.

The last three iterations took 3 to 7 minutes each on the last 23 markers (metal spacing, shorts and
end-of-line keep-outs), and the tenth left none.

On the flow's extraction of the routed database, the corner report (``flow/corner_report.tcl``, run by hand
outside make, one corner a session) reads:

======================================  ======================  ======================
figure                                  SS                      FF
======================================  ======================  ======================
setup WNS / TNS                         -110.2 ps / -32.9 ns    +166.0 ps / 0
hold WNS                                +29.0 ps                -14.9 ps
clk_core insertion                      308.6 to 373.1 ps       220.1 to 276.3 ps
clk_div2 insertion                      296.5 to 352.7 ps       213.4 to 256.2 ps
clk_div4 insertion                      320.5 to 347.8 ps       220.9 to 253.8 ps
spread of clk_core with divided clocks  76.6 ps                 62.9 ps
======================================  ======================  ======================

Setup thus lost 109 ps between the repaired global routes and the routed wires (run S 38 ps). The carried
compare no longer appears among the failing paths. Of the 400 worst endpoints of each clock, the failing
ones are 249 of egress's ``out_data`` (worst -7.1 ps), 181 of the capture heads (-25.2 ps), 106 of frame
control's ``watermark`` (-93.5 ps), 65 of its ``first_key`` (-24.1 ps), 116 of the lane buffers and 24 of
``end_terms`` (-110.2 ps).

The worst path runs from ``u_frame_control.open_end[30]`` to ``end_terms[1][27]``:

.. code-block:: text

   356.1 ^ u_frame_control.open_end[30]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
   537.4 v _146003_/Y (BUFx2_ASAP7_75t_L)          fanout 8, 37.3 fF, 180.1 ps slew
   931.8 ^ _146005_/Y (BUFx2_ASAP7_75t_L)          fanout 10, 35.9 fF, 237.8 ps slew
  1245.0 v u_frame_control.end_terms[1][27]$_SDFF_PP0_/D
  1165.3 ^ u_frame_control.end_terms[1][27]$_SDFF_PP0_/CLK (capture edge, 888.9 ps later)
  -110.2   slack (VIOLATED)

Two causes add up on it. The launch flop hangs on ``clock_registers_south_3``, whose tree came out latest
on the routed wires (373.1 ps, against at most 318.4 ps when it was matched on the global routes), while the
capture flop hangs on ``clock_registers_south_4`` at 276.4 ps, so the path loses 80 ps to skew. And two of
ABC's BUFx2 drive 36 to 37 fF each, which costs about 190 ps of the path and which repair on the global
routes did not size up. The watermark path (-93.5 ps) has the same pattern, from the reset synchronizer's
``u_second`` on ``clock_registers_south_2`` through a BUFx3 driving 40 fF with fanout 10.

ECO on the routed database
--------------------------

The ECO gave the three latest trees faster delay buffers (``clock_registers_south_3`` from 373.1 to
360.9 ps) and warned that ``clock_registers_north_3`` is late with no delay buffer ahead of it
(FLW-0113). Its sizing at SS then ended at -39.3 ps on 121 endpoints (TNS -1.69 ns), after 219 cells sized up
and 565 threshold swaps, and 14 pins stayed over the slew limit (up to 334.7 ps) for the slew driver sizing.
Hold repair added 51 buffers in func and 50 in shift, to +5.0 ps at FF in both modes on the flow's timing.
The ECO's incremental routing of 1,081 nets stopped after 1,995 s (40.9 GB) on a pin that it had not
touched, as it had three times on run S:

.. code-block:: text

   [INFO FLW-0105] 1081 nets to route again
   [ERROR DRT-1231] Pin u_egress.beat_event\[467\]$_SDFFE_PP0P_/SE does not have access point

The stage then removed every signal wire and started routing the whole block again, which was lost
unfinished with the machine.

Progress
--------

The first try of run T reached clock tree synthesis and was lost when the machine was replaced. It ran with
the flow of commit 5c02b22. The second try was stopped once after its clock trees and went on from their
database with the threshold swaps as the final stage (commit 36c2d25), which changes no earlier stage. Its
ECO's full routing, threshold swaps and sign-off were lost unfinished when the machine was replaced again,
so run T has no sign-off.

Sign-off's gatesim item, run on its own on run T's synthesized netlist, passed 12 of its 13 items; the last
reads the final database, which did not exist yet.

Not run or not checked
----------------------

- Sign-off has not run on run T. The routed figures above come from the flow's extraction and its corner
  report, not from sign-off's.
- The corner report on the routed database ran outside make, by the same script; the make target reads the
  final database.
- The stage times of run T are longer than run S's at the same thread count. Their cause was not looked
  into.
