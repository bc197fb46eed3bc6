Run U: the repaired RTL
=======================

Run U lays out the RTL of commit 2765280, which caps a returned credit at the CREDITS value before a beat
sent at the same edge is taken off, and keeps the status snapshot through rst_n behind a flag that the ring
node synchronizes. Every earlier routed database was built from the RTL before it. The run starts from
synthesis with run T's flow and three changes, at 8 threads:

- Repair on the global routes aims at 40 ps of setup margin, since the routed wires took 38 ps of setup
  from the repaired global routes on run S and 109 ps on run T.
- The ECO routes the whole block again at once. Its incremental try had stopped on DRT-1231 at a pin of an
  untouched net in each of its four runs, after 33 minutes on run T.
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

Progress
--------

Detailed routing started at 8 threads after 1 hour 55 minutes of flow from synthesis, counted from the
restart after the placement change, and was still running when this record was written.

Not run or not checked
----------------------

- Sign-off has not run on run U.
