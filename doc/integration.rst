Helston-SMT integration notes
=============================

Helston-SMT sits between the link aggregator and the coincidence matcher. It takes the eight singles
streams on its south edge, timed on clk_div2, and gives the matcher one time-ordered stream on its north
edge, timed on clk_div4, four events to a 256-bit beat. It is one flat hard block, ``helston_smt``, in
ASAP7, clocked by clk_core at 1.125 GHz (888.889 ps) and configured over the register ring on its east
edge. These notes are for the owners of the aggregator and the matcher and for chip integration. What the
ports do is specified in the interface document (Helston-SMT interface), and the block's own design in the
specification (Helston-SMT specification).

The block is not signed off. It will be once a full sign-off run ends in SIGNOFF PASS. The misses that are
still open are listed under Open items below. The views described here were last built from run S's ECO
database, which holds two faults of the RTL that the frozen RTL mends (Open items). They come from a
signed-off database once there is one.

Chunk width
-----------

The block is built at a chunk width (``CHUNK_EVENTS``) of 4, the narrow end of the accepted range of 4 to
8, and not at the planned 8. The first synthesis counted 181,736 cells at a width of 8 and 150,046 at 4,
both hierarchical, where the plan had estimated about 50,000 placed cells, because a stored bit costs five
to seven ASAP7 cells with its enable and synchronous reset. Only the leaves, the sorter, the crossbar and
the bank registers grow with the width, so we took the narrowest one (runs, Sizing of the chunk width).
The block therefore has four frame banks and the late queue, five register files in place of nine, and a
frame lasts 32 ns (2,048 ticks) in place of 64 ns. A frame carries at most 32 events and 8 beats. The event
rate that a stream may sustain and the function at the ports are the same as at a width of 8. The ID
register reads 4 in bits 7:0.

Outline and pins
----------------

The die is 390.096 x 99.360 um (38,760 um2), with the core 1.08 um (four rows) inside it on every side.
The outline is frozen with the RTL. Every signal pin is a 0.024 x 0.192 um shape at the die edge, on M5
along the south and north edges and on M4 along the east and west edges. The pins of a row are spread
evenly over the free tracks of their stretch, so the exact positions are those of the abstract.

==========  =====  ===========================================================================================
edge        layer  pins, in order
==========  =====  ===========================================================================================
south       M5     eight columns of one eighth of the core width each, lane 0 at the west. Column s holds,
                   west to east, in_valid[s], in_data[64s] to in_data[64s+63] and in_ready[s]. in_phase is the
                   first pin of column 0.
north       M5     west to east over the core width: out_data[0] to out_data[127], out_valid, out_frame_end,
                   out_late, out_credit, out_phase, then out_keep[j] and out_carried[j] for j = 0 to 3, then
                   out_data[128] to out_data[255]
east        M4     south to north in three equal stretches of the core height. Lower: scan_in[c] and
                   scan_out[c] for chains 0 to 7. Middle: scan_mode, scan_enable, scan_in[15], scan_out[15],
                   clk_ring, ring_rst_n, ring_in_valid, ring_in_data[0] to [7], ring_out_valid,
                   ring_out_data[0] to [7]. Upper: scan_in[c] and scan_out[c] for chains 8 to 14.
west        M4     rst_n and clk_core, in that order upwards, within 1 um of the core's mid-height
==========  =====  ===========================================================================================

The aggregator should sit south of the block, lane 0 at the west, and the matcher north of it. The ingress
registers of each lane stand under their own column of pins, and the egress register at the centre of the
north band, so the wires from the neighbours should be short and straight.

Clocks
------

The chip delivers two clocks to the block, clk_core on the west edge at mid-height and clk_ring on the east
edge. The trunk of clk_core runs east inside the block. The block's clock insertion is in the timing models
(below), as the smallest and largest latency from the clk_core pin to a register. At SS and without derates
they are 301.9 and 416.9 ps on run J, where the target for the largest is 350 ps.

clk_div2 and clk_div4 are made inside the block by clock gates on clk_core's own tree, so their rising
edges are every second and every fourth clk_core edge. Their phase is fixed by the release of rst_n
(Helston-SMT interface, Divider phase). With R0 the clk_core edge at which rst_n is first sampled high after
a reset of at least 16 cycles, clk_div2 rises at R0 + 3 + 2k and clk_div4 at R0 + 5 + 4k. rst_n is shared
with the aggregator and the matcher, so each of them can make its own divided clock of the same phase from
the same release.

