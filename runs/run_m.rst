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
the grid changed in the same run, so the two causes are not separated. Placing run K's netlist on run M's
grid would separate them, and has not been run.
