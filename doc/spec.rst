Helston-SMT specification
=========================

Helston-SMT takes eight time-ordered streams of 64-bit singles from the link aggregator and gives the
coincidence matcher one stream in timestamp order, four events to a 256-bit beat. It is one flat block,
``helston_smt``, in ASAP7 at 1.125 GHz, with five register-file macros at its chunk width of 4 (nine at the
planned 8). This document is the plan of the block: its behaviour, its units and pipeline, its clocking and
resets, and its floorplan. What is seen at the ports and the ring registers is given in the interface
document (Helston-SMT interface).

We sort in frames. Ingress gives each single a frame from its timestamp and writes it into that frame's
chunk slot in the frame banks. When every enabled stream's watermark has passed a frame, the frame is
closed, its eight chunks (one per stream) are read one per core cycle, each chunk is sorted by a bitonic
network into a leaf register, and a three-level merge tree merges the eight sorted chunks into one stream.

Events
------

=========  ======  ==========================================================
field      bits    meaning
=========  ======  ==========================================================
key        63:32   timestamp, one tick is 15.625 ps (64 ticks per ns)
crystal    31:16   crystal number
energy     15:0    energy; 0 marks an idle marker
=========  ======  ==========================================================

Keys compare in serial-number order modulo 2^32: key ``a`` is before key ``b`` when the 32-bit difference
``a - b``, read as a signed number, is negative. This order holds across the wrap of the key every 67.1 ms
as long as the keys being compared lie less than 2^31 ticks (33.5 ms) apart. We require that of every key
that the aggregator sends while the block runs, against the oldest unreleased frame's start key.

An idle marker carries a key and no event. It moves its stream's watermark and is never stored.

Events with equal keys leave in a free order.

Frames
------

Main sizes
~~~~~~~~~~

``CHUNK_EVENTS`` (C) is the chunk width and the number of frame banks. The requirements accept 4 to 8. The
value is set from the first synthesis (see Sizing), and every figure below holds for any C in that range.

======================================  =====================  ==============
quantity                                formula                at C = 8
======================================  =====================  ==============
frame length (ticks)                    512 C                  4,096
frame length (time)                     8 C ns                 64 ns
frame length (core cycles)              9 C                    72
events a frame holds at most            8 C                    64
beats a full frame takes                2 C                    16
frame slots                             16                     16
frame banks                             C                      8
bank words (one per slot and stream)    16 x 8                 128
======================================  =====================  ==============

Numbering
~~~~~~~~~

Frames are numbered from R, the oldest unreleased frame (open, or closed and not yet read). R has a start
key S. A key k lies in the frame at offset ``floor(((k - S) mod 2^32) / (512 C))`` from R, provided k is not
before S. Slot ``(R + offset) mod 16`` holds that frame. When R is read out it is released: S advances by
512 C modulo 2^32 and R moves to the next slot. This numbering holds at every width, including 5, 6 and 7,
where 2^32 ticks is not a whole number of frames.

A frame ends where the next one starts. The end of the frame at offset n is ``S + (n + 1) 512 C``.

Start after reset
~~~~~~~~~~~~~~~~~

After a reset the block has no frame grid. It is set from the data, so that detector timestamps may have
any value when the reset ends.

1. Every enabled lane accepts one transfer, single or idle marker, and passes its key to frame control.
   The lane holds that transfer and accepts no more until the grid is set.
2. Once it holds a first key from every enabled stream, frame control sets S to the earliest of them less
   the lateness allowance, R to slot 0, and every watermark to S.
3. The lanes then handle their held transfers by the rules below and go on.

A stream that is disabled during this step is left out of it. With no stream enabled the block waits.

Watermarks
~~~~~~~~~~

