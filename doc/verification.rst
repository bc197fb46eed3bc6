Helston-SMT verification plan
=============================

The top-level testbench ``helston_smt_tb`` drives the eight ingress streams, plays the matcher on egress
and drives the ring, all from the specification and the interface document. It reads ``CHUNK_EVENTS``
from the ID register and derives every key and frame from it, so it runs unchanged at any width. The
reference model (package ``helston_model``) decides from the rules of the specification what becomes of
every accepted single: its frame, counted from the grid's start key on an unwrapped time line, and
whether it is placed, carried, late or dropped. The model keeps each stream's watermark, fill counts and
lateness exactly as the lane must, so most outcomes are fixed before the single reaches the banks.

Every single carries its stream and a serial number in its crystal and energy fields, so each event on
egress is traced to one accepted transfer. The scoreboard checks:

- every event against the model's outcome, and that nothing is lost, duplicated or left over,
- frames in order, key order within a frame, out_carried exactly on the keys before the frame's start,
- out_keep filled from lane 0, full beats except a frame's last, out_frame_end, zeros in empty lanes,
  and the outputs holding the last beat while out_valid is low,
- late beats only between frames, each late single once and in arrival order for its stream, or counted
  in LATE_QUEUE_DROPS,
- no frame leaving before every enabled watermark has passed its end,
- the credit count as the egress port rules give it, from the CREDITS value taken when the port opened,
- in_ready, in_phase and every egress output changing only at their own divided-clock edges, and the
  phase outputs against the edges that the release of rst_n fixes,
- ring bytes two clk_ring cycles after they entered, with the command, hop count and data that the
  packet rules give,
- every counter, read through a snapshot once the block is quiet, against the bench's own counts.

Where an outcome depends on timing that the bench cannot see, the model accepts each outcome that the
specification allows and settles it from what the egress shows:

- A carry whose target may lie just outside the window depends on the lane's copy of R. The model holds
  that stream's later placements until the target frame leaves, then finds the point at which the window
  opened that explains what was sent, and checks that one exists.
- During a ring write of ALLOWANCE, or a ring reset that returns it to 0, each watermark is kept as a
  range. The generators send no single whose lateness falls inside that range.
- A stream enabled in traffic starts from a watermark between the end of the newest frame that has left
  and the floor that the other streams allow.
- Transfers that a stream makes while its ENABLE change is on its way stay out of the model. The lane
  takes the change at one edge, so the singles that it decided, which SINGLES counts, are the first of
  those transfers after a disable and the last after an enable. The egress must show exactly those,
  each late if its frame closed without the stream, and otherwise placed, carried or dropped as the
  chunk fills. A frame counts as closed without a newly enabled stream when it has left 420 cycles
  after the write was queued, and a frame that waited must not leave before that stream's watermark
  passes its end.
- Late singles that never leave must equal LATE_QUEUE_DROPS.

Each run ends with BENCH PASS, or BENCH FAIL and the reason. A watchdog in simulated time and a bound on
every wait end a hung run with BENCH FAIL.

Runs
----

==============  ==========================================================================  ============
run             what it checks                                                               review
==============  ==========================================================================  ============
workload        every stream fills its chunk in every frame, frames offered faster than      R8
                drained, no late single; prints FIGURE egress_events_per_kcycle
latency         frames closed one at a time with the tree idle and credits free, some        C2
                with one event and some wholly empty (which must send nothing); prints
                FIGURE close_to_beat_cycles, the largest over the run; then a single
                granted one cycle before the watermark that closes its frame, which is
                read at once
ordering        random and equal keys, carries, late singles, a disabled and an idle          \-
                stream, a random allowance, credits returned promptly, slowly or not at
                all
window          the window's end with R held by a stream behind it (carry into R + 15,       R1, R2, R14,
                drop at R + 16, a single 16 frames ahead waiting), five streams disabled     C6
                while each holds a waiting single and one behind it that could otherwise
                be handled at once, frames closed faster than read with the egress
                stopped, the largest allowance written above its limit with sparse streams
late            late singles in every cycle around a close, with the closing and late        R3
                roles turning over every stream; 74 late singles into a stopped egress,
                of which the queue and the stager keep 68; 40 late singles from every
                stream at once, so every lane queue waits full behind its head; in
                every lane, watermarks up to 8 ticks before and after each frame end of
                the window, with a single for the frame that has ended (late) and
                singles on both sides of the end
