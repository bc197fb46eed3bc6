# Sorter, merge tree and egress: rules and unit benches

The sorter takes one chunk a cycle from frame control and writes it, sorted, into the leaf of its
stream. Eight leaves feed a three-level merge tree, whose root emits one item a cycle into the
egress packer. The packer builds 256-bit beats in clk_core and hands them to the egress register in
clk_div4, which also sends late beats read from the late queue. All rules below are the ones the
RTL implements. A cycle is a clk_core cycle unless stated.

## Items

Inside the tree an item is 67 bits: `{empty, last, carried, event[63:0]}`.

- A frame on any link is either one or more events, the last one with `last` set, or exactly one
  empty token (`empty` and `last` both set).
- The event bits of an empty token are not defined.
- Keys compare in serial order. Every key of one frame lies in `[start - FRAME_TICKS, start +
  FRAME_TICKS)`, where `start` is the frame's start key, because a carried single comes only from
  the frame before. Two keys of one frame are therefore less than `1024 * CHUNK_EVENTS` apart,
  and the sorter and the nodes compare only the low `KEY_COMPARE_BITS = clog2(1024 *
  CHUNK_EVENTS) + 1` bits (14 at a width of 8, 13 at 4). This gives the same order as the 32-bit
  serial compare for every key the ingress can write. Setting the parameter to 32 restores the
  full compare.

## Sorter

- `carried` is `$signed(key - sort_frame_start) < 0`, on the full 32 bits, computed from the
  input registers.
- Lanes with `sort_mask` low, and lanes at or above `CHUNK_EVENTS`, are invalid and sort after
  every valid lane.
- `leaf_load_count` is the number of mask bits set below `CHUNK_EVENTS`.
- Lanes `0` to `leaf_load_count - 1` of `leaf_load_events` hold the valid events in ascending
  order, lane `i` in bits `65i+64:65i` as `{carried, event}`. Equal keys may come in any order
  (the RTL puts the lower input lane first). Lanes at and above the count are not defined.
- The chunk is registered at the input. The next cycle compares every pair of lanes once and
  gives each lane a tag (its input lane one-hot, and a bit for every lane that it sorts before).
  The six stages route the tags: stage 0 in that cycle, stages 1 to 3 in the next, stages 4 and 5
  in the last, with registers after stages 0 and 3. Stages 2, 3 and 5 take their order from every
  pair of tags that can reach them, picked by the exchanges of the stage before. The events move
  once, in the last cycle. The load leaves the sorter exactly 4 cycles after the chunk enters.
- `leaf_first_key_ahead` is the key of lane 0 of the load in the next cycle. The lane that sorts
  first is the one whose tag sorts before every other lane, which the compare cycle gives, so its
  key is registered one cycle ahead of the load. The bench checks it against every load.

## Leaf buffer

- A load is taken when `leaf_load_valid` is high and `leaf_load_stream` equals the leaf's index.
  It writes the free half, and halves are written alternately.
- A half presents its events in ascending order, the last one flagged. A half of count 0
  presents one empty token.
- The head register is what the level-1 node sees. The next register holds the following item,
  and a read pointer names the first item not yet in either. A half is freed when its last item
  moves into the head or next register, and the read pointer moves on to the other half.
- A load into the half under the read pointer, while that half is not loaded, is written into the
  head and next registers at the same edge, so the head is valid the cycle after the load cycle.
- Frame control holds two leaf credits, so a load never finds both halves full. The leaf does not
  check for it.
- `following_key` is the key of the item that the head takes next: the next register's, or, when
  the next register is empty, the key of lane 0 of the load. A half under the read pointer is
  loaded only while the head and next registers are both full, so no other source can follow the
  head. The leaf takes that key from its own register of `leaf_first_key_ahead`, so no path runs
  from the sorter's output registers into the level-1 compares.

## Merge node

Each node keeps, per input, a flag `done` that is set once that input has given its last event of
the current frame. An input is ready when its head is valid or it is done. A node acts in a cycle
when both inputs are ready and it holds a credit for its parent's buffer. It then emits exactly one
item:

| inputs (not done) | emitted item | popped | output `last` |
|---|---|---|---|
| both heads are events | the head that comes first; on equal keys input A | that head | 0 |
| one head is an event, the other input is done or holds an empty token | that event | that event, and the empty token if the event is last | the event's `last` |
| both heads are empty tokens | one empty token | both | 1 |