Each stream has a watermark W, kept by its ingress lane. After every accepted transfer with key k,
W becomes the latest of W, ``k - A`` and F, where A is the lateness allowance (a ring register) and F is the
floor from frame control: the start key of the oldest frame that is not closed. W never moves backwards.
A lane also takes F into W in a cycle with no transfer, so a disabled stream's W keeps up with F.

Frame f closes when the watermark of every enabled stream is at or after the end of f. Frames close in
order, one at a time, and only while they lie in the window (offset 15 or less).

The allowance is held below 15 frames: a write of A larger than ``15 x 512 C - 1`` ticks stores that value.
With that bound a stream whose next single waits at the window's end can still close R (see Waiting).

Placing a single
~~~~~~~~~~~~~~~~

A lane handles each single (energy not 0) with its own W, its own copy of S and R, and its own fill
counts. Let n be the single's offset from R.

========================================================  ===============================================
condition, in this order                                  outcome
========================================================  ===============================================
key before S                                              late: written to the late queue, or dropped and
                                                          counted when the queue is full
n is 16 or more                                           waits (see Waiting)
the frame at n ends at or before W                        late, as above
chunk (n, stream) holds fewer than C events               written to the chunk
n + 1 is 15 or less and chunk (n + 1, stream) holds       carried: written to the next frame's chunk,
fewer than C events                                       marked carried at the output
otherwise                                                 dropped and counted
========================================================  ===============================================

A single is late by its own stream's watermark alone. A single that waits is judged again when it leaves
the input buffer, so one whose frame has meanwhile ended at or before W is then late. Every frame that is
closed, or may be closed by the time the single reaches the banks, ends at or before that watermark, so no
single is written to a frame after the frame's read.

A carried single lands in frame f + 1 with a key that lies in frame f. The sorter marks every event whose
key is before its frame's start key as carried, so no flag is stored in the banks.

Waiting
~~~~~~~

A single at offset 16 or more waits in the lane's input buffer, with in_ready low, until R has advanced
far enough. Before it waits, the lane sends a watermark update that takes in the waiting key. The update
travels behind every earlier single of that stream. Because A is below 15 frames, that watermark lies
after the end of R, so R can close and be released, and the window moves.

Ordering of watermark updates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every lane output entry carries the lane's watermark after that entry. Frame control takes an entry's
watermark in the cycle that the crossbar grants the entry's single its bank or the late queue, never
before. The single reaches its macro three edges after the grant. The close takes the watermark two
cycles and the first read passes the bank's address register, so the earliest read of the frame comes two
edges after the write. A frame is therefore never read while one of its on-time singles is still in the
lane queue or the crossbar.

Enabling and disabling streams
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A disabled stream's in_ready stays high and its transfers are discarded without being counted. Frame
control leaves it out of the close condition. Its lane keeps W at the latest of W and F, so that when the
stream is enabled its watermark already lies at or after the end of the newest closed frame. The lane
takes an ENABLE change only at its second clk_div2 edge, so its W has taken a floor sampled with the change
before its first decision. A single it then sends for a closed frame is late, and the stream takes part in
the next close. The lanes sample ENABLE from frame control's own register of it, never from the ring
bridge, so that frame control never sees a change later than the lanes do.

Frame control counts a stream in the close condition while its ENABLE bit is set, and also while the
last entry that its lane delivered was sent with the stream enabled. A stream that is disabled therefore
holds back closes until every single that it wrote earlier has reached the banks. Disabling a stream
discards its lane's input buffer without counting it, a waiting single or a held first transfer included.
A stream disabled during the start step withdraws its first key, and the step starts its scan again. No
frame closes while no stream is enabled, since the floor would otherwise run ahead of real time.

The lateness allowance may change at any time. W never moves backwards, so a larger allowance cannot
reopen a closed frame.

Units and pipeline
------------------

=====================  ===============  ==========================================================
unit                   clock            function
=====================  ===============  ==========================================================
ingress_lane x8        clk_div2         input buffer, offset and chunk index, late, carry and drop
                                        decisions, watermark, idle markers, per-stream counters
