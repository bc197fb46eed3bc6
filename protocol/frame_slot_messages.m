-- SIZES

const
  STREAMS: 2;
  SLOTS: 3;                 -- frame slots, so the window is SLOTS frames
  CHUNK: 1;                 -- events a chunk holds
  FRAME: 1;                 -- ticks a frame
  MAX_ALLOWANCE: 1;         -- (SLOTS - 1) x FRAME - 1
  KEY_LOW: -1;              -- keys after the grid is set, counted from S
  KEY_HIGH: SLOTS * FRAME;
  FIRST_HIGH: (SLOTS - 1) * FRAME;
  WRITER: 0;                -- the stream that sends singles
  TOGGLED: 0;               -- the stream whose enable is written after the grid is set
  LANE_QUEUE: 1;
  CONTROL_QUEUE: 1;
  TICK_FLOOR: -CONTROL_QUEUE * FRAME;

-- Ticks are counted from S, and slots and frames from R. A release moves every stored value down
-- one frame, so the state stays finite. The key wrap is not modelled.

type
  Stream: 0..STREAMS-1;
  Slot: 0..SLOTS-1;
  Offset: -2..2*SLOTS;
  Fill: 0..CHUNK;
  Closed: 0..SLOTS;
  Tick: TICK_FLOOR-MAX_ALLOWANCE..FIRST_HIGH+MAX_ALLOWANCE;
  Allowance: 0..MAX_ALLOWANCE;

  EntryKind: enum { FIRST_KEY, WRITE, CARRY, LATE, MARK, JOIN, LEAVE };
  Entry: record
    kind: EntryKind;
    frame: Offset;          -- frame the lane wrote the single to
    key: Tick;              -- first key
    mark: Tick;             -- lane watermark after the entry
  end;
  LaneQueue: record
    count: 0..LANE_QUEUE;
    entries: array [0..LANE_QUEUE-1] of Entry;
  end;

  NoticeKind: enum { GRID, CLOSE, RELEASE, JOINED };
  ControlQueue: record
    count: 0..CONTROL_QUEUE;
    notices: array [0..CONTROL_QUEUE-1] of NoticeKind;
  end;

  Membership: enum { OUT, JOINING, IN };
  TransferKind: enum { SINGLE, IDLE };
  Outcome: enum { TAKE_IDLE, WAIT, SEND_LATE, SEND_WRITE, SEND_CARRY, DROP };
  Transfer: record
    kind: TransferKind;
    key: Tick;
  end;
  Lane: record
    started: boolean;
    membership: Membership;
    held: Transfer;         -- input buffer
    watermark: Tick;
    fill: array [Slot] of Fill;
  end;

var
  enable: array [Stream] of boolean;
  allowance: Allowance;

  lanes: array [Stream] of Lane;
  toControl: array [Stream] of LaneQueue;
  toLane: array [Stream] of ControlQueue;

  gridSet: boolean;
  firstKey: array [Stream] of Tick;
  member: array [Stream] of boolean;
  controlMark: array [Stream] of Tick;
  closed: Closed;

  justClosed: boolean;      -- checking only

-- ARITHMETIC

function FloorFrame(key: Tick): Offset;
begin
  if key >= 0 then
    return key / FRAME;
  else
    return -((FRAME - 1 - key) / FRAME);
  end;
end;

function WrapSlot(frame: Offset): Slot;
begin
  return ((frame % SLOTS) + SLOTS) % SLOTS;
end;

function Latest(a: Tick; b: Tick): Tick;
begin
  if a > b then
    return a;
  else
    return b;
  end;
end;

-- LANE VIEW OF FRAME CONTROL

function PendingNotices(s: Stream; kind: NoticeKind): 0..CONTROL_QUEUE;
var n: 0..CONTROL_QUEUE;
begin
  n := 0;
  for i: 0..CONTROL_QUEUE-1 do
    if i < toLane[s].count then
      if toLane[s].notices[i] = kind then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function LaneLag(s: Stream): 0..CONTROL_QUEUE;
