Helston-SMT interface
=====================

This document gives everything that is seen at the ports and the ring registers of ``helston_smt``, with
the outcome wherever two requests meet on one address or resource. The frame rules that decide what comes
out are in the specification (Helston-SMT specification, Frames). Times are in clk_core cycles unless
stated.

Ports
-----

Clock, reset and test
~~~~~~~~~~~~~~~~~~~~~

===============  =====  ==========  =========================================================
port             dir    edge        function
===============  =====  ==========  =========================================================
clk_core         in     west        core clock, 888.889 ps; the scan clock in shift mode
rst_n            in     west        reset, active low, synchronous to clk_core
clk_ring         in     east        ring clock, 10 ns, asynchronous
ring_rst_n       in     east        ring reset, active low, asynchronous
scan_mode        in     east        1 in shift mode
scan_enable      in     east        1 while scan chains shift
scan_in[15:0]    in     east        scan chain inputs
scan_out[15:0]   out    east        scan chain outputs
===============  =====  ==========  =========================================================

Ingress
~~~~~~~

All ingress ports are timed on clk_div2 and lie on the south edge, stream 0 at the west.

===============  =====  =========================================================================
port             dir    function
===============  =====  =========================================================================
in_valid[7:0]    in     stream s offers a transfer
in_data[511:0]   in     stream s in bits 64s + 63 to 64s: key, crystal, energy
in_ready[7:0]    out    stream s can take a transfer; a register
in_phase         out    toggles at every clk_div2 edge after reset; the divider's phase
===============  =====  =========================================================================

A transfer is a clk_div2 edge with in_valid[s] and in_ready[s] both high. in_ready is a register, so the
aggregator sees it one clk_div2 cycle ahead of the edge that it governs.

Egress
~~~~~~

All egress ports are timed on clk_div4 and lie on the north edge.

=================  =====  ======================================================================
port               dir    function
=================  =====  ======================================================================
out_valid          out    a beat is on the port for this clk_div4 cycle
out_data[255:0]    out    four events, lane j in bits 64j + 63 to 64j, lane 0 earliest
out_keep[3:0]      out    lane j holds an event
out_carried[3:0]   out    lane j holds a carried event
out_late           out    the beat holds late singles
out_frame_end      out    the beat holds the last event of its frame
out_credit         in     one beat credit returned, high for one clk_div4 cycle per credit
out_phase          out    toggles at every clk_div4 edge after reset; the divider's phase
=================  =====  ======================================================================

A beat is on the port for exactly one clk_div4 cycle, and there is no ready signal. The block sends a beat
only while it holds a credit, and each beat spends one. After reset the credit count is the value of the
CREDITS register.

Ring
~~~~

All ring ports are timed on clk_ring and lie on the east edge.

===================  =====  ===================================================================
port                 dir    function
===================  =====  ===================================================================
ring_in_valid        in     a ring byte is on ring_in_data
ring_in_data[7:0]    in     ring byte from the previous node
ring_out_valid       out    a ring byte is on ring_out_data
ring_out_data[7:0]   out    ring byte to the next node
===================  =====  ===================================================================

Divider phase
-------------

Let R0 be the clk_core edge at which rst_n is first sampled high after a reset of at least 16 cycles. The
logic reset ends at edge R0 + 1. clk_div2 then rises at edges R0 + 3 + 2k and clk_div4 at edges R0 + 5 + 4k,
for k = 0, 1, 2 and so on. in_phase is 0 in reset, first toggles at edge R0 + 3 and then toggles at each
clk_div2 edge. out_phase is 0 in reset and first toggles at edge R0 + 5, then at each clk_div4 edge. The
phase depends only on the edge that releases rst_n, never on the reset's length.

Ingress behaviour
-----------------

Normal operation
~~~~~~~~~~~~~~~~

in_ready is low from the first clk_div2 edge after rst_n is sampled low until the configuration has been
captured after reset. It then rises, and each enabled stream's first transfer sets the frame grid
(Helston-SMT specification, Start after reset). in_ready of an enabled stream stays low after that first
transfer until every enabled stream has made its first transfer. A disabled stream's in_ready is high
whenever the ports are open, and its transfers are discarded.

After the grid is set, in_ready falls when the lane's two-entry input buffer is full. The buffer fills when
a single waits for the window, when the lane has no credit for its queue in clk_core, or when the banks are
contended.

A frame closes only once the watermark of every enabled stream is at or after its end (Helston-SMT
specification, Watermarks). An enabled stream without singles must therefore send idle markers, at a rate
of the aggregator's choice. An enabled stream that sends nothing stops every close.

Outcome of each single
~~~~~~~~~~~~~~~~~~~~~~