lane_capture x8        clk_core         captures the lane's entries into a 4-entry queue, returns
                                        credits to the lane
write_crossbar         clk_core         lane s, chunk index i to bank (s + i) mod C, word
                                        {slot, s}; a round-robin arbiter per bank; late singles to
                                        the late queue
frame_bank x C         clk_core         fakeregfile_128x64 with its write, address and read-data
                                        registers
frame_control          clk_core         watermarks, frame close, eight reads per frame, fill counts,
                                        release, start key, floor and ENABLE to the lanes
bitonic_sorter         clk_core         8 inputs, input registers, 28 key compares, 6
                                        compare-exchange stages on lane tags, four cycles
leaf_buffer x8         clk_core         two halves of C sorted events (ping-pong)
merge_node x7          clk_core         levels of 4, 2 and 1 nodes, one event a cycle
egress_pack            clk_core,        four events a beat, two beat registers, egress register,
                       clk_div4         credit counter, late beats
late_queue             clk_core write,  fakeregfile_64x64, pointers compared across the two clocks
                       clk_div4 read
ring_node              clk_ring         ring node, configuration and status registers, handshakes
ring_bridge            clk_core         configuration capture and status snapshot
clock_reset            all              divide counter, clock gates, ring clock mux, reset sequence,
                                        ring reset synchronizers
=====================  ===============  ==========================================================

Ingress lane
~~~~~~~~~~~~

The lane registers each transfer in a two-entry input buffer. in_ready is a register: it is high when the
buffer will have room for one more transfer at the next clk_div2 edge, and low while the port is held
(see Resets). The decision stage takes the oldest buffered transfer, finds its offset with 16 constant
comparisons against multiples of the frame length (no divider is needed at any width), and writes one
entry into its output register. An entry is sent only when the lane holds a credit for its lane_capture
queue. The lane holds four credits after reset.

============  ==================================================
entry field   meaning
============  ==================================================
kind          write, late, watermark only, or first key
event         the single (write, late) or the key (first key)
slot          frame slot (write)
index         chunk index, 0 to C - 1 (write)
watermark     the lane's W after this entry
============  ==================================================

The lane sends a watermark-only entry when W has moved and it has nothing else to send, when its ENABLE
bit changes, and before a single waits. Each lane counts its singles, late singles, carried singles and
dropped singles.

The lane keeps its own copy of R and S. When frame control's R differs from the copy, the lane clears the
fill count of its copy's slot and advances the copy by one frame, one frame a clk_div2 cycle. The copy is
never ahead of frame control, so a lane can only wait longer, never write into a slot that is still in
use.

Lane capture and queue
~~~~~~~~~~~~~~~~~~~~~~

Each lane's entries cross into clk_core at the real edges. The output register changes only at a clk_div2
edge, and lane_capture loads it one clk_core cycle later, in the cycle that the divide counter marks, so
each entry is taken once. The queue holds four entries. Each entry that leaves the queue returns one
credit to the lane through a clk_core register that the lane reads at its next edge.

Write crossbar
~~~~~~~~~~~~~~

The head of each lane queue asks for one resource: bank ``(s + index) mod C`` for a write, the late queue
for a late single, or nothing for a watermark-only or first-key entry, which leaves at once. Each bank has a
round-robin arbiter over the eight lanes, and so does the late queue. A granted head leaves its queue, and
its watermark goes to frame control in the same cycle. The crossbar registers every head's event and slot
and the grants, and steers each write from these registers in the next cycle, into the bank's write
register or the late queue. A late single is written when the late queue has room and otherwise dropped
and counted. No late single is granted in the cycle after a late write, while that write is on its way.

Frame control
~~~~~~~~~~~~~

Frame control holds, in clk_core:

- each stream's watermark as last delivered by the crossbar,
- S, the slot of R, the number of closed frames that are not yet read (0 to 16), and the end key of the
  oldest open frame,