When the emitted item is last, both `done` flags clear and the next frame starts in the next
cycle. Input A is the lower-numbered child.

- Level-1 nodes use the leaves' head registers as their inputs and pop them in the same cycle.
- Level-2 nodes and the root keep a buffer of `BUFFER_DEPTH` (3) items per input. An item emitted
  by a child is written into the parent's buffer at the next edge. The parent returns one credit
  per item that leaves its buffer, through a register, one cycle after the item leaves. A child
  starts with `BUFFER_DEPTH` credits and emits only with a credit. The credit loop takes three
  cycles, so three credits keep one item a cycle flowing.
- The order of the two heads (`b_before_a`) is a register, found a cycle ahead. For each side
  that moves at the edge (a pop, or an empty head) the compare takes the item that follows: the
  leaf's `following_key` at level 1, otherwise the second buffer entry or, when that is empty, the
  arriving item. Three compares cover the sides that can move, and the order is kept when neither
  does. So the loop (head registers, pop, head registers, order register) closes inside one node
  with no compare in it. No path runs from a parent's compare into a child. The paths that leave a
  node are its emitted item (into the parent's buffer registers and the parent's compares) and its
  registered credit return.
- `frame_done` is a register: it is high for one cycle, the cycle after the root emits an item
  with `last` set (the last event of a frame or an empty token).

## Latency without contention

| step | cycles |
|---|---|
| chunk at the sorter input to `leaf_load_valid` | 4 |
| load cycle of leaf 7 to its head register | 1 (the edge that ends the load cycle) |
| leaf 7 written to the first root item in the egress buffer | 3 (one level a cycle) |
| first root item in the egress buffer to a complete beat register | 4 |
| complete beat register to `out_valid` | 1 to 4 (next clk_div4 edge) |

With the port open and a credit, `out_valid` rises 8 to 11 cycles after leaf 7 is written.

## Egress packing (clk_core)

- The root's items enter a buffer of `BUFFER_DEPTH` items, with the same credit return as a node.
- Events are written, one a cycle and in order, into lanes 0 to 3 of the beat register being
  filled. Lane 0 holds the earliest event, in `out_data[63:0]`.
- A beat closes on its fourth event or on an event with `last` set, whichever is first. A closed
  beat keeps `keep` set for its filled lanes and `frame_end` set if it holds a frame's last event.
  The next event starts a new beat in lane 0.
- Empty tokens are taken from the buffer and produce nothing.
- There are two beat registers. An event is taken only when the register being filled is not
  waiting for clk_div4, so the second register fills while the first is waiting.
- `beat_complete_count` (clk_core) and `beat_sent_count` (clk_div4) count beats modulo 4. Their
  difference is the number of beats waiting. Each side reads the other's counter directly, a path
  timed in one clk_core period, and the clk_div4 register loads only a closed beat, which does not
  change until the clk_core side has seen it taken.

## Egress port (clk_div4)

All decisions are made at clk_div4 edges from the values before the edge.

- The port is open at an edge when `cfg_valid` is high and `port_hold` is low.
- The credit counter takes `cfg_credits` at every edge where the port is closed and at the first
  edge where it is open. From the next edge it adds one for `out_credit` high at the edge, but
  never above `cfg_credits`, and then takes one off for a beat sent at that edge. A spare credit
  at the edge of a beat with the counter at `cfg_credits` therefore leaves it at `cfg_credits - 1`.
- A beat is sent at an edge where the port is open, was open at the edge before, and the counter
  is not zero. A beat sent at an edge shows as `out_valid` high for the following clk_div4 cycle,
  with `out_data`, `out_keep`, `out_carried`, `out_late` and `out_frame_end`. `out_valid` is
  therefore low in every clk_div4 cycle that starts at an edge where `port_hold` was high.
- Lanes with `out_keep` low carry zeros in `out_data` and `out_carried`. When `out_valid` is low
  the other outputs hold the last beat.
- `out_phase` is 0 at every edge where `rst` is high and toggles at every other clk_div4 edge.
- `beats_out` counts every beat sent, frame or late, 32 bits, wrapping, cleared by `rst`.

## Late beats

The stager holds up to four late events. It issues a read of the late queue at an edge when the
queue is not empty and the stager's events plus a read in flight are fewer than four. The data is
stored in the stager at the next edge, in the order read. A late beat carries the stager's events
in lanes 0 up, with `out_late` set and `out_carried` and `out_frame_end` low, and empties the
stager.

At an edge where a beat can be sent, the choice is:

