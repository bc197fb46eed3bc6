Placed timing closed (run J)
============================

Run H kept each unit together and removed the routing congestion, but its detailed placement still
missed setup at SS by 378 ps (Placement regions). Run J takes four changes from run H's worst paths and
brings placed setup within the target of -44 ps.

Changes
-------

- Configuration copies. The ring bridge sits at the east edge, and its captured configuration went to frame
  control in the west through eight long-wire repeaters (``cfg_enable`` to ``frames_closed``, -378 ps) and
  to the egress (``cfg_valid`` to ``out_data``, -257 ps). Frame control now registers ENABLE and the lanes
  take that register, the egress registers cfg_valid and CREDITS, and the clock and reset unit registers
  cfg_valid ahead of the port hold. The data path applies a capture one cycle after the handshake takes
  it, which the asynchronous handshake already allows (Helston-SMT specification, Handshakes). The ports
  open one cycle later after a reset.
- Merge tree resets. Each tree half and the root take a reset copy of their own, in place of one copy
  between the halves (-183 ps). Every copy still releases in the same cycle.
- Early leaf key. A leaf whose next register is empty loads the sorter's output straight into its head,
  and the node took that key from the sorter's output register in the same cycle (-322 ps). The sorter now
  registers the first lane's key one cycle ahead, and each leaf keeps a copy, so the node's compare starts
  from a local register. No cycle is added: close_to_beat_cycles stays 32.
- SLVT in setup repair. Setup repair may take SLVT logic cells, while registers, latches, clock gates, hold
  and electrical repair keep to RVT and LVT. A second setup pass from the worst endpoint follows the first.

The bench's eleven runs pass on the new RTL with both figures unchanged (1000 events per kilocycle,
32 cycles), and so do the unit benches and the four-state check. The seeded placement of run H is unchanged
apart from the new reset copies' names.

What the tools said
-------------------

Detailed placement of run J, SS, ideal clocks::

    [INFO FLW-0024] core 387.936 x 97.200 um at 52.0%
    worst slack max -1154.32          (global placement, before repair)
    [INFO RSZ-0094] Found 3206 endpoints with setup violations.
        final |  52 |  2152 |  123 | 2 | 108 | +0.1% |  -47.519 |  -2348.1 | -9795.6 | 531 | u_egress.out_data[36]
    [INFO RSZ-0094] Found 546 endpoints with setup violations.
        final |   2 |   320 |    0 | 0 |  12 | +0.0% |  -13.139 |    -13.1 |   -13.1 |   1 | ...gen_pair[3].u_node.b_before_a
    Design area 20197 um^2 54% utilization.
    worst slack max -15.00
    worst slack min 18.76
    tns max -15.00

==================================  ===============  ===============
figure                              run H            run J
==================================  ===============  ===============
WNS at SS                           -378 ps          -15 ps
TNS at SS                           -475 ns          -0.015 ns
failing endpoints                   4,371            1
hold, ideal clocks                  +20.3 ps         +18.8 ps
utilization                         54%              54% (53.6%)
SLVT share of cells                 0%               1.3%
synthesized cells                   131,205          132,723
flops                               21,397           21,458
==================================  ===============  ===============

The one failing endpoint is a level-4 node's head-order register (``b_before_a``), 15 ps short.

Merge loop and bank row
-----------------------

The compare-and-pop loop of each merge node (design review R11), read as the worst path that starts and
ends in one node, at SS on run J's detailed placement:

=================  ===============  ===============
node               run H (ps)       run J (ps)
=================  ===============  ===============
level 4, node 0    +167.9           +392.7
level 4, node 1    +216.1           +224.1
level 4, node 2    +105.5           +189.5
level 4, node 3    +209.2           +232.9
level 2, node 0    -19.9            +26.7
level 2, node 1    -50.8            +14.5
root               -76.1            +31.6
=================  ===============  ===============

The band south of the bank row (design review R10) is 30.2 um high. Its cell density, taps included, is
53.3% over the band and 28.0% to 57.6% in 20 um wide bins.

Clock trees
-----------

The clock stage on run J's detailed placement built 63 trees from 13 trunk nets, with 46 gated trees from
10 clock gates. On the placement's wires at SS::

    [INFO FLW-0078] clk_core: insertion 334.2 to 354.6 ps, spread 20.3 ps
    [WARNING FLW-0082] clk_core insertion 354.6 ps over 350 on the placement's wire model
    [INFO FLW-0078] clk_div2: insertion 337.5 to 357.4 ps, spread 19.9 ps
    [INFO FLW-0078] clk_div4: insertion 335.5 to 357.5 ps, spread 22.0 ps
    [INFO FLW-0079] clk_core and divided clocks together: spread 23.3 ps
    [INFO FLW-0080] worst clock pin slew at SS 30.7 ps
    worst slack max -595.65          (propagated clocks, before repair)
    [INFO RSZ-0032] Inserted 18 hold buffers.
    Design area 20625 um^2 55% utilization.
    worst slack max -46.22
    worst slack min 10.21
    tns max -53.00

With propagated clocks and the post-tree repair, setup at SS is 46 ps short on two endpoints (TNS
-0.053 ns), and hold at SS is met by 10 ps.

The project's checks on the tree database (``make -k checks``, placement wires, one corner a session):

===========================================  ===========  ===========  ===========  =======
figure (ps)                                  SS           TT           FF           limit
===========================================  ===========  ===========  ===========  =======
clk_core insertion                           354.2        277.2        235.1        350
clk_core skew                                20.0         16.1         15.3         80
clk_div2 insertion, skew                     357.4, 19.9  278.0, 18.9  235.4, 19.2  420, 80
clk_div4 insertion, skew                     357.5, 21.7  276.6, 19.1  233.2, 19.1  420, 80
clk_core to clk_div2, back                   19.4, 20.3   16.0, 16.3   14.2, 14.3   80
clk_core to clk_div4, back                   19.2, 17.3   13.0, 11.1   11.6, 12.5   80
===========================================  ===========  ===========  ===========  =======

Only clk_core insertion at SS misses, by 4.2 ps, at a register file's clock pin. The clock arrival
report, the clock-path slew at every corner and mode, utilization (SLVT share 1.7%) and the scan flush of all
16 chains (``make check-scan`` on the tree database) pass. The arrival table is runs/clock_arrivals.rst.

Not checked
-----------

These are figures on the placement's wire model. Routing of run J follows in its own record. The lanes' ENABLE wiring rests on a written argument, since no bench run fails when the
lanes take ENABLE from the ring bridge directly (Helston-SMT verification plan, Not covered).
