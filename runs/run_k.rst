Capture queues beside the row, M6 freed, trees matched on the routes (run K)
=============================================================================

Run K is the first pass on the frozen outline after the first full pass (run J). It keeps the RTL of commit
e83dd19 and its synthesis, and changes the floorplan, the power grid, the clock trunk and the back-end
stages. It ran through ``make`` from the floorplan in a build folder of its own, at 8 threads (detailed
routing at 6, beside other work), on the flow of commit bbf6a79.

Causes taken from run J
-----------------------

- Setup: lane 0's capture head to lane 7's head_bank took 898.8 ps of the 888.9 ps period on the extracted
  wires. Every queue head feeds the crossbar's round-robin arbiters, and their grants pop every head in
  the same cycle, so the loop crossed the die twice (runs, First full pass).
- Routing: M6 is one of the three horizontal layers that the bank row's crossings use, and the grid took
  it twice, with 0.288 um straps and with the 1.6 um pads of the M5 to M8 via stacks under every M8 strap.
- DRC: those pads are taller than M6's 640 nm limit (M6.W.2), and the trunk's double-width wires are an
  even multiple of M6's minimum width (M6.W.3). A probe of run J's grid alone, in a 90 x 60 um window
  beside the bank row with layers M5 and up, gave 84 M6.W.2, 29 V5.M6.AUX.2 and 27 V7.M8.AUX.2 markers.
- Clock: the trees were matched on the placement's wires only, and lane 0's capture head was clocked
  103 ps after lane 7's on the extracted wires.
- Slew: 6 pins broke the 320 ps limit on run J's global routes and 1,612 once extracted. On 1,378 sampled
  nets, nets over 6 fF carried 8 to 16% more wire capacitance extracted than on the global routes, and
  short nets less.

Changes
-------

=====================  ===================================================================================
stage                  change
=====================  ===================================================================================
floorplan              M6 straps 0.16 um (was 0.288); new M7 straps, 0.288 um at 5.4 um; M5 joins M6, M6
                       joins M7 (cut pitch 0.078), M7 joins M8 (0.114); no M5 to M8 stacks. The outline
                       is fixed at the frozen size.
place                  the capture queues of lanes 0 to 3 are seeded and fenced west of the bank row, those
                       of lanes 4 to 7 east of it, for global placement only; frame control west of the
                       western queues, the ring bridge east of the eastern ones
cts                    trunk width 0.16 um on M6 and M7 (five times the minimum), SLVT trunk, tree and
                       register file clock cells
global_route           trees matched again on the global routes
route_repair           new stage: the repair of the global route stage, with 20% slew and 10% capacitance
                       margins
route_hold             func at FF, then shift at SS and FF
detail_route           no cap on iterations
=====================  ===================================================================================

Placement
---------

Seeded but not fenced, the placer pulled every queue back into its lane's column, since each lane's entry
bus has four loads a bit in the queue. The median x of the queues' registers, in um:

==========  ======  ======  ======  ======  ======  ======  ======  ======
queue       0       1       2       3       4       5       6       7
==========  ======  ======  ======  ======  ======  ======  ======  ======
seeded      27.7    54.2    82.1    146.0   198.4   248.7   297.1   353.6
fenced      116.6   117.5   140.2   149.6   236.8   250.7   269.5   273.8
==========  ======  ======  ======  ======  ======  ======  ======  ======

With the fences, the loop from any head through the arbiters to any other head spans x = 105 to 286 um,
against 25 to 365 um before.

=====================================  ==================  ==================
figure                                 run J               run K
=====================================  ==================  ==================
global placement, weighted congestion  1.302               1.069
global placement, iterations           1,234               831
detailed placement, setup at SS        -15 ps, -0.015 ns   -9.7 ps, -0.019 ns
cell area after detailed placement     20,197 um2          20,203 um2
=====================================  ==================  ==================

``scripts/net_crossings.tcl`` counts the nets with pins on both sides of a vertical line. Over the bank
row, at x = 176, 188 and 212 um, run K's placement has 2,545, 2,679 and 2,637 such nets, against 2,725,
2,410 and 2,286 in run J's. The capture queues now sit at the row, so the crossings there did not fall.

.. image:: run_k_units.png
   :width: 600

The picture (``make unit-picture`` on the hold stage's database) shows the units, the register files and
the trunk as lines from each trunk cell to its loads.

Clock trees
-----------

The clock tree stage matched the trees on the placement's wires to a mean of 345.3 ps, with 108 delay
buffers. On the global routes the trees were matched again, to 306.3 ps, in 8 rounds with 37 more delay
buffers:

================  =====================  ==================
clock             insertion at SS        spread
================  =====================  ==================
clk_core          270.9 to 322.2 ps      51.3 ps
clk_div2          292.9 to 332.0 ps      39.1 ps
clk_div4          296.0 to 319.1 ps      23.1 ps
all three         \-                     61.1 ps
================  =====================  ==================

These are global route estimates, which give the trunk's wide wires the resistance of a minimum-width wire.
On one register's clock path the trunk took 165.4 ps to its column tap (root 36.6, feed 22.5, centre 33.9,
half 37.8, column 34.6 ps), and the region tree 152.7 ps below it (delay buffer 38.1, region root 20.2,
three tree levels 90.5, wire to the pin 3.9 ps).

Global routing and repair
-------------------------