1. After a frame beat without `frame_end` (inside a frame), only the frame's next beat may go.
   Late beats never go between two beats of one frame.
2. Otherwise, if a frame beat is waiting: a late beat goes first if the stager holds an event and
   no late beat has yet gone ahead of a waiting frame beat since the last `frame_end` beat (or
   since reset). Otherwise the frame beat goes.
3. Otherwise (no frame beat waiting, not inside a frame): a late beat goes when the stager holds
   four events, or when it holds at least one and the queue is empty with no read in flight.

So at most one late beat goes ahead of a waiting frame beat at each frame boundary, and late beats
go freely while no frame is waiting.

## Late queue

- Writes are registered beside the macro and written one cycle later. A write may be issued when
  `late_full` is low.
- `late_full` is a register, high in a cycle when all 64 entries are taken, counting the writes
  presented up to the cycle before and the reads taken by the start of that cycle. A writer that
  decides a write in a cycle with `late_full` low and no write of its own presented, and presents
  it in the next cycle, therefore still has room for it.
- The write pointer seen by the read side is published one cycle after the macro write, so a read
  never depends on the macro's write-to-read time across its two ports.
- `late_empty` is a clk_div4 register, computed at each edge from the published write pointer and
  the read pointer after that edge's read. `late_read_enable` high at a clk_div4 edge reads the
  entry under the read pointer, and its data is on `late_read_data` after that edge.
- Pointers are 7 bits with wrap. Each side reads the other side's pointer register directly on a
  path timed in one clk_core period. There is no synchronizer.

## Unit benches

`run.sh` builds every bench under `build/tree` and runs it. It passes only if every run prints
PASS and no ERROR or FAIL.

| bench | simulator | checks |
|---|---|---|
| `tb_bitonic_sorter` | Verilator, widths 8, 4, 5 | random chunks, masks and start keys near the key wrap, equal keys, carried keys; order, contents, count, stream, carried bits, latency of exactly 4 |
| `tb_merge_tree` | Verilator, widths 4 to 8 | sorter and tree with a frame-control stand-in (two credits) and an egress-buffer stand-in; full frames back to back with no bubble at the root; latency from leaf 7 to the root; random counts with empty leaves, all-empty frames, equal keys, gaps between frames and stalls of the consumer; each frame's order, contents, `last` flags, empty tokens, `frame_done` pulses and credit use |
| `tb_egress_pack` | Verilator | egress and late queue with a root stand-in and a matcher model on a gated clk_div4; throughput with full frames; first-beat latency; partial beats, single-event and empty frames, `keep`, `carried`, `frame_end`, zero lanes; late beats between frames, one at a boundary, none inside a frame, late events in order; credits held at zero, extra credits, one credit; spare credits up to and at the first beat's edge with 4 credits and with 1, then exactly 3 and 0 more beats; credit counter against its model at every clk_div4 edge; `port_hold` in mid-traffic and reset; items and late writes from the first cycle after reset; `out_phase`; `beats_out` |
| `tb_tree_egress` | Verilator, widths 8, 4 | sorter, tree, egress and late queue: `egress_events_per_kcycle` over frames 4 to 35 with full frames, leaf 7 to `out_valid` latency, random frames with late events |
| `tb_four_state` | Icarus | the same chain in four-state simulation: no unknown control output from the fourth edge of reset on, with unknown data in invalid sorter lanes; frames in order |

The benches were also run against modified copies of the RTL (inverted compare, an extra credit,
an empty token not popped, an early `last`, a half never freed, a wrong leaf flag, the sorter's
direction and carried bit, beat `keep`, no credit cap, late beats inside a frame, two late beats
at a boundary, an overrun of the beat registers, sends during `port_hold`, a stuck `out_phase`, a
wrong `beats_out`, a late queue full at 64, a control register without reset). Each was caught.
Two changes were not, because they do not change what the ports see in simulation: a bypassed load
that fills only the head register (the next item then comes from the half one cycle later without
a bubble), and publishing the late write pointer one cycle earlier (the behavioural macro returns
new data one cycle after a write).

Not covered here:

- Sorter and chain benches at widths 6 and 7, and seeds beyond the few in `run.sh`.
- Resets of clk_core alone against a running clk_div4, and resets at their minimum length; the
  unit benches reset both together with `port_hold` first.
- Keys outside the frame window, which the ingress never writes.
- Gate-level timing of the clk_core to clk_div4 transfers; the benches model the clock gate
  with zero delay.