begin
  return PendingNotices(s, RELEASE);
end;

function LaneFloor(s: Stream): Tick;
begin
  return (closed - PendingNotices(s, CLOSE)) * FRAME;
end;

function LastMark(s: Stream): Tick;
begin
  if toControl[s].count > 0 then
    return toControl[s].entries[toControl[s].count - 1].mark;
  else
    return controlMark[s];
  end;
end;

-- QUEUES

function LaneRoom(s: Stream): boolean;
begin
  return toControl[s].count < LANE_QUEUE;
end;

function AllControlRoom(): boolean;
begin
  return forall s: Stream do toLane[s].count < CONTROL_QUEUE end;
end;

procedure SendEntry(s: Stream; entry: Entry);
begin
  assert toControl[s].count < LANE_QUEUE "lane queue overflow";
  toControl[s].entries[toControl[s].count] := entry;
  toControl[s].count := toControl[s].count + 1;
end;

procedure PopEntry(s: Stream);
begin
  for i: 0..LANE_QUEUE-1 do
    if i + 1 < toControl[s].count then
      toControl[s].entries[i] := toControl[s].entries[i + 1];
    end;
  end;
  undefine toControl[s].entries[toControl[s].count - 1];
  toControl[s].count := toControl[s].count - 1;
end;

procedure SendNotice(s: Stream; kind: NoticeKind);
begin
  assert toLane[s].count < CONTROL_QUEUE "control queue overflow";
  toLane[s].notices[toLane[s].count] := kind;
  toLane[s].count := toLane[s].count + 1;
end;

procedure PopNotice(s: Stream);
begin
  for i: 0..CONTROL_QUEUE-1 do
    if i + 1 < toLane[s].count then
      toLane[s].notices[i] := toLane[s].notices[i + 1];
    end;
  end;
  undefine toLane[s].notices[toLane[s].count - 1];
  toLane[s].count := toLane[s].count - 1;
end;

procedure SendMarkEntry(s: Stream; kind: EntryKind);
var entry: Entry;
begin
  undefine entry;
  entry.kind := kind;
  entry.mark := lanes[s].watermark;
  SendEntry(s, entry);
end;

procedure SendSingle(s: Stream; kind: EntryKind; frame: Offset);
var entry: Entry;
begin
  undefine entry;
  entry.kind := kind;
  entry.frame := frame;
  entry.mark := lanes[s].watermark;
  lanes[s].fill[WrapSlot(frame)] := lanes[s].fill[WrapSlot(frame)] + 1;
  SendEntry(s, entry);
end;

-- RELEASE OF R
-- A tick that would fall below every lane's copy of S is held at TICK_FLOOR. There it compares
-- the same against every frame boundary still in use.

procedure ShiftTick(var t: Tick);
begin
  if !isundefined(t) then
    if t - FRAME < TICK_FLOOR then
      t := TICK_FLOOR;
    else
      t := t - FRAME;
    end;
  end;
end;

procedure Release();
var lane: array [Slot] of Fill;
begin
  for s: Stream do
    ShiftTick(lanes[s].watermark);
    if !isundefined(lanes[s].held.kind) then
      ShiftTick(lanes[s].held.key);
    end;
    for i: 0..LANE_QUEUE-1 do
      if i < toControl[s].count then
        ShiftTick(toControl[s].entries[i].mark);
        if toControl[s].entries[i].kind = WRITE | toControl[s].entries[i].kind = CARRY then
          if toControl[s].entries[i].frame > -2 then
            toControl[s].entries[i].frame := toControl[s].entries[i].frame - 1;
          end;
        end;
      end;
    end;
    ShiftTick(controlMark[s]);
    for slot: Slot do
      lane[slot] := lanes[s].fill[WrapSlot(slot + 1)];
    end;
    lanes[s].fill := lane;
  end;

  closed := closed - 1;

  for s: Stream do
    SendNotice(s, RELEASE);
  end;