credits         credits returned with none outstanding, rst_n alone keeping the ring's       C5
                values (4 credits, streams 0 and 7 disabled), CREDITS 0 and 15, CREDITS
                written without rst_n changing neither the count nor its ceiling; with 4
                credits and with 1, a spare credit at every clk_div4 edge up to and at
                the edge of the first beat and none after, so exactly 3 and 0 more beats
                must leave
wrap            keys across the 2^32 wrap, first keys anywhere after a reset in              R7, C3
                mid-traffic (0x90000000, 0x10000000, 0xFFFFFF00, and 0x10 less the
                allowance)
enable          a larger allowance in mid-traffic reopening nothing; each stream in turn     C4, M1, M2,
                disabled in mid-traffic while the others close frames without it, then       M3
                enabled again behind them
enable_traffic  each stream in turn disabled while its singles for the open frame wait       M1, M2
                behind the other lanes' writes to its bank, and enabled again around a
                close made without it while it offers singles for that frame in every
                clk_div2 cycle, each ENABLE write stepped by one core cycle around the
                point where the outcome turns over; the cycles from closing transfer to
                the stream's first single taken larger in every late round than in
                every placed one
reset_core      rst_n of every length modulo 4 at and near the minimum, asserted at each     R4, R5, C1,
                phase of clk_div4 in mid-traffic and in saturated traffic, with ingress,     C5, R6
                egress and ring asked in the first cycle after; a snapshot during rst_n;
                a SNAPSHOT write while the ring sees the reset, with STATUS read right
                behind it; SINGLES[0] read back to back across rst_n of 16 to 19 and 40
                cycles, started at twelve points of the packet, where every read must
                give the last snapshot or 0, and 0 once its address byte is sent 30 ns
                or more after the logic reset, also after traffic, until the next
                snapshot; rst_n in each of 100 core cycles after a configuration
                write, every third one with another stream disabled through the start
                step; rst_n inside a frame, with the egress stopped at zero credits
                after the frame's first beats, then a late single before any frame
                beat, which must leave within 200 core cycles of its transfer
reset_ring      ring_rst_n alone in mid-traffic with an access in the first cycle after      R6
                it, in each ring cycle of a configuration write and of a snapshot, both
                resets together at their minimum lengths from mid-traffic
ring            defaults, fields and saturation, unused addresses and aliases, hop counts,   R14
                no-operation and done packets, short runs, back-to-back packets, a read
                during a snapshot, counters quiet and in mid-traffic
==============  ==========================================================================  ============

The throughput figure counts the events of every beat from the first beat of frame 4 to the last beat of
frame 35, over the cycles from the first of those beats to four cycles after the last, so a beat on every
clk_div4 edge gives 1000.

Snapshot check
--------------

The ring node takes the status snapshot registers in clk_ring without a synchronizer, so they may change
only at a capture, while the node's snapshot_busy is high. A change at another edge shows at no port in
a simulation without delays, and the sign-off bench may not reach inside the design. The check is
therefore a module of its own, ``snapshot_check`` in ``tb/snapshot_check.sv``, bound into
``helston_smt``. It ends a run with BENCH FAIL at any clk_core edge that changes one of the registers
while snapshot_busy is low. ``make unit`` builds the bench with it as the sign-off builds the bench, and
runs it with every plusargs entry of ``design.json``.

The unit benches hold the ring and egress units to the same rules:

- ``tb_handshake`` applies the snapshot check at every clk_core edge. After rst_n at each of 90 core
  cycles of a snapshot, the registers must hold the last copy or a whole new one, and SINGLES[0] must
  read 0 unless the copy was taken after the reset.
- ``tb_ring_node`` requires status reads of 0 before the first snapshot, and after rst_n until the next
  snapshot, with the snapshot registers left as they were by rst_n.
- ``tb_egress_pack`` compares the credit counter with its model at every clk_div4 edge. The model adds
  a returned credit up to cfg_credits and then takes off the beat. With 4 credits and with 1, spare
  credits go out up to and at the edge of the first beat, and every credit is then withheld for 200
  clk_div4 cycles, in which exactly 4 and 1 beats must leave.

Results
-------

All twelve runs take 4.4 s of simulation together under ``signoff run --only
lock,design,bench,mutants,coverage -j 4`` (enable_traffic 1.7 s is the longest, workload 0.04 s the
shortest). Every run ends with BENCH PASS at width 4 over sixteen seeds and at widths 5 and 8 over four
seeds, run by hand from the same bench. The figures are egress_events_per_kcycle 1000 (run workload) and
close_to_beat_cycles 32 (run latency). The latency figure was 30 until the sorter took a fourth cycle,
and it is now at the limit.