The global route ended with no overflow after its extra iterations, and so did every incremental route
after it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              948074        596808           62.95%             0 /  0 /  0
    M3             1287733        592654           46.02%             0 /  0 /  0
    M4             1338029        688030           51.42%             0 /  0 /  0
    M5             1072175         68607            6.40%             0 /  0 /  0
    M6              982671        239761           24.40%             0 /  0 /  0
    M7              719017         12052            1.68%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1552695 um

M6 has 982,671 resources, against 916,007 in run J, and M7 719,017 against 815,782. The wire length is 11%
longer than run J's 1,398,988 um, mostly in the lanes' entry buses to the queues.

The first attempt ran the repair in the session that had matched the trees, and ``repair_design`` stopped
with ``[ERROR EST-0104] inconsistent parasitics state``. The repair is now a stage of its own
(``route_repair``), which starts from the matched database. Its result at SS on the global routes:

====================  ===================  ===================
figure                run J                run K
====================  ===================  ===================
setup WNS             -34.0 ps             -50.2 ps
setup TNS             -0.084 ns            -0.103 ns
failing endpoints     \-                   6
hold WNS              22 ps                16.1 ps
cell area             20,808 um2           20,742 um2
====================  ===================  ===================

No path of the capture loop fails. The two worst endpoints are merge nodes' order registers
(``u_merge_tree.gen_pair[3].u_node.b_before_a`` -50.2 ps, ``u_merge_tree.u_root.b_before_a`` -43.7 ps).
Their path is the 13-bit key compare, mapped as a ripple of 30 gates, each 20 to 45 ps at SS, all SLVT
already (below). Hold repair added 1,321 buffers in func at FF, 19 in shift at SS and 243 in shift at FF,
and left every hold slack at +10 ps or more.

The merge nodes' compare
------------------------

ABC maps the flat design as one network. It recovers area on every cone that is shallower than its deepest,
and left each merge node's compare as a ripple carry. Timed on the synthesized netlist alone, without
wires, at SS:

=========================================  ==================  ==================
endpoint                                   flat synthesis      nodes mapped alone
=========================================  ==================  ==================
gen_pair[0].u_node.b_before_a              -367.4 ps           +299.4 ps
gen_pair[3].u_node.b_before_a              -272.8 ps           +299.4 ps
u_root.b_before_a                          -176.3 ps           +177.0 ps
failing register inputs                    35                  25
cell area                                  18,015.2 um2        18,075.8 um2
=========================================  ==================  ==================

Lowering ABC's delay target to 600 ps gave the same netlist, since the platform's speed script has no place
for it, and so did a delay bound on the script's mapping steps. ``flow/synth.tcl`` now keeps the seven merge
nodes as modules through mapping and flattens the netlist after it, so that every name stays as it was.
Run M takes this synthesis (runs, Merge nodes mapped alone).

Power grid
----------

The same probe as above, on run K's grid: no M6.W.2, 4 V5.M6.AUX.2 and 42 V7.M8.AUX.2 markers, and
V6.W.1, V7.W.1 and M7.W.1 markers only where the window cuts vias and straps.

The sign-off's power run of run J puts 8.68 mW in each frame bank and 4.99 mW in the late queue, 39.7 of
the block's 75.6 mW: the register files' typical-only views at the workload, with 2.5 and 1.0 mW added by
the limits. The records had taken the added figures for the whole. We ran OpenROAD's static analysis
(``analyze_power_grid``) by hand with those instance powers, the layer resistances of the sign-off's run
and the M9 straps as the feed. On run J's final database it gave the sign-off's 10.37% on VDD exactly. On
run K's hold stage database, with the grid rebuilt by ``pdngen`` for each variant:

==========================================================  ==============
grid                                                        drop on VDD
==========================================================  ==============
run J                                                       10.37%
run K: M7 0.288 um at 5.4 um, M8 1.6 um at 21.6 um          2.79%
run K with M7 at 2.16 um over the register files             3.19%
run K with M7 and M8 (5.4 um) of their own over them         8.10%
run K with M7 0.544 um                                      2.20%
run K with M8 at 10.8 um                                    1.76%
run K with M7 0.544 um and M8 at 10.8 um                    1.50%
==========================================================  ==============

The powers are run J's, matched by instance name, 73.3 mW of run K's cells. Grids of their own over the
register files cut the core grid's straps there and did worse. Run M takes the last grid. These are
estimates, not sign-off figures.

Detailed routing
----------------

The router ran at 6 threads beside other work, and was stopped after its second iteration, since run M
supersedes run K. Its markers by iteration, against run J's at 8 threads:

=========  ===============  ===============  ==================
iteration  run J            run K            run K, time, peak
=========  ===============  ===============  ==================
0          67,619           75,798           54:46, 40.8 GB
1          19,387           17,233           55:08, 42.2 GB
=========  ===============  ===============  ==================

The first iteration left 48,468 of its markers on M2 (22,215 eolKeepOut, 10,634 shorts), where the global
routes used 63% of the layer, against 59% in run J. Run M keeps a third of M2 at global routing for that
reason. After the second iteration, M2 still held 8,552 markers, M3 3,979 and M4 3,563. At 6 threads the
router's memory still peaked at 42 GB on the 48 GB machine, so nothing else of size can run beside it.

Not run or not checked
----------------------

- Detailed routing to convergence, extraction, the ECO stages and sign-off.
- The level-by-level clock budget on extracted wires, and the clock on the extracted trunk.
- The grid's IR drop as the sign-off judges it.
- Only one placement seed.