- the fill count of every chunk (16 slots by 8 streams, 0 to C), set from the writes and cleared at
  release,
- two leaf credits.

A frame closes when it lies in the window and every enabled watermark is at or after its end. At most
one frame closes every two cycles. The oldest
closed frame is read when a leaf credit is free: eight reads on eight consecutive cycles, streams 0 to 7,
word {slot, stream} on every bank. The bank word b of stream s holds chunk index ``(b - s) mod C`` and is
valid when that index is below the chunk's fill count. The read takes a leaf credit, and the tree returns
it when the frame's last item leaves the root. After the eighth read, R is released: its fill counts are
cleared, S advances by one frame and R moves to the next slot.

Frame control sends S, the slot of R, the floor F and the grid's state to the lanes as clk_core registers
that the lanes read at their clk_div2 edges.

Sorter, leaves and merge tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sorter is the 8-input bitonic network of 6 compare-exchange stages. It registers the chunk as it
comes from the bank read registers. In the next cycle it compares the keys of every pair of lanes once
(28 compares) and gives each lane a tag, which names its input lane and the lanes that it sorts before.
Invalid words sort last, and equal keys go in lane order. The stages then route the tags, stage 0 in that
cycle, stages 1 to 3 in the next and stages 4 and 5 in the last, and a stage whose inputs are not yet
settled takes its order from the tags that can reach it. The events wait in lane order and move once, in
the last cycle, to where the tags after stage 3 place them and through the exchanges of stages 4 and 5.
The sorter marks every event whose key is before the frame's start key as carried. Its output is a
register, written 4 cycles after the chunk enters into the free half of the leaf of that stream, with the
count of valid events.

Every key of a frame lies less than one frame length either side of the frame's start key, because a
carried single comes only from the frame before. Two keys of one frame are therefore less than
1024 C ticks apart, and the sorter and the merge nodes compare only the low ``log2(1024 C) + 1`` bits of
the keys (13 bits at C = 4, 14 at C = 8), which gives the same order as the full serial compare.

Each leaf presents its active half in order, with the last event flagged. A half with no event presents
one empty token. Each merge node compares the heads of its two inputs and emits one item a cycle. The
output carries the last flag when both inputs have given their last item, and a node whose two inputs
were both empty in a frame emits one empty token. Each node keeps its input buffers beside its comparator,
so the compare-and-pop loop stays inside one node. Links between levels are flow-controlled by credits.

The order of a node's two heads is a register. The node finds it a cycle ahead by comparing each pair of
items that the heads can hold after the edge, the present head or the item that follows it on each side,
so no compare lies between the heads and the pops or the node's output. In a buffered node the following
item is the second buffer entry, or the arriving item when that entry is empty. A leaf gives its node the
key of its next register, or of a load being bypassed into the head when the next register is empty,
since a half under the read pointer is loaded only while the head and next registers are both full.

Egress
~~~~~~

The packer fills beats of four events, lane 0 earliest. The last event of a frame ends its beat, which may
then be partial, and sets out_frame_end. A frame with no events sends nothing. Two beat registers in
clk_core keep a frame boundary from costing a whole clk_div4 beat. The egress register and the credit
counter are in clk_div4. The send decision of each clk_div4 edge is registered in clk_core in the cycle
before the edge, from the clk_div4 state and the beat count that the edge will see, and only the port
state joins it at the edge. Late beats are sent only between frames. The exact rules for late beats and
credits are in the interface document.

Late queue
~~~~~~~~~~

The late queue holds 64 singles. It is written in clk_core and read in clk_div4. Its full flag is a
register that counts the write of the current cycle. The crossbar presents each late write one cycle
after deciding it and decides no other in that cycle, so the flag has counted every earlier write when a
late single is written or dropped, and no write is in flight past the flag. Its write pointer and
read pointer are compared across the two clocks as timed paths, since both clocks come from one tree.