The bench with the write before its close in run latency and the ENABLE order in run enable_traffic,
both described below, was run on the RTL of commit e83dd19, with the bench of commit 2ec0a69 and those
changes. ``signoff run --only lock,design,bench -j 2`` passes all twelve runs (100 s with the build),
with the same figures. Built by hand with Verilator, every run passes at width 4 over seeds 1 to 8,
and runs latency and enable_traffic pass at widths 5 and 8 over seeds 1 to 4. The twelve runs take
4.0 s together at seed 1, of which run latency takes 0.10 s.

The spare credit of run credits, the status reads across rst_n of run reset_core and the snapshot check
were run on the RTL of commit 2765280 and of commit 5d4f60a. The bench was built with Verilator 5.046
and the flags of the sign-off's bench check (``--timing``, ``--x-initial unique``, ``--x-assign unique``,
``-O1``), with the kit cells from the unit benches' models, and each plusargs entry of ``design.json``
was run at seed 1 with ``+period_ns=0.888889``, four runs at a time. The sign-off itself was not run.
On commit 2765280 all twelve runs pass, with and without the snapshot check, in 5.9 s of CPU time
together (reset_core 2.0 s, enable_traffic 1.6 s, the rest under 0.7 s each). Runs credits and
reset_core also pass at seeds 2 to 7 from random register states. On commit 5d4f60a:

=============================  ====================================================  =====================
check                          RTL of commit 5d4f60a                                 RTL of commit 2765280
=============================  ====================================================  =====================
run credits                    BENCH FAIL credits: 5 beats outstanding against 4     BENCH PASS
                               credits, at seeds 1 to 5
run reset_core                 BENCH PASS                                            BENCH PASS
twelve runs with the snapshot  window, credits, wrap, reset_core and reset_ring      all pass
check                          fail with BENCH FAIL snapshot: a status snapshot
                               register changed at a clk_core edge where the ring
                               node's snapshot_busy was 0
tb_egress_pack, seeds 1 to 4   FAIL at every seed, at seed 1 with 5 beats with the   PASS
                               credits withheld, expected 4, and credit count 5,
                               model 4
=============================  ====================================================  =====================

Run reset_core passes on both, because a status read returns the last snapshot or 0 on either RTL in
a simulation without delays. Only the snapshot check tells them apart. ``tb_handshake`` and
``tb_ring_node`` need the snapshot flag's port, so they were run on commit 2765280 alone.

Run enable failed at first in most seeds: frames stopped closing once a stream was disabled. The fault
was in the bench. Its traffic draws each stream's count of singles in a frame at random from zero up to
the chunk width, so an enabled stream could send nothing in the run's last two frames, and its watermark
then stayed behind the frame that the bench waited for. The specification closes a frame only once every
enabled watermark has passed it, so the RTL was right to wait. The run now sends idle markers after its
traffic, which carry every watermark on.

Run enable_traffic queues each ENABLE write at the same phase of the configuration transfer, so the
change reaches the data path a fixed time after the write, and steps the closing transfer or the
disabled stream's burst against it. At width 4 a closing transfer up to 93 cycles after the write was
queued leaves the newly enabled stream's singles late, and one from 94 on makes the frame wait for the
stream, which then places them. The lane took its first single 104 or 105 cycles after the write was
queued. A disabled stream's burst of eight singles was taken whole when it started up to 87 cycles after
the write, not at all from 102 on, and in part in 29 of the 58 rounds. A trace of frame control on a
copy of the RTL put the closes of the late rounds from 9 cycles before its ENABLE register changed to
the same edge, and showed writes of the stream in its lane queue at that change in 19 of the disable
rounds.

The lanes take ENABLE from frame control's register, which also decides the close. A close made
without a newly enabled stream therefore comes before the lane's first sample of the change, and a
close that waits for the stream comes at that sample or after it. The lane's first single follows its
sample, and a close follows its closing transfer, by fixed numbers of cycles, so run enable_traffic
now requires the cycles from the closing transfer to the first single taken to be larger in every
round that left the stream late than in every round that waited for it. On the RTL they are 12 or
more in the late rounds and at most 10 in the placed ones, at every seed from 1 to 8
(``enable: first single taken from +12 cycles after the closing transfer in late rounds, up to +10 in
placed rounds``).

A copy of the RTL with the lanes wired to the ring bridge's register passed every run before this
check. Its lanes sample the change one clk_core cycle sooner in half the phases, and in two rounds at
the edge of a close made without the stream, so run enable_traffic now fails on it at seeds 1 to 4:
``BENCH FAIL enable_traffic: ENABLE reached the lane no later against a close made without the stream
than against one that waited for it: first single 10 cycles after the closing transfer in a late
round, 10 in a placed round``. No single is misjudged on that copy. The lane takes transfers only once
its second ENABLE register holds the change, and its first decision uses the floor of the clk_div2
edge after its sample, which holds the close.