The neighbours must clock their side of each port on exactly these edges:

- The aggregator launches in_valid and in_data, and samples in_ready, on its own clk_div2, whose rising
  edges must be the block's clk_div2 edges.
- The matcher samples every egress output and launches out_credit on its own clk_div4, whose rising edges
  must be the block's clk_div4 edges.
- in_phase (a clk_div2 register) and out_phase (a clk_div4 register) toggle at every edge of their clock
  after reset. They are timed like the other outputs of their interface. A neighbour aligns its divider to
  them, or checks its own phase against them, before the ports open.

clk_ring (10 ns) is asynchronous to clk_core. It must run after every rst_n, because the data ports open
only once the ring bridge has captured a full configuration. It may stop at other times, and the data path
then keeps its applied configuration.

Reset
-----

rst_n is active low, synchronous to clk_core, and released by the chip's reset controller on a clk_core
edge. It lands on two registers, one beside its pin and the egress's copy of the port hold at the centre of
the north band. Its sequence is given in the specification (Helston-SMT specification, Resets), and the
neighbours see it as follows.

=======================================  ======================================================================
event                                    at the ports
=======================================  ======================================================================
first clk_core edge that samples rst_n   in_ready falls at the next clk_div2 edge, out_valid at the next
low                                      clk_div4 edge
R0, rst_n first sampled high after at    the logic reset ends at R0 + 1, the divided clocks take their phase
least 16 cycles low                      from R0
configuration captured after the reset   the ports open two cycles later, with the credit count loaded from
                                         the CREDITS register
=======================================  ======================================================================

The minimum length of rst_n is 16 clk_core cycles, and a shorter low pulse still runs the whole 16-cycle
sequence. ring_rst_n is asynchronous and is synchronized inside the block into clk_ring and clk_core. Its
minimum length is 4 clk_ring cycles. A reset of ring_rst_n alone keeps the data path running with its
applied configuration, and a reset of rst_n alone keeps the ring registers. No port accepts a transfer
while the logic behind it is in reset.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's own registers of that clock. The constraints
take it from the register whose arrival lies nearest that mean at every corner (``-reference_pin``). The
budget is the outside share, which runs from that arrival to the port for an input, and from the port to
the next edge at that arrival for an output. The rest of the period, less the setup uncertainty, is the
block's own.

=====================================================  =========  ===========  ===========  ================
ports                                                  clock      input max    output max   block's own
=====================================================  =========  ===========  ===========  ================
in_valid, in_data                                      clk_div2   710 ps                    1,014 ps
in_ready, in_phase                                     clk_div2                710 ps       1,014 ps
out_credit                                             clk_div4   1,600 ps                  1,849 ps
out_valid, out_data, out_keep, out_carried, out_late,  clk_div4                1,600 ps     1,849 ps
out_frame_end, out_phase
ring_in_valid, ring_in_data                            clk_ring   5 ns                      4.7 ns
ring_out_valid, ring_out_data                          clk_ring                5 ns         4.7 ns
rst_n                                                  clk_core   444 ps                    418 ps
scan_in[0] to [14], scan_out (func mode)               clk_core   444 ps       444 ps       418 ps
scan_in[15] (func mode)                                clk_ring   5 ns                      4.7 ns
every port (shift mode)                                clk_scan   4 ns         4 ns         5.7 ns
=====================================================  =========  ===========  ===========  ================

Every minimum delay is 0. ring_rst_n has no budget. Its path to each of its two synchronizers is bounded to
888.9 ps, and it has no hold check. Every input is driven by a BUFx2_ASAP7_75t_R and every output loaded
with 5 fF. The setup uncertainty is 27 ps on clk_core, 53.4 ps on clk_div2, 106.7 ps on clk_div4 and 300 ps
on clk_ring and clk_scan, and the hold uncertainty 8 ps on every clock.

The budgets assume that the neighbours' port registers are clocked at the block's mean arrival of the same
clock:

- Skew between the top's clock at a neighbour's port register and the block's mean arrival comes out of the
  neighbour's share. The top's tree must balance the neighbours' port registers against the block's clock
  insertion, which the timing models give.
- A minimum delay of 0 lets an input change right at the block's mean arrival. A neighbour clocked earlier
  than that must make its fastest path to the pin at least as long as the difference, and one that captures
  an output of the block must allow it to change from that arrival on.