end;

-- START

ruleset off: Stream; one: boolean; a: Allowance do
startstate "reset"
  for s: Stream do
    enable[s] := !(one & s = off);
  end;
  allowance := a;
  for s: Stream do
    lanes[s].started := false;
    if enable[s] then
      lanes[s].membership := IN;
    else
      lanes[s].membership := OUT;
    end;
    undefine lanes[s].held;
    undefine lanes[s].watermark;
    for slot: Slot do
      lanes[s].fill[slot] := 0;
    end;
    toControl[s].count := 0;
    undefine toControl[s].entries;
    toLane[s].count := 0;
    undefine toLane[s].notices;
    undefine firstKey[s];
    member[s] := enable[s];
    undefine controlMark[s];
  end;
  gridSet := false;
  closed := 0;
  justClosed := false;
end;
end;

-- STREAMS
-- Only one stream sends singles. Singles of two streams meet nowhere among these messages, and
-- the other stream's idle markers still move its watermark and hold back the close.

ruleset s: Stream; kind: TransferKind; key: 0..FIRST_HIGH do
rule "first transfer"
  !lanes[s].started & lanes[s].membership = IN & isundefined(lanes[s].held.kind) & LaneRoom(s) &
  (s = WRITER | kind = IDLE)
==>
var entry: Entry;
begin
  lanes[s].held.kind := kind;
  lanes[s].held.key := key;
  undefine entry;
  entry.kind := FIRST_KEY;
  entry.key := key;
  SendEntry(s, entry);
  justClosed := false;
end;
end;

-- LANE DECISION
-- A single is judged with the watermark that already takes in its own key and the lane's floor.

function NewMark(s: Stream): Tick;
begin
  return Latest(Latest(lanes[s].watermark, lanes[s].held.key - allowance), LaneFloor(s));
end;

function Judge(s: Stream): Outcome;
var key: Tick;
var frame: Offset;
var offset: Offset;
var lag: 0..CONTROL_QUEUE;
begin
  key := lanes[s].held.key;
  lag := LaneLag(s);
  if lanes[s].held.kind = IDLE then
    return TAKE_IDLE;
  end;
  if key < -lag * FRAME then
    return SEND_LATE;
  end;
  frame := FloorFrame(key);
  offset := frame + lag;
  if offset >= SLOTS then
    return WAIT;
  end;
  if (frame + 1) * FRAME <= NewMark(s) then
    return SEND_LATE;
  end;
  if lanes[s].fill[WrapSlot(frame)] < CHUNK then
    return SEND_WRITE;
  end;
  if offset + 1 <= SLOTS - 1 then
    if lanes[s].fill[WrapSlot(frame + 1)] < CHUNK then
      return SEND_CARRY;
    end;
  end;
  return DROP;
end;

function CanDecide(s: Stream): boolean;
var outcome: Outcome;
begin
  if !lanes[s].started | isundefined(lanes[s].held.kind) then
    return false;
  end;
  outcome := Judge(s);
  switch outcome
  case WAIT:
    return NewMark(s) != lanes[s].watermark;
  case SEND_LATE, SEND_WRITE, SEND_CARRY:
    return LaneRoom(s);
  else
    return true;
  end;
end;

procedure Decide(s: Stream);
var outcome: Outcome;
var frame: Offset;
begin
  outcome := Judge(s);
  lanes[s].watermark := NewMark(s);
  if outcome != WAIT then
    switch outcome
    case SEND_LATE:
      SendMarkEntry(s, LATE);
    case SEND_WRITE:
      frame := FloorFrame(lanes[s].held.key);
      SendSingle(s, WRITE, frame);
    case SEND_CARRY:
      frame := FloorFrame(lanes[s].held.key);
      SendSingle(s, CARRY, frame + 1);
    end;
    undefine lanes[s].held;
  end;
end;