Every transfer whose energy is not 0 is a single. SINGLES counts a single of an enabled stream when its
outcome is decided, so SINGLES equals the placed singles plus CARRIED, LATE and DROPPED. Each single ends in
exactly one of these outcomes:

============================  =========================================================================
outcome                       seen at egress
============================  =========================================================================
placed in its frame           in a frame beat of that frame, out_carried low
carried                       in a frame beat of the next frame, out_carried high
late                          in a late beat (out_late high)
dropped (chunk and next full  nowhere; counted in DROPPED of its stream
or next out of the window)
late and late queue full      nowhere; counted in LATE_QUEUE_DROPS
============================  =========================================================================

Within a frame, events leave in key order. Events with equal keys leave in a free order, also when they
come from one stream. Frames leave in order. Late singles leave in the order in which they were written to
the late queue, which follows arrival for each stream and is free between streams.

Egress behaviour
----------------

Frame beats
~~~~~~~~~~~

Each frame's events are packed four to a beat in key order, lane 0 earliest. The frame's last event ends
its beat, so the last beat of a frame may be partial. out_keep marks the filled lanes from lane 0 upwards,
and out_frame_end is high on the last beat. A frame with no events sends nothing.

Late beats
~~~~~~~~~~

A late beat carries one to four late singles, from lane 0 upwards, with out_late high and out_carried and
out_frame_end low. Late beats never fall between two beats of one frame. They are sent at frame boundaries
and while no frame is being sent; the exact rules are given in the section Late beat rules below.

Credits
~~~~~~~

After each reset the credit count is loaded with the CREDITS register. Each beat spends one credit. Each
clk_div4 cycle with out_credit high returns one. A credit that would raise the count above the CREDITS
value is ignored, so credits returned while none is outstanding change nothing, also when a beat leaves at
the same clk_div4 edge. With the count at 0 no beat is sent and the tree stops behind the packer.

Ring
----

Packets
~~~~~~~

A packet is six bytes on consecutive clk_ring cycles with ring_in_valid high. A packet starts at a valid
byte after a cycle with ring_in_valid low, or after the sixth byte of the packet before.

======  ===========  ===============================================================
byte    name         meaning
======  ===========  ===============================================================
0       command      bits 7:6 operation, bits 5:0 hop count
1       address      register address
2 to 5  data         32-bit data, least significant byte first
======  ===========  ===============================================================

============  ===============================================================
operation     meaning
============  ===============================================================
00            no operation; forwarded unchanged
01            write
10            read
11            done; forwarded unchanged
============  ===============================================================

Every node forwards every byte with a latency of exactly two clk_ring cycles: a byte on ring_in at edge n
is on ring_out at edge n + 2, with ring_out_valid equal to ring_in_valid. A node acts on a write or read
packet whose hop count is 0. It then changes the operation to done, and for a read it replaces the four
data bytes with the register's value. A node that does not act on a write or read packet decrements its hop
count, so the node that acts is the one that many hops down the ring. A write takes effect once its sixth
byte has arrived. A run of fewer than six valid bytes changes no register. Since the command byte leaves
before the node can know how long the run is, such a run is still forwarded with its hop count decremented,
or with its operation set to done at hop 0, and a short read has the data bytes that did arrive replaced.

ring_rst_n reaches the node through a two-flop synchronizer in clk_ring. From the third clk_ring edge after
ring_rst_n falls, ring_out_valid is low and ENABLE, ALLOWANCE and CREDITS hold their defaults. The node takes
bytes again from the third clk_ring edge after ring_rst_n rises, or from the fourth if the rise meets an
edge. A byte before then is dropped, so the previous node must send nothing until then.

Registers
~~~~~~~~~

Registers are 32 bits wide. A read of an unused address returns 0, and a write to one is ignored. Bits not
listed read 0 and ignore writes.

=========  ================  ====  ==========  ===============================================
address    name              type  default     meaning
=========  ================  ====  ==========  ===============================================
0x00       ID                RO    see below   bits 31:8 0x48534D, bits 7:0 CHUNK_EVENTS
0x01       ENABLE            RW    0xFF        bit s enables stream s
0x02       ALLOWANCE         RW    0           bits 15:0, the lateness allowance in ticks;
                                               a larger value than 15 x 512 x CHUNK_EVENTS - 1
                                               is stored as that value
0x03       CREDITS           RW    8           bits 3:0, egress credits after reset; 0 is
                                               stored as 1
0x04       SNAPSHOT          WO    0           a write of any value starts a status snapshot;
                                               ignored while one is in progress; reads 0