Supply
------

The supply pins are the straps of the core grid on M8 and M9, which the floorplan defines as the grid's
pins, VDD and VSS alternating, M8 horizontal (1.6 um wide at a 10.8 um pitch) and M9 vertical (1.6 um at
20.0 um). They cover the core's width and height, and the abstract gives their positions. Below them the
grid has M7 and M5 straps, narrow M6 straps that join them, and M1 and M2 rails.

The static IR target is a drop of at most 3% of 0.63 V (18.9 mV) on each rail at SS. The sign-off feeds
each rail over its M9 pins, so the figure assumes the supply at every point of those pins, and the drop of
the chip's grid up to them adds to it. The chip must budget the two together. The power is that of the
workload run at SS. The register files' views are typical only, so their power is an estimate: the
views' own power at the workload, with 2.5 mW added to each fakeregfile_128x64 (the four frame banks) and
1.0 mW to the fakeregfile_64x64 (the late queue). On run J that gave 8.68 mW in each bank and 4.99 mW in
the late queue, 39.7 of the block's 75.6 mW, all within the bank row. Every IR figure is therefore an
estimate. Run J dropped 10.37% on VDD and 10.44% on VSS, at the bank row.

Scan
----

The block has 16 scan chains, each from scan_in[c] to scan_out[c], stitched by location after placement.
Chains 0 to 14 share the flops clocked by clk_core and the divided clocks, cut into horizontal bands from
the south, and chain 15 holds the clk_ring registers, with its pins beside the ring ports. On run J chains 0
to 14 hold 1,421 flops each and chain 15 holds 143. Every scan flop is an SDFH, which has only an inverted
output, so a chain inverts once at each flop, and its polarity from scan_in to scan_out follows from its
length and its buffers.

Shift mode is scan_mode = 1 and scan_enable = 1, with clk_core as the 10 ns scan clock. The divide counter
stops, every clock gate opens, the ring clock mux takes clk_core, and the ring reset synchronizers' outputs
are forced inactive. In functional mode both test controls must be held at 0. Every chain is flushed by the
project's own scan check (Helston-SMT verification plan, Scan and four-state checks).

Views
-----

``make views`` builds the hand-off views from the final database into ``build/views`` (``VIEWS_DIR`` names
another folder). The flow's own files are only read.

====================================  ==========================================================================
view                                  use
====================================  ==========================================================================
``helston_smt.gds``                   layout for the chip's stream-out. The register files are empty cells,
                                      since the kit ships no layout for them.
``helston_smt.lef``                   abstract for floorplanning and routing the top: size, pins and supply
                                      pins. Every layer that the block uses, M1 to M9, is blocked over the
                                      whole block, so nothing can be routed across it.
``liberty/helston_smt_CORNER.lib``    timing model for SS, TT and FF in functional mode, for timing the top
                                      with the block as one cell
``helston_smt.v``                     gate netlist without fillers and taps, for flat timing and gate-level
                                      simulation
``spef/helston_smt_CORNER.spef``      parasitics for flat timing. The kit has one set of extraction rules,
                                      which the flow and the sign-off use at every corner, so the three files
                                      hold the same extraction.
``sdc/helston_smt_MODE_CORNER.sdc``   constraints of func and shift, written by write_sdc from a session at
                                      that corner that read the mode's committed constraints as the sign-off
                                      reads them. Each port budget counts from the register that lies nearest
                                      the mean clock arrival at that corner.
====================================  ==========================================================================

The SDC files give times in ps and capacitances in fF, the units of the kit's Liberty. Flat timing with the
netlist, the SPEF and the SDC times the block as the sign-off does, except that the sign-off extracts the
layout itself. The timing models are simpler, and a top that uses them must allow for what they leave out:

- A model's arcs can name only its own pins, so every port arc is related to clk_core, including those of
  ingress and egress, which the block captures and launches on clk_div2 and clk_div4. A top that times the
  model against the neighbours' divided clocks must add the multicycles in the table below, because the
  block's registers behind these pins take only every second or fourth clk_core edge, with the same phase
  as the neighbours' dividers.
- The clock must be propagated at the top. With an ideal clock, OpenSTA takes the model's clock tree latency
  (its clock tree path arcs) off every clock-to-output arc.