ruleset s: Stream; kind: TransferKind; key: KEY_LOW..KEY_HIGH do
rule "transfer"
  lanes[s].started & lanes[s].membership = IN & isundefined(lanes[s].held.kind) &
  (s = WRITER | kind = IDLE)
==>
begin
  lanes[s].held.kind := kind;
  lanes[s].held.key := key;
  if CanDecide(s) then
    Decide(s);
  end;
  justClosed := false;
end;
end;

ruleset s: Stream do
rule "decide"
  CanDecide(s)
==>
begin
  Decide(s);
  justClosed := false;
end;
end;

ruleset s: Stream do
rule "send watermark"
  lanes[s].started & lanes[s].watermark != LastMark(s) & LaneRoom(s)
==>
begin
  SendMarkEntry(s, MARK);
  justClosed := false;
end;
end;

-- LANE NOTICES
-- A lane drops the fill count of a frame once it has seen it close, since it never writes there
-- again. The specification clears it at the release, which is the same for every later write.

ruleset s: Stream do
rule "lane takes notice"
  toLane[s].count > 0
==>
var kind: NoticeKind;
var copy: Offset;
begin
  kind := toLane[s].notices[0];
  copy := -LaneLag(s);
  if kind = RELEASE then
    if LaneFloor(s) < (copy + 1) * FRAME then
      error "release of a frame that the lane has not seen close";
    end;
    lanes[s].fill[WrapSlot(copy)] := 0;
  end;
  PopNotice(s);

  switch kind
  case GRID:
    if lanes[s].started then
      error "grid notice to a running lane";
    end;
    lanes[s].started := true;
    lanes[s].watermark := LaneFloor(s);
  case CLOSE:
    if !lanes[s].started then
      error "close notice before the grid";
    end;
    lanes[s].watermark := Latest(lanes[s].watermark, LaneFloor(s));
    lanes[s].fill[WrapSlot(FloorFrame(LaneFloor(s)) - 1)] := 0;
  case JOINED:
    if lanes[s].membership != JOINING then
      error "joined notice to a lane that did not ask";
    end;
    lanes[s].membership := IN;
  end;
  justClosed := false;
end;
end;

-- ENABLE AND ALLOWANCE

ruleset s: Stream do
rule "write enable"
  gridSet & s = TOGGLED
==>
begin
  enable[s] := !enable[s];
  justClosed := false;
end;
end;

ruleset a: Allowance do
rule "write allowance"
  allowance != a
==>
begin
  allowance := a;
  justClosed := false;
end;
end;

-- A lane joins the close condition through frame control, and takes transfers only once the
-- answer has come back behind every close that frame control made without it.

ruleset s: Stream do
rule "lane joins"
  lanes[s].started & enable[s] & lanes[s].membership = OUT & LaneRoom(s)
==>
begin
  SendMarkEntry(s, JOIN);
  lanes[s].membership := JOINING;
  justClosed := false;
end;
end;

ruleset s: Stream do
rule "lane leaves"
  lanes[s].started & !enable[s] & lanes[s].membership = IN & isundefined(lanes[s].held.kind) &
  LaneRoom(s)
==>
begin
  SendMarkEntry(s, LEAVE);
  lanes[s].membership := OUT;
  justClosed := false;
end;
end;

-- FRAME CONTROL

ruleset s: Stream do
rule "frame control takes entry"
  toControl[s].count > 0 & (toControl[s].entries[0].kind != JOIN | toLane[s].count < CONTROL_QUEUE)
