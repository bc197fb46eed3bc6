Helston-SMT design review
=========================

The plan was reviewed twice against the requirements, by working concrete cases through it. The first
round gave findings R1 to R14, the second gave C1 to C6. Each row gives the failing case, its severity, the
fix now in the specification or the reason for none, and the test or run that covers it. Bench runs are
named as in the verification plan (Helston-SMT verification plan).

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The window counted from the oldest open frame. With frames 10 and 11 closed but unread and 12 open,
       singles for frame 26 went into slot 10 and overwrote frame 10 before its read.
     - serious
     - The window counts from R, the oldest unreleased frame. A single 16 or more frames ahead waits.
     - bench run window; protocol models
   * - R2
     - A stream at R + 15 with a full chunk carried its next single into R + 16, which is R's slot.
     - serious
     - A carry into a full chunk or out of the window is dropped and counted.
     - bench run window
   * - R3
     - Lateness judged from clk_core's close state let a single be written after its frame's read.
     - serious
     - A single is late by its own stream's watermark, decided in the lane.
     - bench run late; protocol models
   * - R4
     - Separate rst_n synchronizers let a lane accept transfers while clk_core was in reset, and left the
       late queue's reader against a reset write pointer.
     - serious
     - rst_n is registered once in clk_core. The ports are held one clk_div4 period before the logic
       enters reset and open last.
     - bench run reset_core
   * - R5
     - An asynchronous rst_n could set the divider's phase a cycle apart from the neighbours'.
     - serious
     - rst_n is synchronous, and the phase follows its release (see C1).
     - bench run reset_core
   * - R6
     - A reset of one side of a toggle handshake made a false request or lost an acknowledge.
     - serious
     - No transfer starts while either reset is in effect, and each side loads its seen register from the
       other side's synchronized toggle.
     - bench runs reset_core and reset_ring
   * - R7
     - At widths 5, 6 and 7 the last frame before the key's wrap was short, and lanes stalled or wrote the
       wrong slot every 67.1 ms.
     - serious
     - Frames are numbered from R's start key, which advances by one frame length modulo 2^32.
     - bench run wrap, at width 4 only
   * - R8
     - A separate end-of-frame marker and one beat register made a frame take 17 beats (941 events per
       1000 cycles).
     - serious
     - The frame's last event carries the end flag, and the packer has two beat registers.
     - bench run workload, figure egress_events_per_kcycle
   * - R9
     - The outline sized from plain flops started placement near 59% after the scan swap.
     - serious
     - The outline counts every flop as SDFHx1.
     - floorplan script and the CI floorplan check
   * - R10
     - The strip south of the bank row held the crossbar, all lane queues and part of ingress, near 95%.
     - serious
     - Each lane's capture registers and queue stay in its own column. Only the crossbar sits under the row.
     - placement density map in the runs folder
   * - R11
     - The root node's compare-and-pop loop reached children 57 um away.
     - serious
     - Each node's input buffers sit beside its comparator, with credit flow control on the links.
     - placed timing at SS in the runs folder
   * - R12
     - The register budget left out clock to output.
     - minor
     - Restated as about 675 ps. The sorter and merge nodes may use SLVT within the 25% limit.
     - placed timing at SS
   * - R13
     - The port budgets left out the setup uncertainty.
     - minor
     - Restated as 1,014 ps for ingress and 1,849 ps for egress.
     - sign-off timing
   * - R14
     - An allowance of 15 frames or more deadlocks the window.
     - minor
     - The ALLOWANCE register stores at most 15 frames less one tick.
     - bench runs window and ring; message model

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The plan set the divider's phase from the first low sample of rst_n, so reset lengths of 100 and
       101 cycles left clk_div2 one core cycle apart from a neighbour that counts from release, with 179 ps
       left of the ready budget and nothing in the SDC to see it.
     - serious
     - The divide counter is held at 0 through the logic reset and starts at a fixed edge after rst_n is
       sampled high. in_phase and out_phase carry the phase to the neighbours.
     - bench run reset_core, resets of every length modulo 4
   * - C2
     - A stream with no events in a frame left its leaf with nothing to carry the last-event flag, so the
       merge node waited for the next frame or hung.
     - serious
     - A leaf half with no event presents one empty token, and a node whose inputs were both empty emits
       one. A wholly empty frame sends nothing on egress.
     - bench run enable (a stream of idle markers only); tree unit bench
   * - C3
     - The first frame's start key and the watermarks had no defined value after reset, so a first key far
       from 0 hung the block or made every single late.
     - serious
     - After reset every enabled stream's first key is collected, and S is set to the earliest less the
       allowance.
     - bench run wrap (first keys 0x10000000 and 0x90000000)
   * - C4
     - Enabling a stream that ran behind, or raising the allowance, moved a watermark behind closed frames
       and hung the window.
     - serious
     - A lane's watermark never moves backwards and never lies before the floor F, the end of the newest
       closed frame.
     - bench run enable; message model
   * - C5
     - rst_n alone returned the clk_core copies of the configuration to their defaults while the ring
       still read back the programmed values.
     - serious
     - The configuration handshake runs all the time, and the ports open only once a full configuration
       has been captured after reset.
     - bench runs credits and reset_core
   * - C6
     - With an allowance between 14 and 15 frames, a single 16 frames ahead waited with its watermark
       update stuck behind it, and R never closed.
     - serious
     - Before a single waits, its lane sends a watermark update that takes in its key.
     - bench run window (largest allowance, sparse streams); protocol models

Protocol models
---------------

The Murphi models of the frame-slot protocol (Frame-slot protocol models) found the rows below. Their
sizes and cuts are given there.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - A stream disabled in traffic left the close condition at once, while its queue still held writes
       for open frames, which could then land in a frame already read.
     - serious
     - Every lane entry carries the stream's enable, and frame control counts the stream while its ENABLE
       register is set and until the last entry that the lane delivered was sent disabled. The stream
       leaves the close condition at the edge that grants that entry, so a close can come two edges after
       the grant of the stream's last write, one edge sooner than a close by a watermark. That write's
       fill count then reaches R's row register at the edge that starts the read, with no edge to spare,
       and its SRAM write has one edge to spare.
     - message model; bench runs enable and enable_traffic
   * - M2
     - A stream enabled in traffic could judge a single on time for a frame that closed without it,
       because the floor reaches the lane through a register.
     - serious
     - The lane samples frame control's ENABLE register at its first clk_div2 edge after the register
       changes, and the floor of that edge holds every close made without the stream. The lane takes
       transfers only from its second ENABLE register, so its first decision uses the floor of the next
       clk_div2 edge. The decision sees every close up to two clk_core cycles after the last one that it
       must see, a margin of one clk_div2 edge (1,777.8 ps), or three cycles in the other phase. On the
       ring bridge's register the margin would be one clk_core cycle (888.9 ps). The pipeline model has
       no ENABLE writes.
     - bench runs enable and enable_traffic, which fails when the lanes take the ring bridge's register
   * - M3
     - With no stream enabled, frames closed with an empty condition and S ran ahead of detector time
       until the key order broke.
     - serious
     - No frame closes while no stream is enabled.
     - message model; bench run enable
   * - M4
     - A credit return as a one-cycle pulse lost credits between the lane's edges and stopped the lane.
     - minor
     - The return is a count held until the lane's next edge.
     - pipeline model
   * - M5
     - A two-cycle watermark compare that did not carry its frame closed f + 1 on f's result.
     - minor
     - The compare is redone after each close, so at most one frame closes every two cycles.
     - pipeline model
