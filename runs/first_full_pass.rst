First full pass (run J)
=======================

Run J's hold stage database (First routed pass) is taken through detailed routing, extraction, fill and
GDS, and the sign-off command runs in both modes on the streamed layout. The pass ran with
``FINAL_FROM=detail_route``, so the final views come from the routed database as the router left it
and the ECO stage was not run. The design is far from clean, and every miss below stands in
``signoff/pending``.

Detailed routing memory
-----------------------

The first attempt at 8 threads was ended by the kernel in the router's second iteration::

    Out of memory: Killed process (openroad.bin) total-vm:46107324kB, anon-rss:45084504kB

The router builds the workers of one checkerboard colour together, about 600 on this die, and their
memory peaks while that colour runs. glibc's allocator kept the freed memory in its arenas, so the
resident size only grew (30.8 GB at 30% of the first iteration, 41.1 GB at its end). A fixed mmap
threshold of 128 kB changed little (29.2 GB at 30%), and two arenas made pin access more than four times
slower. With jemalloc the resident size falls back after each colour (23.5 GB at 20%, 9.5 GB at 30%).

==========================  =====================  =====================
allocator                   first iteration        resident at 30%
==========================  =====================  =====================
glibc, default              31 min 30 s            30.8 GB
glibc, mmap from 128 kB     not finished           29.2 GB
jemalloc                    27 min 16 s            9.5 GB
==========================  =====================  =====================

The stage now runs under jemalloc (``LD_PRELOAD`` of Debian's ``libjemalloc2``). The peaks of a colour
remain: 39.9 GB in the first iteration and 41.0 GB in the second, on a 48 GB machine, so nothing else
large can run beside it. Under jemalloc, two sessions that had read the constraints crashed with signal
11, one in ``grt::have_routes`` and one in the router's reading of the access points
(``odb::dbAccessPoint::getVias``). The router does not use the constraints, so the routing sessions no
longer read them, and the stage counts the nets without guides in the database in place of
``grt::have_routes``. That check fails on the clock tree database (138,976 nets without a global route).

Detailed routing
----------------

The router stops after its fourth iteration (``-droute_end_iter 3``, which counts from 0). The first
three iterations rip up every net, the fourth only those with markers::

    iteration   markers   time      peak
    0           67,619    27:16     39.9 GB
    1           19,387    29:47     41.0 GB
    2           17,079    27:12     41.0 GB
    3            5,377    17:59     41.0 GB

The 5,377 markers left are spread over M2 (1,843), M3 (1,046), M4 (1,229) and M5 (520), most of them
eolKeepOut, shorts and spacing. The first iteration had 39,410 on M2 alone. The sign-off's DRC puts the
worst of them between x = 153 and 171 um, beside the westernmost bank, where global routing needed
nearly every horizontal track (Routing congestion). The router found no antenna violation. Wire length is
1,155,676 um and there are 1,737,667 vias, most on M4 (412,436 um) and M3 (294,968 um). M5 and M7 carry
only 46,690 and 8,718 um.

Extracted timing
----------------

``flow/extract.tcl`` and the corner reports, on the routed database, one corner a session:

==========================  ====================  ====================
figure                      SS                    FF
==========================  ====================  ====================
setup WNS                   -135.2 ps             +136.9 ps
setup TNS                   -76.0 ns              0
hold WNS                    +13.7 ps              -9.1 ps
clk_core insertion          384.4 to 450.3 ps     272.9 to 340.9 ps
clk_div2 insertion          382.9 to 453.9 ps     269.0 to 336.7 ps
clk_div4 insertion          378.8 to 429.5 ps     264.0 to 314.8 ps
clk_core with divided       75.1 ps spread        76.9 ps spread
==========================  ====================  ====================

The extracted wires are slower than the global routes' estimate on both the data and the clock. Setup
fell from -34.0 ps to -135.2 ps, and clk_core insertion rose from 404.2 to 450.3 ps. The worst paths run
from lane 0's capture head to lane 7's and to frame control's first key and watermark registers, from
the west end of the die to the east. The trunk takes 252.7 ps to lane 7's column tap at SS (root 24.6,
feed 37.1, centre 73.3, east half 54.9, column 53.2 ps), and the tree matching of the clock tree stage,
done on the placement's wires, left delay buffers and downsized region roots that no longer match.
1,612 pins break the 320 ps slew limit at SS, the worst 494.9 ps.

The layout picture shows M3 to M7 (``scripts/layout_picture.py``, layers M3 to M7):

.. image:: routed.png
   :width: 800

Sign-off
--------