0x05       STATUS            RO    0           bit 0 a snapshot is in progress
0x10+s     SINGLES[s]        RO    0           singles that stream s transferred
0x18+s     LATE[s]           RO    0           singles of stream s judged late
0x20+s     CARRIED[s]        RO    0           singles of stream s carried
0x28+s     DROPPED[s]        RO    0           singles of stream s dropped (chunk full)
0x30       LATE_QUEUE_DROPS  RO    0           late singles dropped because the queue was full
0x31       FRAMES_CLOSED     RO    0           frames closed
0x32       BEATS_OUT         RO    0           beats sent on egress, frame and late
=========  ================  ====  ==========  ===============================================

The counters count from rst_n, wrap at 2^32, and are read through a snapshot: a write to SNAPSHOT copies
every counter into the status registers at one clk_core edge, and STATUS bit 0 stays high until the copy
is done. A read of a status register while STATUS bit 0 is high returns 0.

rst_n clears the counters and leaves the status registers as they are. Within three clk_ring cycles of
the logic reset, status reads start to return 0, and they return 0 until a snapshot taken after the reset
completes. A read that comes earlier returns the last snapshot. A snapshot started while the clk_core side
is in reset copies nothing. A ring reset leaves the counters and the status registers alone.

ENABLE, ALLOWANCE and CREDITS reach the data path by the configuration handshake (Helston-SMT specification,
Handshakes). A write of ENABLE or ALLOWANCE applies to every transfer accepted from six clk_ring cycles and
eight clk_core cycles after the clk_ring edge that takes its sixth byte. Which earlier transfers take it is
free. ALLOWANCE can also reach transfers still in the lane's input buffer, because a lane applies it when
it decides a transfer. ALLOWANCE keeps bits 15:0 of the written value before it saturates, and CREDITS
keeps bits 3:0. CREDITS is taken only when the egress port opens after an rst_n.

Where requests meet
-------------------

========================================  =====================================================================
case                                      outcome
========================================  =====================================================================
equal keys in one frame                   both leave in that frame, in a free order
two lanes want one bank in one cycle      a round-robin arbiter grants one, the other waits in its queue;
                                          each lane's watermark is taken in the cycle its own single is
                                          granted the bank
late single for a frame being read        it is late by its stream's watermark, so it goes to the late queue
                                          and never to the bank
carry into a full frame                   the single is dropped and counted in DROPPED
carry out of the window                   a single whose chunk is full at offset 15 is dropped and counted
single 16 frames ahead                    waits with in_ready low; its key moves the watermark first
ring write during a snapshot              a write to SNAPSHOT is ignored; a write to ENABLE, ALLOWANCE or
                                          CREDITS is stored and goes with the next configuration transfer
ring read during a snapshot               status registers return 0; STATUS is exact
status read meeting rst_n                 the last snapshot or 0, never a mix of the two
credit returned with none outstanding     ignored, the count stays at the CREDITS value, or goes to
                                          CREDITS - 1 when a beat leaves at the same clk_div4 edge
late queue full                           the late single is dropped and counted in LATE_QUEUE_DROPS
rst_n during a configuration transfer     the clk_core side takes the next transfer after reset; no port
                                          opens before it
ring_rst_n during a transfer              the transfer is dropped; the data path keeps its configuration,
                                          or takes the pending one, until the ring sends the defaults
                                          after the reset
========================================  =====================================================================

Late beat rules
---------------

The stager holds up to four late singles. It reads the late queue, one single a clk_div4 cycle, while
the queue is not empty and the stager and the read in flight hold fewer than four. A late beat carries
the stager's singles in lanes 0 up and empties the stager. At a clk_div4 edge where a beat can be sent,
the packer chooses in this order:

1. After a frame beat without out_frame_end, only the frame's next beat may go.
2. If a frame beat is waiting, one late beat goes first when the stager holds a single and no late beat
   has gone ahead of a waiting frame beat since the last out_frame_end beat. Otherwise the frame beat
   goes.
3. With no frame beat waiting, a late beat goes when the stager holds four singles, or when it holds at
   least one and the late queue is empty with no read in flight.

At most one late beat therefore goes ahead of a waiting frame at each frame boundary, and late beats go
freely while no frame is waiting.

Egress port rules
-----------------

Every decision is taken at a clk_div4 edge from the values before it.

- The port is open at an edge when the configuration has been captured after reset and the ports are
  not held.
- The credit counter takes the CREDITS value at every edge where the port is closed and at the first
  edge where it is open. From the next edge it adds one for out_credit high, but never above the CREDITS
  value, and then takes one off for a beat sent.
- A beat is sent at an edge where the port is open, was open at the edge before, and the counter is
  not zero. It shows as out_valid high for the following clk_div4 cycle.
- Lanes with out_keep low carry zeros in out_data and out_carried. While out_valid is low, out_data,
  out_keep, out_carried, out_late and out_frame_end hold the last beat, or read 0 if no beat has been
  sent since the logic reset.
- BEATS_OUT counts every beat sent, frame or late.
