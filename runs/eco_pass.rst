ECO on the first pass (run J)
=============================

The ECO stages ran for the first time on a routed database, the first full pass's ``detail_route.odb``
and its extracted SPEF. The stages were run by hand, with the same commands as their make recipes, in a
build folder of their own. The routed database was not rebuilt: its stage's script has since moved its
checks into ``flow/route_checks.tcl`` and its constraints have changed (below), so ``make`` would route
it again first.

Constraints
-----------

The first full pass failed one path of the ``path delay`` group in func at SS by 15.6 ps, from
``scan_in[15]`` to the first flop of the ring chain (``u_ring_node.input_data[7]``, on clk_ring). The
port was budgeted on clk_core, so the clk_core to clk_ring bound of one core period held it, and the
port's input delay left 10 ps for the wire. Shift needs about 70 ps of hold buffers on the same pin.
``constraints/test.sdc`` now budgets that port on clk_ring, with half of its period, like the ring ports.
With that, func hold at SS reads -22.8 ps on the pass's wires, on the same port, where the crossing's
hold exception had removed the check before.

First ECO
---------

``flow/eco_repair.tcl`` ran electrical and setup repair at SS on the SPEF, and ``flow/hold_repair.tcl``
hold repair at FF in func and then in shift. The repairs' own counts:

==========================  ===========================================================================
session                     result
==========================  ===========================================================================
setup, SS                   404 buffers on 343 nets for slew, 276 cells resized (186 threshold swaps),
                            69 pin swaps; WNS -135.2 to -5.0 ps in the repair's view; 1,710 nets
hold, func, FF              -21.1 ps on 51 endpoints, 34 hold buffers, +5.4 ps; 1,832 nets
hold, shift, FF             -60.1 ps on 884 endpoints (TNS -18.0 ns), 651 hold buffers, +5.0 ps;
                            4,261 nets
==========================  ===========================================================================

The router stopped twice on a pin that had lost its access point, on nets that repair had not touched::

    [ERROR DRT-1231] Pin u_ring_bridge.snapshot_dropped\[101\]$_SDFFE_PP0P_/SE does not have access point
    [ERROR DRT-1231] Pin gen_lane\[3\].u_lane.buffer_tail\[38\]$_SDFFE_PP0P_/SI does not have access point

The first came 13 minutes into a single iteration, the second in the third iteration. Beside the second
pin, legalization had moved an input buffer (``input163``). The ECO's routing now lists each such pin and
tries again with that pin's net routed again too, four tries at most. The third try routed the 4,261 nets
in four iterations in 57 minutes (peak 40.1 GB)::

    iteration   markers
    0           26,450
    1            6,883
    2            5,970
    3            3,801

The router leaves routed nets alone in its first three iterations, so they only route the removed wires,
and the fourth reroutes around the markers. 3,816 markers were left, against 5,377 before.

On the extracted wires, setup at SS fell to -490.7 ps (TNS -337.2 ns), and the slew report put pins at up
to 1,030 ps. The repair had no parasitics for the nets that it created, since the session had read only
the SPEF, so each new buffer looked unloaded. It put the smallest cells, HB1xp67 among them, on wires of
up to 46 fF::

    wire5303/Y  (HB1xp67_ASAP7_75t_L)  net5286  wire 45.38 fF, to two loads 110 um away
    load_slew5448/Y (HB1xp67_ASAP7_75t_L)  36.6 fF, slew 710.9 ps

Fixes and the second ECO
------------------------

Loading the placement's estimate under the SPEF let repair estimate its new nets, but setup repair then
stopped in the global router (GRT-0703), and with the global routes' estimate, repair stopped on a net
whose guides reach 1 of its 10 pins (RSZ-0074). The detailed router trims the guides, so the global
routes of a routed database can't serve as the repair's estimate. With the incremental router left out
during repair, the resizer crashed in the router's callback (signal 11).

The ECO's setup repair now sizes, swaps thresholds and swaps pins only, and adds no buffer, and its
electrical repair is left out. Slew must be met before detailed routing. Hold repair inserts buffers
beside their loads, where the new nets are short.

The second ECO's repairs, on the same routed database and SPEF:

==========================  ===========================================================================
session                     result
==========================  ===========================================================================
setup, SS                   372 cells resized (144 up, 228 threshold swaps), 81 pin swaps, no buffer;
                            WNS -135.2 to -15.2 ps (2 endpoints, TNS -29.7 ps) in the repair's view;
                            one hold buffer at SS; 861 nets
hold, func, FF              -9.1 ps on 51 endpoints (TNS -96.7 ps), 34 hold buffers, +5.2 ps; 984 nets
hold, shift, FF             -60.1 ps on 883 endpoints (TNS -18.1 ns), 650 hold buffers (+0.3% of cell
                            area), +5.0 ps; 3,413 nets
==========================  ===========================================================================

The worst paths of the first full pass, from lane 0's capture head to lane 7's, close by sizing on the
same wires, so they need no register stage, and the RTL is frozen (README, Status). The worst path left
in the repair's view runs into a merge node's comparison register
(``u_merge_tree.gen_pair[0].u_node.b_before_a``).

The ECO's routing took the 3,413 nets in one try, with the two pins above listed from the start. The
markers fell from 14,319 and 5,851 to 5,526 in the first three iterations and to 4,013 in the fourth, and
the stage counted 4,027 (peak 40.1 GB). The flow's extraction of the result, at SS:

==========================  ====================  ====================  ====================
figure                      first full pass       first ECO             second ECO
==========================  ====================  ====================  ====================
setup WNS                   -135.2 ps             -490.7 ps             -108.3 ps
setup TNS                   -76.0 ns              -337.2 ns             -21.4 ns
hold WNS                    +13.7 ps              +27.8 ps              +26.4 ps
slew, cap, fanout misses    1,612, to 495 ps      840, to 1,030 ps      1,617, to 434 ps
router markers              5,377                 3,816                 4,027
==========================  ====================  ====================  ====================

Setup is 93 ps worse than the repair's view. The nets on the resized cells were routed again, and the
repair had judged them on the old wires. The hold repair's view was not checked at FF on the new wires.

Not run or not checked
----------------------

- A sign-off run on either ECO's result. The figures above are the repairs' own and the flow's
  extraction, and ``runs/signoff.csv`` still holds the first full pass's.
- The second ECO's result at FF, its worst paths, and its final views and GDS.
- Electrical repair on the routed database. The first full pass's 1,612 pins over the slew limit at SS
  remain, and they must be met before detailed routing.
- The ECO's stages through ``make``. They ran by hand on the first pass's database, and the retry of the
  ECO's routing was checked in the make recipe only with a stand-in for the router, which stopped on an
  error other than DRT-1231 and after its fourth try.
- A clock tree balanced on routed parasitics, and the 350 ps insertion target.