``make signoff FINAL_FROM=detail_route`` ran ``signoff run --record`` on the streamed layout, in both
modes at SS, TT and FF. The layout came from the flow that commit a832344 lands, before its routing
checks moved into ``flow/route_checks.tcl``, and the sign-off configuration was that of commit 82eaa6c.
The bench's fix below was made while the run was going, after its bench check. Its results, and the
changes that followed:

===========  ===========================================================================================
check        result
===========  ===========================================================================================
gatesim      0 of 24 runs passed: each failed at 13 ns on ``ring_out_valid is 1, expected 0``. Gate
             simulation starts from random register states, and the bench compared the ring output
             before ring_rst_n had passed its synchronizer. After the bench's fix (commit 6c63a6b),
             ``--only gatesim`` passes all 24 runs on the synthesized and the final netlist.
equiv, rtl   the scan ports and the scan muxes differed (21,456 registers). With them listed under
             ``[[inserted]]``, ``--only equiv,rtl`` passes both.
crossings    1,155 crossings had no entry. With five entries (synchronisers, the ring reset, the
             configuration and the snapshot as qualified data, the scan_out path as shift-only),
             ``--only crossings`` passes.
slack        func setup -135.2 ps at SS (1,902 endpoints, 76.02 ns in all), hold -9.1 ps at FF (21
             endpoints); shift hold -70.2, -63.0 and -62.2 ps at SS, TT and FF on the scan_in and in_data
             ports
electrical   1,612 pins over the 320 ps slew limit at SS, the worst 494.9 ps; one output at 23.22 fF
             against 23.04 fF
ir           static drop 10.37% on VDD and 10.44% on VSS against 3%, at a register file of bank 2
             (estimate, the register files' power comes from their typical-only views)
routing      39 of 42 rule items fail, such as 720 eolKeepOut markers on M2, 663 on M4 and 183 cut
             spacing markers on V3, between x = 150 and 200 um
drc          19 of 22 rules fail in the sampled windows, at the router's markers
lvs          190 shorts, at the router's shorts
passed       lock, size, design, bench, coverage, mutants, structure, placement, macros, grid, antenna,
             power, parasitics, corners, clocks, sdc, constrained, exceptions, goals (the verdict lists
             most of these as failed, because their pending rows had nothing left to cover)
record       15 figures written to ``runs/signoff.csv``, among them setup_slack_ns -0.13516,
             hold_slack_ns -0.070155, power_mw 75.579 and wire_length_um 1.1557e+06
===========  ===========================================================================================

Rows of ``signoff/pending`` for checks that now pass were removed. The worst paths of each mode and
corner are in ``runs/first_full_pass_paths.txt`` (``make worst-paths``), and the clock arrival table of
the extracted layout is ``runs/clock_arrivals_routed.rst``.

The project's own checks on the final database and the routed SPEF (``make checks``): clk_core
insertion fails at SS (450.3 ps) and TT (378.2 ps) and passes at FF (340.9 ps); clk_div2 (453.9 ps)
and clk_div4 (429.5 ps) fail at SS; every skew passes (at most 71.0 ps); clock-path slew passes with
no SDC limit; utilization is 55.2% and the SLVT share 2.0%. The scan flush passes on all 16 chains of
the final netlist, and the four-state simulation passes.

The worst setup path is a clock problem as much as a logic one. Lane 0's capture head is clocked at
410.1 ps and lane 7's at 307.4 ps, so the launch comes 103 ps late. The west half of the trunk drives
70.5 fF against the east half's 51.7 fF, and the tree matching added a delay buffer ahead of region
south_0's root on the placement's wires. The data path itself takes 898.8 ps of the 888.9 ps period,
with 183 ps in one AO33 gate at the end of a wire from the west to the east end.

Not run or not checked
----------------------

- The ECO stage. Its repair and its routing are now separate sessions (``flow/eco_repair.tcl`` and
  ``flow/eco.tcl``), neither of which has run on a routed database. The routing session's single
  iteration was set after the pass, from the router's own count of iterations.
- Hold repair at FF after routing, and the 21 hold misses at FF that sign-off finds.
- A router run to zero markers. With the first iterations at 27 to 30 minutes each, a full run would
  take several hours.
- A full sign-off run with the bench's fix and the new entries. They were judged by ``--only`` runs
  without ``--record``, so ``runs/signoff.csv`` holds this run's figures for gatesim, equiv, rtl and
  crossings.
- A clock tree balanced on routed parasitics, and a trunk fast enough for the 350 ps target. The
  matching of the clock tree stage works on the placement's wires.
- RTL freeze. Whether the path from lane 0 to lane 7 needs a register stage is open until the tree is
  balanced.
