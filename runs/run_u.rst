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

Progress
--------

Run U was still running when this record was written.

Not run or not checked
----------------------

- Sign-off has not run on run U.