Throughput and latency
----------------------

Throughput
~~~~~~~~~~

Every stream may fill its chunk in every frame, so a frame carries up to 8 C events, always a whole number
of beats. The tree emits one event a cycle. Leaf halves, the last-event flag and the second beat register
let frame N + 1 follow frame N with no lost cycle, and a frame is read in 8 cycles against at least 32 to
drain it.

The figure ``egress_events_per_kcycle`` counts events on the egress port per 1000 core cycles from the
clk_div4 edge that sends frame 4's first beat to the clk_div4 edge after frame 35's last beat, with frames
counted from 0 at the grid origin, every stream filling its chunk in every frame, no late single, and
frames offered faster than the tree drains them. The limit is at least 975.

Latency
~~~~~~~

The figure ``close_to_beat_cycles`` counts core cycles from the ingress transfer that closes a frame (the
transfer that moves the last watermark past the frame's end) to the first beat of that frame on the
egress port, with the tree idle and credits available. The limit is 32.

=====================================================  ===========
step                                                   core cycles
=====================================================  ===========
input buffer and decision (one clk_div2 cycle)         2
capture in clk_core and crossbar                       2
watermark compare and close                            2
read request, address register, SRAM, data register    3
sorter, stream 0                                       4
seven more chunks, one a cycle                         7
three merge levels                                     3
four events into the beat register                     4
wait for the next clk_div4 edge, egress register       up to 4
total                                                  up to 31
=====================================================  ===========

The bench measures 32 (run latency). The closing transfer arrives on a clk_div2 edge and the beat leaves
on a clk_div4 edge, so the steps above land on those edges and the count can exceed their sum by one. The
four-cycle sorter leaves no margin to the limit.

Clocks
------

=========  ==============================  =========  ==============================================
clock      source                          period     sinks
=========  ==============================  =========  ==============================================
clk_core   port clk_core, west edge        888.889    crossbar, banks, frame control, sorter, leaves,
                                           ps         tree, packer, lane capture, ring bridge
clk_div2   a clock gate on clk_core in     2 x        ingress lanes
           each ingress lane               clk_core
clk_div4   clock gates on clk_core for     4 x        egress register, credits, late-queue read
           egress and the late queue       clk_core
clk_ring   port clk_ring, east edge        10 ns      ring node
clk_scan   port clk_core, shift mode       10 ns      every flop
=========  ==============================  =========  ==============================================

The divided clocks come from integrated clock gates (ICG cells) whose enables come from a two-bit divide
counter in clk_core. Their rising edges are clk_core's rising edges. The SDC creates them as generated
clocks on the gate outputs with edges {1 2 5} and {1 2 9}. Paths between clk_core and the divided clocks
are timed at their real edges: one clk_core period where the edges are one apart, hold at the common edge.
There is no multicycle path and no false path between them.

clk_ring is asynchronous to the rest. Its crossings are the two toggle handshakes of the ring bridge and
the status snapshot, each behind a two-flop synchronizer, and are bounded by a maximum delay of one
clk_core period.

Divider phase
~~~~~~~~~~~~~

The divide counter is held at 0 while the logic is in reset, and the clock gates then pass every clk_core
edge, so that every register in the divided domains sees the reset. Let L be the clk_core edge at which
the sequence's logic reset ends. clk_div2 then rises at L + 2, L + 4, and so on, and clk_div4 at L + 4,
L + 8, and so on. The units leave reset at L + 2, so their first divided-clock edges out of reset are
L + 4 on both clocks. L follows the edge at which rst_n is first sampled high by a fixed number of cycles
(see Resets), so the phase depends on the release of rst_n alone and not on the length of the reset.

Two outputs carry the phase to the neighbours. in_phase is a clk_div2 register of the clock and reset
unit, which takes the sequence's reset without a copy, so it toggles at every clk_div2 edge from L + 2.
out_phase is a clk_div4 register of the egress and toggles at every clk_div4 edge from L + 4. The
aggregator and the matcher align their own dividers to them.

Clock arrival differences
~~~~~~~~~~~~~~~~~~~~~~~~~

The divided clocks branch off clk_core's tree at their gates, so every transfer between clk_core and a
divided clock sees the difference of two branches as skew. Between clk_core and each divided clock, at
registers that exchange data, the skew must stay within 80 ps at every corner. The table of clock arrival
differences in the runs (runs, Clock arrival differences) gives, for each direction and for SS, TT and
FF, the late clock arrivals at the launching and capturing registers of every endpoint's worst setup and
hold paths, and their difference, the capturing register's arrival less the launching register's.

We read it as follows:

- A group meets the target when its worst difference lies within 80 ps either way at all three corners.
- A negative difference clocks the capturing register earlier than the launching one, which takes that
  time from setup and gives it to hold. A positive difference does the reverse.
- A small spread with a large worst difference means that a divided branch is early or late as a whole,
  which the insertion delay of its gate can correct. A large spread means that the registers on one side
  see unequal arrivals, which only balancing inside the trees corrects.
- The slack columns already count the difference, the uncertainty and the derates. A group whose
  difference meets the target while its slack fails is limited by its logic and wires, not by the trees.

The table is a record for the hand-off. The project's clock checks judge the same register pairs against
the limit, late against late and early against early.

Resets
------

rst_n
~~~~~

rst_n is synchronous to clk_core and is shared with the aggregator and the matcher. It is registered once
in clk_core and starts a fixed sequence:

1. At the first clk_core edge that samples rst_n low, the ports are held: in_ready falls at the next
   clk_div2 edge and out_valid at the next clk_div4 edge.
2. Eight cycles later, at least one clk_div4 period after the ports are held, the sequence's logic reset
   rises. It reaches the units two cycles later through their reset copies (see below).
3. The sequence runs at least 16 cycles, however short the low pulse. The sequence's logic reset ends one
   cycle after rst_n is sampled high, once those 16 cycles are complete, and the units leave reset two
   cycles after that.
4. The ports stay held until the ring bridge has captured a full configuration after the reset. The egress
   credit counter is then loaded with the configured credit count, and the ports open. The hold ends two
   cycles after the capture, since the clock and reset unit registers cfg_valid first (see Handshakes).

The minimum length of rst_n is 16 clk_core cycles. It covers the port hold (one clk_div4 period), the
logic reset reaching every divided-clock register (at least one clk_div4 period with the gates open), and
the pipelines and handshakes below it. A reset of rst_n alone clears the data path, the counters and the
clk_core side of the ring handshakes, and keeps the ring registers and the status snapshot registers.
What status reads then return is given in the interface (Helston-SMT interface, Registers). Since the ring
bridge copies the whole configuration again after every rst_n, the data path then runs with the values that
the ring reads back.

Every flop has a synchronous reset, because no ASAP7 scan flop has an asynchronous one, except these:

- the flops of the reset sequence, which sample rst_n, and the reset copies,
- the stages of every synchronizer, and the ring bridge's seen registers, which follow them through every
  reset (see Handshakes),
- the status snapshot registers, which change only at a capture (see Handshakes).

The logic reset would otherwise be one net to about 20,000 flops across the whole block. Each unit region
(each lane with its capture queue, each frame bank, the crossbar, frame control, the sorter, each half of
the merge tree and its root, the late queue, the egress and the ring bridge) therefore takes it through a
reset copy of its own, two registers that placement puts on the way from the reset sequence to the region.
Every unit sees the same reset, two cycles after the sequence's. The clock and reset unit keeps a matching
pair, so the port hold lasts until the units are out of reset and the ring side sees the units' reset. The
egress, at the far end of the block, takes the port hold from a copy of its own two registers (rst_n
sampled and the hold), which sample the same inputs at the same edges.

ring_rst_n
~~~~~~~~~~

ring_rst_n is asynchronous. Two flops synchronize it into clk_ring and two into clk_core. While it is in
effect, the ring forwards nothing, the configuration registers take their defaults, and the data path keeps
its applied configuration. When it ends, the next configuration transfer brings the defaults into the data
path. The minimum length of ring_rst_n is 4 clk_ring cycles.

Handshakes
~~~~~~~~~~

The configuration crosses from clk_ring to clk_core by a toggle handshake that runs all the time. The ring
side loads a holding register from the configuration registers and toggles its request. The clk_core side
sees the synchronized toggle, captures the holding register and toggles its acknowledge, and the ring side
starts the next transfer once it sees that acknowledge. A transfer takes three clk_ring cycles, so a write
to a configuration register reaches the data path within about 60 ns. The status snapshot works the same
way in the other direction, started by a ring write. rst_n sets a flag in the ring bridge that the next
capture clears, and the ring node, which sees it through a synchronizer of its own, returns 0 for status
reads while it is set.

The ring bridge sits at the east edge, while the units that take the configuration lie across the whole
block. Every unit therefore registers a captured value before any logic uses it:

- frame control registers ENABLE, and the lanes sample that register,
- the lanes and frame control register ALLOWANCE,
- the egress registers cfg_valid and CREDITS,
- the clock and reset unit registers cfg_valid for the port hold.

The data path thus applies a capture one cycle after it is taken, as if the handshake had taken it a cycle
later. Only ALLOWANCE applies a cycle earlier than the others, which is harmless because no rule orders it
against them.

Neither handshake starts a transfer while either reset is in effect. The clk_core side's seen register
follows the synchronized request in every cycle of its own reset or of a ring reset, and takes nothing
then. A ring reset clears the ring side's request, and a transfer that it catches is dropped, so the data
path takes only the pending value or, after the reset, the defaults. This relies on clk_core seeing
ring_rst_n two clk_core cycles after it falls, long before the ring side has finished its minimum of four
clk_ring cycles. A reset of one side alone therefore makes no false request and loses no acknowledge. The
ring side may miss a short logic reset of clk_core (9 cycles), which only delays a transfer, since the
clk_core side takes none during its reset.

Modes
-----

The block has two modes, ``func`` and ``shift`` (scan_mode = 1, scan_enable = 1). In shift the divide
counter is held, the gates' test enable opens every clock gate, the ring clock mux selects clk_core, the
ring reset synchronizers' outputs are forced inactive, and every flop is on clk_scan. The 16 scan chains
are stitched by location after global placement. No chain mixes clk_ring registers with the others, and
none ends on a synchronizer's first stage.

Floorplan
---------

The core was sized from the synthesis of the frozen RTL, with every flop counted as SDFHx1 and the macros
added, to be 52% full at an aspect ratio of 4:1. The outline is frozen at that size: a core of 387.936 x
97.200 um (360 rows of 7,184 sites) inside a die of 390.096 x 99.360 um. Pins follow the data flow: ingress
lanes 0 to 7 west to east along the south edge, egress across the north edge, ring and test on the east
edge, clock and reset on the west edge at mid-height.

The frame banks stand in one row in the middle of the block, one 2.16 um step of the macros' grid north
of the core's mid-height, so that the band south of the row, which carries the crossbar's writes into
the banks, has the more tracks (runs, The router's hot window south of the bank row). They stand as
mirrored pairs whose pin edges face a shared channel of about 12 um, which holds each bank's write, address and read-data registers and
their hold buffers. The late queue stands at one end of the row. Each ingress lane sits in a column under
its own pins. The crossbar sits south of the bank row, and the capture queues stand beside the row, those of
lanes 0 to 3 west of it and those of lanes 4 to 7 east of it. Every queue head feeds the crossbar's
arbiters, and their grants pop every head in the same cycle, so this loop must stay within the row's width.
The long wire from each lane is then its output register's transfer into clk_core, which has a whole core
period and only the queue's input select. Frame control stands west of the western queues and the ring
bridge east of the eastern ones. The sorter sits north of the bank row. Leaves 0 to 3 with their level-1
nodes and one level-2 node lie west of the row, leaves 4 to 7 and theirs east of it, and the root, the
packer and the egress register at the centre of the north band.

clk_core enters at the west edge. Its trunk runs east on M6 and M7 at five times the minimum width and twice
the spacing, in SLVT cells, and each unit region takes one branch, which feeds both its clk_core registers
and its clock gate. The trees are matched on the placement's wires. On the global routes the delay buffers of
that matching come out and every root takes its first size again, and the trees are matched afresh, so that the
latest tree as built sets the target rather than a tree padded on the placement's wires. Power
uses M1 and M2 rails, M5 and M7 straps, narrow M6 straps that join them (M5 on a close pitch over the
macros) and M8 and M9 straps that carry the block's supply pins. M6 carries no via stack, since the bank
row's horizontal crossings need its tracks. Signals stay on M2 to M7.

Clock tree budget
~~~~~~~~~~~~~~~~~

clk_core's insertion delay must stay within 350 ps at SS and the divided clocks' within 420 ps, and the
register trees of either clock that exchange data must be matched within 80 ps. clk_core enters at the west
edge and must reach the east end of the core, 388 um away, so most of the budget goes to the trunk. We
hold each level at SS to the following share, taken from run K's trunk on its global routes:

==================================================  ==========  =====================================
level                                               budget      run K, global routes
==================================================  ==========  =====================================
port and root buffer                                40 ps       36.6 ps
trunk: feed, centre, half and column inverters      140 ps      128.8 ps
branch to the region root, with any delay buffer    60 ps       58.3 ps
register tree: three buffer levels and the leaves   100 ps      94.4 ps
margin for the extracted wires                      10 ps       \-
total                                               350 ps      318.1 ps
==================================================  ==========  =====================================

A divided clock's tree starts at its gate copy, which stands where the region root stands, so the divided
clocks take the same budget with the gate in place of the region root and 70 ps to spare.

Power grid
~~~~~~~~~~

The static drop must stay within 3% of 0.63 V (18.9 mV) on each rail at SS. The block draws 75.6 mW at
SS in the workload (run J), 120 mA, and the register files take 39.7 mW of it (63 mA) within the bank row's
66 x 34 um, 13.8 mA in each frame bank. The typical-only views make these estimates. The current must
therefore reach the bank row from above without the horizontal signal layers that the row's crossings
need:

=====  =========  ========  =====================================================================
layer  width      pitch     role
=====  =========  ========  =====================================================================
M1/M2  0.018 um   0.54 um   rails along the rows
M5     0.12 um    5.4 um    joins the rails, vertical; 1.2 um over the register files, which
                            joins their M4 pins
M6     0.16 um    5.4 um    joins M5 to M7, horizontal, narrow to leave M6's tracks to signals
M7     0.544 um   5.4 um    carries the current up, vertical, on a layer that signals hardly use
M8     1.6 um     10.8 um   horizontal, no signal use; the block's supply pins with M9
M9     1.6 um     20.0 um   vertical; the block's supply pins, where the chip feeds the rails
=====  =========  ========  =====================================================================

Run J's grid, with 0.288 um M6 and no M7, dropped 10.4% at the frame banks. On run K's placement, with
run J's instance powers and the M9 straps as the feed, the grid of the table dropped 1.50% on VDD, against
2.79% with 0.288 um M7 straps and M8 at 21.6 um (estimates of our own analysis, not sign-off figures).

Sizing
------

The sizing of ``CHUNK_EVENTS`` is recorded in the runs folder with the cell counts of the first synthesis
by unit.