==>
var entry: Entry;
var slot: Slot;
begin
  entry := toControl[s].entries[0];
  PopEntry(s);

  if entry.kind = FIRST_KEY then
    if gridSet then
      error "first key after the grid is set";
    end;
    firstKey[s] := entry.key;
  else
    if !gridSet then
      error "entry before the grid is set";
    end;
    if entry.mark < controlMark[s] then
      error "watermark moved backwards";
    end;
    controlMark[s] := entry.mark;

    switch entry.kind
    case WRITE, CARRY:
      slot := WrapSlot(entry.frame);
      if slot < closed then
        error "write into a closed frame";
      end;
      if entry.frame != slot then
        error "single written to another frame's slot";
      end;
    case JOIN:
      if member[s] then
        error "join from a member stream";
      end;
      member[s] := true;
      SendNotice(s, JOINED);
    case LEAVE:
      if !member[s] then
        error "leave from a stream that is out";
      end;
      member[s] := false;
    end;
  end;
  justClosed := false;
end;
end;

rule "set grid"
  !gridSet & exists s: Stream do enable[s] end &
  forall s: Stream do !enable[s] | !isundefined(firstKey[s]) end
==>
var earliest: Tick;
var base: Tick;
begin
  earliest := FIRST_HIGH;
  for s: Stream do
    if enable[s] then
      if firstKey[s] < earliest then
        earliest := firstKey[s];
      end;
    end;
  end;
  base := earliest - allowance;
  for s: Stream do
    if !isundefined(lanes[s].held.kind) then
      lanes[s].held.key := lanes[s].held.key - base;
    end;
    undefine firstKey[s];
    controlMark[s] := 0;
    SendNotice(s, GRID);
  end;
  gridSet := true;
  justClosed := false;
end;

rule "close"
  gridSet & closed < SLOTS & AllControlRoom() &
  forall s: Stream do !member[s] | controlMark[s] >= (closed + 1) * FRAME end
==>
begin
  for s: Stream do
    SendNotice(s, CLOSE);
  end;
  closed := closed + 1;
  justClosed := true;
end;

-- The tree may hold a frame for any time, so frame control reads R at any time after its close.
-- The read and the release are one step. A write that arrives during the read lands in the next
-- frame of that slot, where the slot check catches it.

rule "read and release"
  closed > 0 & AllControlRoom()
==>
begin
  for s: Stream do
    for i: 0..LANE_QUEUE-1 do
      if i < toControl[s].count then
        if (toControl[s].entries[i].kind = WRITE | toControl[s].entries[i].kind = CARRY)
           & toControl[s].entries[i].frame = 0 then
          error "frame read while one of its singles is on the way";
        end;
      end;
    end;
  end;
  Release();
  justClosed := false;
end;

-- PROPERTIES

invariant "lane watermark never behind frame control"
  forall s: Stream do
    !lanes[s].started | isundefined(controlMark[s]) | lanes[s].watermark >= controlMark[s]
  end;

invariant "member lane never behind a closed frame"
  forall s: Stream do
    !(member[s] & lanes[s].membership = IN & lanes[s].started) | lanes[s].watermark >= closed * FRAME
  end;

liveness "a frame closes"
  justClosed;

cover "single waits at the window end"
  lanes[WRITER].started & !isundefined(lanes[WRITER].held.kind) & Judge(WRITER) = WAIT;

cover "single judged by a lane whose copy of R is behind"
  lanes[WRITER].started & !isundefined(lanes[WRITER].held.kind) & LaneLag(WRITER) > 0 &
  Judge(WRITER) != WAIT;

cover "chunk at the window end full, so its next single is dropped"
  lanes[WRITER].started & lanes[WRITER].fill[WrapSlot(SLOTS - 1 - LaneLag(WRITER))] = CHUNK;

cover "carried single on the way"
  toControl[WRITER].count > 0 & toControl[WRITER].entries[0].kind = CARRY;

cover "late single on the way"
  toControl[WRITER].count > 0 & toControl[WRITER].entries[0].kind = LATE;

cover "frame closes while the writer is out"
  justClosed & !member[WRITER];

cover "frame closes with no stream in the close condition"
  justClosed & forall s: Stream do !member[s] end;

cover "lane joins with closes still on the way"
  toControl[TOGGLED].count > 0 & toControl[TOGGLED].entries[0].kind = JOIN &
  PendingNotices(TOGGLED, CLOSE) > 0;