The table gives the margin of the lane's first decision after an ENABLE set, for the worst phase of
the change against clk_div2: the clk_core cycles from the last close that the decision must see to
the last close that it can see. Frame control's register changes at some edge, and every close made
without the stream is at that edge or before it. The lane's first sample comes one or two cycles
later, and its first decision uses the floor of the clk_div2 edge after that.

=======================  ==============  =====================================================
lanes take ENABLE from   lane registers  margin
=======================  ==============  =====================================================
frame control (RTL)      two             2 clk_core cycles, one clk_div2 edge, 1,777.8 ps
the ring bridge          two             1 clk_core cycle, 888.9 ps
frame control            one             0, the last close is seen just in time
the ring bridge          one             short by one cycle, run enable_traffic fails
=======================  ==============  =====================================================

A copy whose lanes take the change from frame control's register at their first edge passes every
run at seed 1, and runs enable and enable_traffic at seeds 2 to 4, so no run fails without the lane's
second ENABLE register. Run enable_traffic fails on each of two other copies of the RTL, while runs
ordering, window, late, credits, enable and reset_core pass on both:

- Lanes wired to the ring bridge's register that also take the change at their first edge:
  ``BENCH FAIL enable_traffic: stream 1, ENABLE was set: transfer 25 of 60 (single 2851 for frame 103
  at core cycle 52643, 35 taken) left in nothing, expected a late beat``.
- Frame control counting a stream only while its ENABLE bit is set: ``BENCH FAIL enable_traffic: stream
  0, ENABLE was cleared: transfer 0 of 8 (single 908 for frame 33 at core cycle 16827, 4 taken) left in
  nothing, expected frame 33``.

Run latency ends with the case that the frame-slot pipeline model found at the end of the write path
(Frame-slot protocol models, Deliberate breaks): a single granted one cycle before the watermark that
closes its frame, and the frame read as soon as it closes. Stream 0's single for R is the first of its
chunk, so it asks for bank 0, at the same edge as a single of every other lane for R + 1, whose
watermarks are past R already. Bank 0 granted stream 0 last, so its arbiter takes the seven others
first, and stream 0's closing idle marker, right behind the single in its queue, is granted in the
next cycle. With the tree idle the close starts the read at once, and frame control reads stream 0's
chunk first. R must send the single. A trace of frame control and the crossbar on a copy of the bench
found this timing once in every run latency, at seeds 1 to 8 and at widths 4 and 8: at seed 1 and
width 4 the single was granted at core cycle 7274, its watermark at 7275, and R closed and its first
read started at 7277, with a fill count of 1 for stream 0.

The fill counts decide which words of a read are valid. On copies of the RTL whose fill count updates
take more registers, at width 4 over seeds 1 to 4:

- two more registers: run latency fails, ``BENCH FAIL latency: frame 48, closed one cycle after the
  grant of stream 0's single, never sent it``, and so it does at width 8. The bench of commit 2ec0a69
  passes run latency on this copy.
- one more register: run latency passes, since this path has the one edge to spare that the model
  found.

Run enable_traffic fails on both copies, because a disabled stream closes its frame sooner. The
stream leaves the close condition at the edge that grants its disabled entry, and the frame can close
at the next edge, two edges after the grant of the stream's last write, which is one edge sooner than
a close by a watermark. The last write's fill count then reaches R's row register at the edge that
starts the read, with no edge to spare. At seed 1 stream 0's last write of a burst was granted at core
cycle 65980, its disabled entry at 65981, and R closed and was read at 65982. On the copy with one
more register: ``BENCH FAIL enable_traffic: stream 0, ENABLE was cleared: transfer 0 of 8 (single 3572
for frame 129 at core cycle 65973, 1 taken) left in nothing, expected frame 129``. The SRAM write
itself has more room. On a copy with one more register between each bank's write register and its
macro every run passes at seed 1. With two more only run enable_traffic fails at seed 1, and it fails
at seeds 1 to 4 while run latency passes: ``BENCH FAIL enable_traffic: frame 129 holds key 06dca6cd of
frame 113``, an old word of the slot. The write therefore reaches the SRAM with one edge to spare
after a close by a disabled stream, and with two after a close by a watermark.

The mutants check (``signoff run --only lock,design,bench,mutants``) first caught 26 of 30 mutants and
17 of 20 control mutants. Three of its seven survivors now fail a run, each shown on a mutated copy of
the RTL over eight seeds:

