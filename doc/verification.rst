Helston-SMT verification plan
=============================

The top-level testbench ``helston_smt_tb`` drives the eight ingress streams, plays the matcher on egress
and drives the ring, all from the specification and the interface document. A reference model (package
``helston_model``) decides from the rules of the specification what becomes of every accepted single:
its frame, and whether it is placed, carried, late or dropped. The scoreboard checks every beat against
it: frames in order, key order within a frame, out_keep, out_carried and out_frame_end, partial last
beats, late beats only between frames, credits never exceeded, and the counters read over the ring
against the bench's own counts. Where an outcome depends on timing that the model cannot see, the bench
accepts each outcome that the specification allows and reconciles it with the ring counters. A watchdog
ends a hung run with BENCH FAIL.

The bench runs at the design's width, ``CHUNK_EVENTS`` = 4, which it reads from the ID register.

Runs
----

==============  =========================================================================  ============
run             what it checks                                                              review
==============  =========================================================================  ============
workload        every stream fills its chunk in every frame, frames offered faster than    R8
                drained, no late single; prints FIGURE egress_events_per_kcycle
latency         frames closed one at a time with the tree idle; prints FIGURE              \-
                close_to_beat_cycles, the largest over the run
ordering        random and equal keys, a disabled and an idle stream, random allowance     \-
window          the window's end with R held by a stream behind it (carry and drop),       R1, R2, R14,
                frames closed faster than read, the largest allowance written above its    C6
                limit with sparse streams
late            late singles in every cycle around a close, a full late queue with the     R3
                egress held
credits         credits returned with none outstanding, CREDITS taken only at rst_n,       C5
                rst_n alone keeping the ring's values (4 credits, stream 7 disabled),
                CREDITS 0 and 15
wrap            first keys anywhere after a reset in mid-traffic (0x90000000,              R7, C3
                0x10000000, 0xFFFFFF00, 0x10) and the key's wrap
enable          a stream disabled and enabled again in mid-traffic, behind the others,     C2, C4, M1,
                a stream of idle markers only, a larger allowance in mid-traffic           M2, M3
reset_core      rst_n of every length modulo 4 at and near the minimum, at each phase of   R4, R5, C1,
                clk_div4, in mid-traffic; in_phase and out_phase against the edges the     C5
                release fixes; rst_n in each cycle of a configuration transfer
reset_ring      ring_rst_n alone in mid-traffic with an access right after it, in each     R6
                ring cycle of a configuration write and of a snapshot, both resets
                together at their minimum lengths
ring            defaults, fields, unused addresses, hop counts, short runs, back-to-back   \-
                packets, counters quiet and in mid-traffic
==============  =========================================================================  ============

Results
-------

On commit 738a542 every run ends in BENCH PASS under ``signoff run --only bench``. The figures were
egress_events_per_kcycle 1000 and close_to_beat_cycles 30. The mutants check passed its bars with seven
survivors, listed below.

Not covered
-----------

- Widths other than 4 at the top level. The unit benches run the sorter, tree and ingress units at widths
  4 to 8.
- Gate-level simulation, the scan shift flush and the four-state simulation of the whole block. The tree
  units have a four-state Icarus run of their own.
- Seven mutant survivors, which need better tests: an inverted watermark-report condition in a lane
  (``mark_pending``), a stuck bit of the BEATS_OUT snapshot, a constant bit of a lane's watermark offset
  comparison, a lane's first-key ``reported`` flag stuck at 1, the reset of frame control's read stream
  counter, a lane's ``enabled`` term of its placing condition, and the sign of a lane's floor comparison.