- Each model is written in a session of its own corner, from the functional constraints without the
  boundary's driving cell and output load. write_timing_model would count the driving cell into every arc,
  and it counts an output load twice, once in the arrival and again in the output's load table. The arcs
  therefore assume a sharp input edge, and the top times its own drivers and loads.
- The model holds no derate. The top applies its own, as to any cell.
- The model gives one clock-to-output figure for each output, the late one. A top that reads hold from it
  sees each output later than the block can change it, by 51 to 63 ps at SS, 42 to 52 ps at TT and 39 to
  47 ps at FF on run J. The neighbours' hold on the block's outputs must be judged by flat timing, or with
  that much margin.
- Setup and hold at each input are the worst over the registers behind it, at one corner. The slow model
  serves for setup and the fast one for hold. Shift mode has no model and is timed flat.

=====================================  ===================  =====  ====  ==========
paths at the top                       clocks               setup  hold  counted at
=====================================  ===================  =====  ====  ==========
into in_valid and in_data              clk_div2 to model    2      1     end
from in_ready and in_phase             model to clk_div2    2      1     start
into out_credit                        clk_div4 to model    4      3     end
from every other egress output         model to clk_div4    4      3     start
=====================================  ===================  =====  ====  ==========

``make check-views`` reads each corner's model into a wrapper of one instance and compares its port timing
with the block's own timing at the same corner and on the same SPEF. It covers setup and hold of in_valid,
in_data and out_credit at both input edges, and the clock to output of in_ready, in_phase and every egress
output at both output edges, under the boundary's 5 fF load. The block's side is timed on its real divided
clocks, without derates, with each figure counted as the model counts it. The check prints every figure
and fails on a missing file, on a figure that either side lacks, or on a difference over 2 ps. The model's
input arcs are the same sums as the block's, so only the Liberty's rounding can separate them. Its output
tables reload each port's driver with the outside load and leave out the short wire from the driver to the
pin, so they read slightly early, by the driver's slope times that wire's capacitance. 2 ps covers that for
any port wire under about 0.5 fF and lies well below the 8 ps hold uncertainty. ``make check-views-case``
adds 50 ps to the setup of in_data[0] in a copy of the slow model and passes only if the check fails on
exactly that figure, at both input edges.

On run S's ECO database the check passed at every corner, with a worst difference of -0.346 ps at SS
(out_data[208], clock to output). The table below is from run J, the routed database without the ECO.

======  ========  =================================  ==================================
corner  figures   setup and hold, model less block   clock to output, model less block
======  ========  =================================  ==================================
SS      2,638     -0.001 to +0.001 ps                -0.372 to -0.173 ps
TT      2,638     -0.001 to +0.001 ps                -0.362 to -0.170 ps
FF      2,638     -0.001 to +0.001 ps                -0.365 to -0.173 ps
======  ========  =================================  ==================================

On that run ``make views`` took 18 minutes in ten OpenROAD sessions of about 2.8 GB each and wrote 1.1 GB,
most of it the GDS (248 MB) and the three copies of the SPEF (279 MB each). ``make check-views`` took 32
minutes the first time, about 10 minutes a corner for the block's side, and takes seconds while the
database is unchanged.

Open items
----------

The block is not signed off, and no view has yet been read by a top. Run U's fourth build lays out the
frozen RTL (commit 2765280) and is the newest routed database. Its sign-off passes DRC, LVS, static IR drop
(an estimate on the register files' power), hold in functional mode at every corner and clk_core's
insertion limit; its misses stand in the sign-off's pending list with their figures (runs, Run
U):

- setup at SS in functional mode, 63.9 ps on frame control's ``grid_floor`` bits (run S: 45.4 ps),
- hold at FF in shift mode, 6.4 ps on input paths from ``in_data`` to the lanes' ``buffer_head``
  registers under the shift mode's port budget,
- slew on two pins, 0.8 ps over the limit at SS.

The views last built by ``make views`` came from run S's database, built from the RTL before commit
70f0529, so they hold two faults at the ports that the frozen RTL mends:

- A credit returned on out_credit while none is outstanding is kept when a beat leaves at the same clk_div4
  edge, so the matcher can be sent one beat more than it has credits for (Helston-SMT interface, Credits).
- A status read on the ring that meets rst_n can return a mix of the last snapshot and 0 (Helston-SMT
  interface, Where requests meet).

No script of the project checks the abstract in a top floorplan, the
timing models in a top timing run, or the multicycles that such a run needs.