- a watermark less than 8 ticks past the end of frame R + 12 no longer made a single for that frame
  late (run late, watermarks at every frame end),
- a lane disabled through an rst_n sent withdrawals of a first key that it had never sent, without
  end, so the grid was never set (runs credits and reset_core),
- a lane disabled with a waiting single still handled the single queued behind it (run window).

With these tests the check catches 28 of 30 mutants (93.3%, at least 85) and 18 of 20 control mutants
(90%, at least 70), with two others proved equivalent in each draw. Four survive, and no test written
from the specification can fail them:

- The marker flag of one lane inverted. The lane then sends a watermark-only entry every second cycle
  that it has nothing else to send, each with the lane's true watermark, so frame control's state does
  not change. The entries only take credits and queue places, which leave at once unless an arbiter
  holds the head. Traced against the RTL at seed 1, every run gives the same transfers and beats
  except reset_core, where saturated traffic moves a few transfers by one clk_div2 cycle. The
  interface lets in_ready fall under contention, so that timing is not checked.
- Frame control's read stream without its reset. Every read sets the stream to 0 as it starts, and
  while no read is in progress the stream reaches only the bank read address, with the read enable
  low, and sorter fields whose valid bits are low. The mutant is equivalent.
- The sign bit of the key-against-floor compare stuck in one lane. It matters only while the floor
  is later than the watermark of a lane that is placing a single. A stream counts in the close
  condition from its ENABLE write until its lane has reported it disabled, and its lane places only
  within that time, after taking the floor of the frames that closed without it (Helston-SMT
  specification, Enabling and disabling streams). Every later close needs frame control's copy of
  the watermark, which never leads the lane's own, so the floor never passes it. Only keys more than
  2^31 ticks apart, which the specification excludes, could reach the condition. A check on it in a
  copy of the lane never fired in any run over eight seeds.
- Bit 18 of the BEATS_OUT snapshot, listed under Not covered.

After the later changes to the reset copies and the lane capture, the check showed two new survivors.
Both now fail a run, each shown on a mutated copy of the RTL over five seeds, while the RTL passes
every run over six. On the RTL and bench of commit 2788c7b the check again catches 28 of 30 mutants
(93.3%) and 18 of 20 control mutants (90%), and its survivors are the marker flag (in two lanes), the read
stream's reset and bit 18 of BEATS_OUT, all described above.

With the configuration copies, the split merge tree resets and the early leaf key (runs, Placed timing
closed), the check again catches 28 of 30 mutants and 18 of 20 control mutants, with the same four
survivors (the marker flag in lanes 3 and 4). With run enable_traffic added, on the RTL of commit
2114117, it gives the same figures and the same four survivors. With the write granted one cycle before its
close added to run latency and the ENABLE order check added to run enable_traffic, on the RTL of commit
e83dd19, ``signoff run --only lock,design,bench,mutants,coverage`` again catches 28 of 30 mutants and 18 of
20 control mutants, with the same four survivors, and coverage passes. On the RTL of commit 2765280 with
the bench of commit 3bc111b it gives the same: 28 of 30 and 18 of 20 caught (one more control mutant
proved equivalent), the same four survivors, line coverage 99.82% and branch coverage 99.76%, and the
bench's 16 items pass with 1000 events per thousand cycles and 32 cycles from close to beat.

- The second register of the clock and reset unit's own reset pair stuck at 0. The port hold does not
  change, because the ring bridge clears the captured configuration in the same cycles and the hold
  waits for a new one. The ring side, however, no longer sees clk_core in reset, so a SNAPSHOT write
  during rst_n starts a snapshot, which the clk_core side acknowledges and does not take. Run
  reset_core now holds rst_n for 400 cycles and reads STATUS right behind such a write. It must read
  0, and the mutant reads 1 at every seed.
- The held pop of lane 0's credit return inverted. Every clk_div2 period with no pop in its first
  cycle then returns a credit, so a lane whose head waits overfills its four-entry queue. Run late now
  sends 40 late singles from every stream at once, which the late queue takes one every second cycle.
  The mutant overwrites queue entries, so stream 0's late singles leave out of order at every seed.

Planted faults
--------------

The sign-off's faults check plants each fault that ``signoff/helston_smt.toml`` lists in a copy of the
project and needs the named run to go from pass to fail. The one listed fault is the egress frame flag
(``in_frame``) without its reset, which lies outside the mutant draw. The flag says that a frame's beats
have begun and not ended. Without its reset, a reset that falls inside a frame leaves it set, so after the
reset rule 1 of the late beat rules (only the frame's next beat may go) holds back every late beat until a
frame ends (Helston-SMT interface, Late beat rules). The flag matters only while the stager holds a late
single before the first frame beat after a reset, so only a reset inside a frame followed by such a late
single shows it at the ports. The last step of run reset_core does that, with no frame waiting.

On the RTL of commit 2765280, built as the bench check builds it, run reset_core passes at seed 1 and, from
random register states, at seeds 2 to 7, and the late single leaves 20 to 22 core cycles after ingress took
it. On a copy with the reset line removed every earlier step of the run passes, and the last step fails at
each of those seeds with ``BENCH FAIL reset_core: a late single with no frame beat waiting did not leave
within 200 cycles after rst_n fell inside a frame``. ``signoff run --only faults`` passes its one item in
102 s; the fault's patch is ``tests/cases/egress_in_frame_reset.patch``.

Gate-level runs
---------------

The sign-off's gatesim check runs the bench on the synthesized and on the final netlist, from random
register states. In the first full pass every run failed at 13 ns, because the ring check compared
ring_out_valid with the bytes sent before ring_rst_n had taken effect. The check now waits the three ring
edges that the reset takes through its synchronizer and the output register, as the reset check beside
it does, and ``signoff run --only gatesim`` then passes all 24 runs on the netlists of that pass (runs,
First full pass).

Coverage
--------

Line and branch coverage is the sign-off's own coverage check, which ``make coverage`` runs alone
(``signoff run --only coverage``, three cores, about 70 s). It merges the twelve runs of the bench, one
seed each, and counts the RTL only, each module once however many instances it has.

============  ==================  ========  =======
measure       covered             percent   limit
============  ==================  ========  =======
lines         1,114 of 1,116      99.82     90
branches      424 of 425          99.77     90
============  ==================  ========  =======

These figures come from ``signoff run --only coverage`` on the RTL and bench of commit e83dd19, from
which the check is part of ``make check-function`` in CI, and again from the run with enable_traffic
added on the RTL of commit 2114117. Every RTL file is covered completely except ``clock_reset.sv``,
where the shift-mode arm of the divide counter (lines 112 and 113, which hold the count while scan_mode
is high) is never reached, because no bench run sets scan_mode. Ten points in constant functions, or in
code that constants switch off, are not counted. The check reports per design, so we have no per-file
percentages.

Scan and four-state checks
--------------------------

``make check-fourstate`` simulates the RTL of ``helston_smt`` in Icarus with the register-file models and
the kit's own models of the cells that the RTL instantiates. Every register starts unknown. Both
resets are asserted from time zero for their minimum lengths (rst_n 16 clk_core cycles, ring_rst_n 4
clk_ring cycles) and released. The bench then offers singles and idle markers on all eight streams, with
some late singles on stream 3, holds out_credit high, sends a snapshot and two reads on the ring, and
applies rst_n alone, ring_rst_n alone and both together in mid-traffic, each at its minimum length. In
about 2,100 core cycles after the first release it samples every control output at both clk_core edges
and at every clk_ring edge: in_ready, in_phase, out_valid, out_keep, out_carried, out_late,
out_frame_end, out_phase, ring_out_valid, ring_out_data and scan_out. Only out_data may be unknown. Any
unknown sample fails the check, and so does a run that sends no beat or no ring byte.

``make check-scan`` writes the Verilog netlist of ``SCAN_DATABASE`` (default the legalized placement)
with OpenROAD, leaving out the cells that have only supply pins. It traces every chain from scan_in
through the SI pins, across buffers and inverters, to scan_out, and fails on a broken link, a fork, a
chain that reaches the wrong port, a scan flop on no chain or a flop without scan. Icarus then simulates
the netlist with the kit's cell models and the register-file models in shift mode (scan_mode and
scan_enable high, clk_core as the 10 ns scan clock). Each chain takes a 40-bit pattern (0011 twice, a
marker at the chain's own position in 16 zeros, then 0011 four times), and the check fails unless each
bit leaves scan_out exactly the traced length of shifts later, with the polarity that the chain's
inversions give. The kit has Verilog models of its RVT cells only, so LVT cells are simulated with the
RVT model of the same name.

=====================  ==========================================  =================================  =======
check                  input                                       result                             time
=====================  ==========================================  =================================  =======
``check-fourstate``    RTL of commit adeb8be                       FOURSTATE PASS, 4,404 samples,     5 s
                                                                   no unknown
``check-scan``         ``build/flow/scan_stitch.odb``              SCAN PASS, 16 chains               2.8 min
``check-scan``         legalized placement of that database        SCAN PASS, 16 chains               2.7 min
``check-scan``         ``build/flow/detail_place.odb``             SCAN PASS, 16 chains               2.7 min
``check-fourstate``    RTL of commit e83dd19                       FOURSTATE PASS, 4,404 samples,     9 s
                                                                   no unknown
``check-scan``         ``build/flow/final.odb``, first full pass   SCAN PASS, 16 chains               2.3 min
=====================  ==========================================  =================================  =======

The legalized placement was made from the same scan_stitch.odb by the legalize stage. All three databases
hold 20,290 scan flops: chains 0 to 14 have 1,343 flops each, and chain 15 (the clk_ring
registers) has 145. The traced lengths agree with those that scan stitching prints. The final database
of the first full pass, from the RTL of commit e83dd19, holds 21,458 scan flops: chains 0 to 14 have
1,421 each and chain 15 has 143, with no flop off a chain.

``check-scan`` takes the final netlist as ``SCAN_DATABASE=build/flow/final.odb``, as ``make signoff``
gives it, and the run above was made that way (``make check-scan SCAN_DATABASE=build/flow/final.odb
VERIF_THREADS=2``). ``SCAN_NETLIST`` takes a netlist file as it is instead, such as ``final.v``.
``FOURSTATE_NETLIST`` gives ``check-fourstate`` a gate netlist in place of the RTL, with the same bench,
the register-file models and the kit's RVT models (LVT and SLVT cells take the RVT model of the same name).
``make signoff`` runs it on the final netlist. On the first full pass's ``final.v`` (about 140,000 cells)
it compiled in 18 s at 2.2 GB and simulated in 3 to 4 minutes, so its time-out is 900 s.

The first full pass's netlist fails the check, with 26,022 unknown samples and no beat on egress. We
traced the unknowns to three causes, and none is a fault of the cell models:

- Lane 3's fill registers ``fill[0][1]`` and ``fill[0][2]`` were mapped with next-state logic that
  reduces to Q AND NOT Q while the lane reset is asserted. That is 0 in the circuit and unknown in
  simulation, so both registers stay unknown from time zero. From 92 ns the unknown reaches lane 3's
  credits and head bank, at 108 ns in_ready[3], and then egress. A debug run that forced those two D nets
  to 0 during reset gave exactly the RTL's counts (3,171 beats, 115 late, 422 ring bytes). The other
  lanes' copies were mapped differently and reset cleanly.
- scan_out[15] is unknown from 14.668 to 18.300 ns. Chain 15 ends on ring_out_data[5], a clk_ring
  register that takes its reset value at the second ring edge, while the bench checks scan_out as a
  core output from the release of rst_n.
- scan_out[9] is unknown for 151 samples between 127.571 and 191.579 ns. Chain 9 ends on a data bit of
  leaf 7's half register, which holds unknown words that bank 1 reads from locations never written. The
  RTL shows the same bit unknown at the same times, and only hides it because the RTL ties scan_out low.

The first cause is pessimism of the simulation and depends on how synthesis happened to map each lane,
so the final netlist must be simulated again. The other two come from the bench, which holds scan_out to
the rules of a control output although after scan insertion it carries the last flop of each chain. The
check is left as it is and its misses are listed under Limits of these checks.

Each check was seen to fail on a bad input:

- RTL with the reset of out_keep removed from the egress register: ``FOURSTATE ERROR 14.668 ns, core
  cycle 16 (1 after the release of rst_n), posedge clk_core: out_keep = xxxx``.
- A netlist with the SI pin of one flop in chain 5 tied to its own QN: ``chain 5 is broken after 700
  flops: no scan input or scan_out port is reached from u_frame_control.fill[1][210]``.
- A netlist with the SE pin of the same flop on in_valid[0], which the trace cannot see: ``SCAN ERROR
  chain 5: 40 of 40 pattern bits wrong after 1343 shifts, and no delay explains it``.
- The first full pass's netlist with the out_valid register fed from its own QN
  (``tests/cases/register_without_reset.py``, ``make check-fourstate-case``): the check fails with
  ``out_valid = x`` at the first sample after the release of rst_n. The case needs that line, since the
  uncut netlist fails the check too.

Limits of these checks:

- The RTL simulation is optimistic about unknowns: Icarus takes the else arm of an if whose condition is
  unknown, so an unknown can vanish there. A removed reset of the egress packer's in_frame register is
  not seen, because every use of it is masked until it is first written.
- Icarus compiles every RTL construct. It notes only that the always_comb blocks at ``ring_node.sv``
  lines 229 and 311, and on the RTL of commit e83dd19 also at ``ingress_lane.sv`` lines 215 and 222,
  become sensitive to the whole vector of a constant part-select, which changes no result.
- The scan simulation has no delays. Before the clock tree is built the clocks reach every flop through
  at most a clock gate, and a race would show as a chain that is too short, never as a pass. Verilator
  was tried and rejected, because with the kit's flop primitives the pattern ran through about half of
  each chain in one edge (677 shifts for 1,343 flops). On the final netlist the clock passes the
  tree's buffers and inverters, each a delta cycle in a simulation without delays, and a race there
  would also make a chain too short.
- Only the shift is checked, not capture, and not the timing of the scan enable tree.

Clock gate copies
-----------------

The clock tree stage gives each of the ten clock gates of the clock and reset unit a copy in every
region that holds enough of its registers, named after the original with the region
(``u_clock_reset.u_div4_egress_gate.u_icg_north_4``). ``make check-gate-copies`` opens
``CHECK_DATABASE`` (default the final database) in one OpenROAD session on two threads and holds every
copy to its original:

- ENA and SE come from the same signal as the original's, traced upstream through buffers and
  inverters, with the same count of inversions. Repair buffers the enables after the copies are
  made, so the nets at the pins differ.
- CLK of every gate, original or copy, traces upstream through buffers and inverters to the clk_core
  port with an even count of inversions.
- All ten originals exist, every copy has its original, and no other clock gate is in the design.

The check fails on any finding, a missing original or a clock that it cannot trace, and ends with one
line. On the final database of the first full pass it found the ten originals and 36 copies in 7 s:
``gate copies: 10 of 10 original gates, 36 copies, 0 findings, pass (build/flow/final.odb)``. The ENA
pins of the 39 clk_div2 gates there sit on six different nets and those of the seven clk_div4 gates on
three, each set buffered from one enable of the divide counter, and every SE pin comes from scan_mode
through buffers.

``make check-gate-copies-case`` makes a copy of the database (``tests/cases/gate_copy_enable.tcl``) in
which the first copy by name takes its ENA from the clk_div4 gates' enable, and passes only on the
check's line for that pin. On the first full pass it moved the ENA of
``u_clock_reset.gen_div2_gate[0].u_gate.u_icg_north_5``: ``check-gate-copies: FAIL, ENA of
u_clock_reset.gen_div2_gate\[0\].u_gate.u_icg_north_5 comes from net _008172_ (1 inversion), its
original's from net _008171_ (1 inversion)``.

The sign-off covers the copies only in part, as its help describes its checks. Its lvs holds the GDS to
the database pin by pin, so it finds a copy wired in the layout otherwise than in the database, but
not a database whose copy is on the wrong enable. Its equiv proves the final netlist equal to the
synthesized one register by register, with each register's clock source and edge and with clock gates
proved as enables, in functional mode with scan_mode and scan_enable held at 0. A copy on the wrong
ENA, or with its clock through an odd count of inversions, would fail equiv. A copy whose SE is on
another net that is 0 in functional mode would pass both, and only this check finds it.

Protocol models
---------------

``make model-breaks`` runs the fifteen deliberate breaks of the frame-slot models, one at a time on
one thread. On the models of commit 2ec0a69 each of the thirteen broken rules fails with the error
that its patch expects, and the two changes within a margin pass, in 4 min 24 s with the models built
(Frame-slot protocol models, Deliberate breaks).

Not covered
-----------

- The exact choice between a late beat and a waiting frame at a frame boundary (Helston-SMT interface,
  Late beat rules). The bench checks that a late beat never falls inside a frame and that late beats leave
  four at a time while the queue drains, but not the turn taken at each boundary. Run reset_core checks
  only that a late beat leaves at once with no frame waiting after a reset inside a frame.
- ENABLE changes during the start step with transfers offered while the change is on its way. Run
  enable_traffic covers such transfers in traffic only.
- The lane's second ENABLE register. With the lanes on frame control's register a lane that takes
  the change at its first edge still judges every single right, with no cycle to spare, so no run
  fails without it (see Results).
- Four-state simulation of the netlist fails on the first full pass (see above): unknowns from lane 3's
  fill registers, whose reset logic Icarus cannot resolve, and from scan_out[15] and scan_out[9], which the
  bench holds to the rules of a control output. The netlist result stands as a miss until the final
  netlist has been simulated.
- Counter bits above those that a short run reaches, such as bit 18 of BEATS_OUT. It needs 2^18 beats
  and so at least 2^20 core cycles (0.93 ms), and the specification gives no way to preset a counter.
- The exact cycle at which in_ready falls under bank or late-queue contention, which the interface
  leaves open.
