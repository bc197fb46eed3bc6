-- SIZES

const
  STREAMS: 2;
  SLOTS: 3;                 -- frame slots, so the window is SLOTS frames
  CHUNK: 2;                 -- chunk width and number of banks
  FRAME: 1;                 -- ticks a frame
  ALLOWANCE: 1;             -- (SLOTS - 1) x FRAME - 1, the largest that the ring register holds
  KEY_LOW: 0;               -- keys after the grid is set, counted from S
  KEY_HIGH: SLOTS * FRAME;
  FIRST_HIGH: SLOTS * FRAME;
  KEYS: KEY_HIGH - KEY_LOW + 1;
  IDLE_LOW: SLOTS * FRAME;  -- key of an idle marker
  IDLE_KEYS: KEY_HIGH - IDLE_LOW + 1;
  INPUT_BUFFER: 1;
  LANE_QUEUE: 2;            -- lane_capture queue, and the credits a lane holds after reset
  LEAF_CREDITS: 1;
  SINGLES_0: 2;             -- singles that stream 0 sends in one run
  SINGLES_1: 1;             -- singles that stream 1 sends in one run
  TICK_FLOOR: -SLOTS * FRAME;

-- Ticks are counted from frame control's S, and frames from its R. A release moves every stored
-- value down one frame, so the state stays finite. The key wrap is not modelled.

type
  Stream: 0..STREAMS-1;
  Slot: 0..SLOTS-1;
  Offset: -2..2*SLOTS;
  Bank: 0..CHUNK-1;
  Index: 0..CHUNK-1;
  Fill: 0..CHUNK;
  Closed: 0..SLOTS;
  Tick: TICK_FLOOR-ALLOWANCE..FIRST_HIGH+ALLOWANCE;
  Lag: 0..SLOTS;
  Credit: 0..LANE_QUEUE;

  -- stimulus of one clk_div2 edge: nothing, a single or an idle marker
  Input: 0..KEYS+IDLE_KEYS;

  TransferKind: enum { SINGLE, IDLE };
  Outcome: enum { WAIT, SEND_LATE, SEND_WRITE, SEND_CARRY, DROP };
  Transfer: record
    kind: TransferKind;
    key: Tick;
  end;

  EntryKind: enum { FIRST_KEY, WRITE, CARRY, LATE, MARK };
  Entry: record
    kind: EntryKind;
    frame: Offset;          -- frame of the write, which gives its slot
    index: Index;
    key: Tick;              -- first key
    mark: Tick;             -- lane watermark after the entry
  end;

  Lane: record
    started: boolean;
    firstSent: boolean;
    buffer: array [0..INPUT_BUFFER-1] of Transfer;
    buffered: 0..INPUT_BUFFER;
    watermark: Tick;
    lag: Lag;               -- frames that the lane's copy of R is behind frame control
    fill: array [Slot] of Fill;
    output: Entry;          -- output register until lane_capture takes it
    outputValid: boolean;
    credits: Credit;
  end;

  Queue: record
    count: 0..LANE_QUEUE;
    entries: array [0..LANE_QUEUE-1] of Entry;
  end;

  Write: record
    stream: Stream;
    frame: Offset;
    index: Index;
  end;

var
  divide: boolean;          -- the next clk_core edge is a clk_div2 edge
  enable: array [Stream] of boolean;

  lanes: array [Stream] of Lane;
  queues: array [Stream] of Queue;
  creditReturn: array [Stream] of 0..2;
  bankTurn: array [Bank] of Stream;
  lateTurn: Stream;
  held: array [Bank] of Write;      -- crossbar grant and head registers
  staged: array [Bank] of Write;    -- bank write registers
  lateHeld: boolean;                -- late write on its way to the late queue

  gridSet: boolean;
  firstKey: array [Stream] of Tick;
  controlMark: array [Stream] of Tick;
  controlFill: array [Slot] of array [Stream] of Fill;
  closed: Closed;
  comparePassed: boolean;   -- watermark compare stage
  compareFrame: Offset;
  reading: boolean;
  readStream: Stream;       -- stream whose chunk of R is read at this edge
  leafCredits: 0..LEAF_CREDITS;

  singlesLeft: array [Stream] of 0..SINGLES_0;
  frameRead: boolean;       -- checking only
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

function BankOf(s: Stream; index: Index): Bank;
begin
  return (s + index) % CHUNK;
end;

function IsWrite(entry: Entry): boolean;
begin
  return entry.kind = WRITE | entry.kind = CARRY;
end;

-- CHECKS ON ENTRIES IN FLIGHT

function SingleWaitsFor(s: Stream; frame: Offset): boolean;
begin
  if lanes[s].outputValid then
    if IsWrite(lanes[s].output) & lanes[s].output.frame = frame then
      return true;
    end;
  end;
  for i: 0..LANE_QUEUE-1 do
    if i < queues[s].count then
      if IsWrite(queues[s].entries[i]) & queues[s].entries[i].frame = frame then
        return true;
      end;
    end;
  end;
  for b: Bank do
    if !isundefined(held[b].stream) then
      if held[b].stream = s & held[b].frame = frame then
        return true;
      end;
    end;
    if !isundefined(staged[b].stream) then
      if staged[b].stream = s & staged[b].frame = frame then
        return true;
      end;
    end;
  end;
  return false;
end;

function SingleBehind(s: Stream; mark: Tick): boolean;
begin
  if lanes[s].outputValid then
    if IsWrite(lanes[s].output) & (lanes[s].output.frame + 1) * FRAME <= mark then
      return true;
    end;
  end;
  for i: 0..LANE_QUEUE-1 do
    if i < queues[s].count then
      if IsWrite(queues[s].entries[i]) & (queues[s].entries[i].frame + 1) * FRAME <= mark then
        return true;
      end;
    end;
  end;
  return false;
end;

-- FRAME CONTROL TAKES AN ENTRY

procedure TakeMark(s: Stream; mark: Tick);
begin
  if mark < controlMark[s] then
    error "watermark moved backwards";
  end;
  if SingleBehind(s, mark) then
    error "watermark overtook a single of its stream";
  end;
  controlMark[s] := mark;
end;

procedure TakeEntry(s: Stream; entry: Entry);
var bank: Bank;
begin
  if entry.kind = FIRST_KEY then
    if gridSet then
      error "first key after the grid is set";
    end;
    firstKey[s] := entry.key;
    return;
  end;
  if !gridSet then
    error "entry before the grid is set";
  end;

  switch entry.kind
  case WRITE, CARRY:
    bank := BankOf(s, entry.index);
    held[bank].stream := s;
    held[bank].frame := entry.frame;
    held[bank].index := entry.index;
  case LATE:
    lateHeld := true;
  end;
  TakeMark(s, entry.mark);
end;

-- BANK WRITES
-- A granted write moves from the crossbar registers into the bank's write register at the next
-- edge, where frame control's fill count takes it too, and into the SRAM at the edge after. The
-- mask of a chunk read comes from the fill count after the edge before the read, so it counts
-- exactly the writes that are in the SRAM by the edge of the read.

procedure StageWrite(write: Write; oldClosed: Closed);
var slot: Slot;
begin
  slot := WrapSlot(write.frame);

  -- A write for a closed frame or another frame's slot is reported as it reaches the SRAM.
  if write.frame = slot & slot >= oldClosed then
    if write.index != controlFill[slot][write.stream] then
      error "bank word overwritten or skipped";
    end;
    controlFill[slot][write.stream] := controlFill[slot][write.stream] + 1;
  end;
end;

procedure WriteBank(write: Write; oldClosed: Closed);
var slot: Slot;
begin
  slot := WrapSlot(write.frame);
  if slot < oldClosed then
    error "write into a closed frame";
  end;
  if write.frame != slot then
    error "single written to another frame's slot";
  end;
end;

-- WRITE CROSSBAR
-- The head of each queue asks for its bank, the late queue, or nothing. Each bank and the late
-- queue grant one lane a cycle, round robin. The six lanes that are not modelled may hold every
-- bank for any number of cycles. No late single is granted while a late write is on its way.

function Wants(s: Stream): 0..CHUNK+1;
begin
  if queues[s].count = 0 then
    return CHUNK + 1;
  end;
  switch queues[s].entries[0].kind
  case WRITE, CARRY:
    return BankOf(s, queues[s].entries[0].index);
  case LATE:
    return CHUNK;
  else
    return CHUNK + 1;
  end;
end;

function Granted(s: Stream; busy: boolean): boolean;
var want: 0..CHUNK+1;
var turn: Stream;
begin
  want := Wants(s);
  if queues[s].count = 0 then
    return false;
  end;
  if want = CHUNK + 1 then
    return true;
  end;
  if busy & want < CHUNK then
    return false;
  end;
  if want = CHUNK & lateHeld then
    return false;
  end;
  if want = CHUNK then
    turn := lateTurn;
  else
    turn := bankTurn[want];
  end;
  for t: Stream do
    if t != s & Wants(t) = want & t = turn then
      return false;
    end;
  end;
  return true;
end;

procedure PopQueue(s: Stream);
begin
  for i: 0..LANE_QUEUE-1 do
    if i + 1 < queues[s].count then
      queues[s].entries[i] := queues[s].entries[i + 1];
    end;
  end;
  undefine queues[s].entries[queues[s].count - 1];
  queues[s].count := queues[s].count - 1;
end;

-- INGRESS LANE DECISION
-- A single is judged with the watermark that already takes in its own key and the floor.

function Judge(s: Stream; mark: Tick): Outcome;
var key: Tick;
var frame: Offset;
var offset: Offset;
begin
  key := lanes[s].buffer[0].key;
  if key < -lanes[s].lag * FRAME then
    return SEND_LATE;
  end;
  frame := FloorFrame(key);
  offset := frame + lanes[s].lag;
  if offset >= SLOTS then
    return WAIT;
  end;
  if (frame + 1) * FRAME <= mark then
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

-- The watermark of the last entry sent is the one of the newest entry still on the way, or else
-- the one that frame control holds.

function LastMark(s: Stream): Tick;
begin
  if lanes[s].outputValid then
    return lanes[s].output.mark;
  elsif queues[s].count > 0 then
    return queues[s].entries[queues[s].count - 1].mark;
  else
    return controlMark[s];
  end;
end;

function InputKind(input: Input): TransferKind;
begin
  if input <= KEYS then
    return SINGLE;
  else
    return IDLE;
  end;
end;

function InputKey(input: Input): Tick;
begin
  if input <= KEYS then
    return KEY_LOW + input - 1;
  else
    return IDLE_LOW + input - KEYS - 1;
  end;
end;

function SingleInput(input: Input): 0..1;
begin
  if input != 0 & input <= KEYS then
    return 1;
  else
    return 0;
  end;
end;

procedure PopBuffer(s: Stream);
begin
  for i: 0..INPUT_BUFFER-1 do
    if i + 1 < lanes[s].buffered then
      lanes[s].buffer[i] := lanes[s].buffer[i + 1];
    end;
  end;
  undefine lanes[s].buffer[lanes[s].buffered - 1];
  lanes[s].buffered := lanes[s].buffered - 1;
end;

procedure Send(s: Stream; var entry: Entry);
begin
  entry.mark := lanes[s].watermark;
  lanes[s].output := entry;
  lanes[s].outputValid := true;
  lanes[s].credits := lanes[s].credits - 1;
end;

procedure LaneEdge(s: Stream; floor: Tick; grid: boolean; returned: 0..2; input: Input);
var entry: Entry;
var outcome: Outcome;
var key: Tick;
var mark: Tick;
var frame: Offset;
var canSend: boolean;
var sent: boolean;
var copy: Offset;
var lastMark: Tick;
var room: boolean;
begin
  room := lanes[s].buffered < INPUT_BUFFER;
  undefine entry;
  sent := false;
  canSend := lanes[s].credits > 0;
  lanes[s].outputValid := false;
  undefine lanes[s].output;

  -- start
  if !lanes[s].started then
    if grid then
      lanes[s].started := true;
      lanes[s].watermark := floor;
    elsif lanes[s].buffered > 0 & !lanes[s].firstSent & canSend then
      entry.kind := FIRST_KEY;
      entry.key := lanes[s].buffer[0].key;
      lanes[s].output := entry;
      lanes[s].outputValid := true;
      lanes[s].credits := lanes[s].credits - 1;
      lanes[s].firstSent := true;
      sent := true;
    end;
  else
    lastMark := LastMark(s);
    lanes[s].watermark := Latest(lanes[s].watermark, floor);

    -- The lane never writes below its floor again, so those fill counts are dropped now. The
    -- specification clears them when the copy of R passes, which no later write can tell apart.
    for frame: -SLOTS..SLOTS do
      if frame >= -lanes[s].lag & frame < FloorFrame(floor) then
        lanes[s].fill[WrapSlot(frame)] := 0;
      end;
    end;

    -- decision
    if lanes[s].buffered > 0 then
      key := lanes[s].buffer[0].key;
      mark := Latest(Latest(lanes[s].watermark, key - ALLOWANCE), floor);
      if lanes[s].buffer[0].kind = IDLE then
        lanes[s].watermark := mark;
        PopBuffer(s);
      else
        outcome := Judge(s, mark);
        switch outcome
        case WAIT:
          lanes[s].watermark := mark;
        case DROP:
          lanes[s].watermark := mark;
          PopBuffer(s);
        case SEND_LATE:
          if canSend then
            lanes[s].watermark := mark;
            entry.kind := LATE;
            Send(s, entry);
            sent := true;
            PopBuffer(s);
          end;
        case SEND_WRITE, SEND_CARRY:
          if canSend then
            lanes[s].watermark := mark;
            frame := FloorFrame(key);
            if outcome = SEND_CARRY then
              frame := frame + 1;
              entry.kind := CARRY;
            else
              entry.kind := WRITE;
            end;
            entry.frame := frame;
            entry.index := lanes[s].fill[WrapSlot(frame)];
            lanes[s].fill[WrapSlot(frame)] := lanes[s].fill[WrapSlot(frame)] + 1;
            Send(s, entry);
            sent := true;
            PopBuffer(s);
          end;
        end;
      end;
    end;

    -- watermark only
    if !sent & canSend & lanes[s].watermark != lastMark then
      entry.kind := MARK;
      Send(s, entry);
      sent := true;
    end;

    -- copy of R, one frame a cycle
    if lanes[s].lag > 0 then
      copy := -lanes[s].lag;
      lanes[s].fill[WrapSlot(copy)] := 0;
      lanes[s].lag := lanes[s].lag - 1;
    end;
  end;

  lanes[s].credits := lanes[s].credits + returned;

  -- input buffer
  if input != 0 & room & enable[s] then
    if !lanes[s].started then
      if lanes[s].buffered = 0 & !lanes[s].firstSent & !sent &
         InputKey(input) >= 0 & InputKey(input) <= FIRST_HIGH then
        lanes[s].buffer[0].kind := InputKind(input);
        lanes[s].buffer[0].key := InputKey(input);
        lanes[s].buffered := 1;
        singlesLeft[s] := singlesLeft[s] - SingleInput(input);
      end;
    else
      lanes[s].buffer[lanes[s].buffered].kind := InputKind(input);
      lanes[s].buffer[lanes[s].buffered].key := InputKey(input);
      lanes[s].buffered := lanes[s].buffered + 1;
      singlesLeft[s] := singlesLeft[s] - SingleInput(input);
    end;
  end;
end;

-- RELEASE OF R
-- A tick that would fall below every copy of S is held at TICK_FLOOR, where it compares the same
-- against every frame boundary still in use.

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

procedure ShiftWrite(var write: Write);
begin
  if !isundefined(write.stream) then
    if write.frame > -2 then
      write.frame := write.frame - 1;
    end;
  end;
end;

procedure ShiftEntry(var entry: Entry);
begin
  ShiftTick(entry.mark);
  if entry.kind = WRITE | entry.kind = CARRY then
    if entry.frame > -2 then
      entry.frame := entry.frame - 1;
    end;
  end;
end;

procedure Release();
var lane: array [Slot] of Fill;
var control: array [Slot] of array [Stream] of Fill;
begin
  for s: Stream do
    ShiftTick(lanes[s].watermark);
    for i: 0..INPUT_BUFFER-1 do
      if i < lanes[s].buffered then
        ShiftTick(lanes[s].buffer[i].key);
      end;
    end;
    if lanes[s].outputValid then
      ShiftEntry(lanes[s].output);
    end;
    for i: 0..LANE_QUEUE-1 do
      if i < queues[s].count then
        ShiftEntry(queues[s].entries[i]);
      end;
    end;
    ShiftTick(controlMark[s]);
    for slot: Slot do
      lane[slot] := lanes[s].fill[WrapSlot(slot + 1)];
    end;
    lanes[s].fill := lane;
    lanes[s].lag := lanes[s].lag + 1;
  end;
  for b: Bank do
    ShiftWrite(held[b]);
    ShiftWrite(staged[b]);
  end;
  for slot: Slot do
    control[slot] := controlFill[WrapSlot(slot + 1)];
  end;
  for s: Stream do
    control[SLOTS - 1][s] := 0;
  end;
  controlFill := control;
  closed := closed - 1;
  frameRead := false;
  if comparePassed then
    compareFrame := compareFrame - 1;
  end;
end;

-- START

ruleset off: Stream; one: boolean do
startstate "reset"
  divide := true;
  for s: Stream do
    enable[s] := !(one & s = off);
  end;
  for s: Stream do
    lanes[s].started := false;
    lanes[s].firstSent := false;
    undefine lanes[s].buffer;
    lanes[s].buffered := 0;
    undefine lanes[s].watermark;
    lanes[s].lag := 0;
    for slot: Slot do
      lanes[s].fill[slot] := 0;
    end;
    undefine lanes[s].output;
    lanes[s].outputValid := false;
    lanes[s].credits := LANE_QUEUE;
    queues[s].count := 0;
    undefine queues[s].entries;
    creditReturn[s] := 0;
    undefine firstKey[s];
    undefine controlMark[s];
  end;
  for b: Bank do
    bankTurn[b] := 0;
  end;
  lateTurn := 0;
  undefine held;
  undefine staged;
  lateHeld := false;
  gridSet := false;
  for slot: Slot do
    for s: Stream do
      controlFill[slot][s] := 0;
    end;
  end;
  closed := 0;
  comparePassed := false;
  undefine compareFrame;
  reading := false;
  undefine readStream;
  frameRead := false;
  leafCredits := LEAF_CREDITS;
  singlesLeft[0] := SINGLES_0;
  singlesLeft[1] := SINGLES_1;
  justClosed := false;
end;
end;

-- CLOCK EDGE
-- Every register takes its next value from the values before the edge. The lanes see frame
-- control's R, floor and grid state as they stood before the edge.

procedure Edge(divide: boolean; input0: Input; input1: Input; tree: boolean; busy: boolean);
var floor: Tick;
var grid: boolean;
var oldClosed: Closed;
var grant: array [Stream] of boolean;
var popped: array [Stream] of 0..1;
var entry: Entry;
var capture: array [Stream] of boolean;
var release: boolean;
var passed: boolean;
var earliest: Tick;
var base: Tick;
var oldMark: array [Stream] of Tick;
begin
  floor := closed * FRAME;
  oldMark := controlMark;
  grid := gridSet;
  oldClosed := closed;
  release := false;
  justClosed := false;

  -- crossbar grants
  for s: Stream do
    grant[s] := Granted(s, busy);
  end;

  -- SRAM writes and bank write registers
  for b: Bank do
    if !isundefined(staged[b].stream) then
      WriteBank(staged[b], oldClosed);
    end;
    staged[b] := held[b];
    if !isundefined(staged[b].stream) then
      StageWrite(staged[b], oldClosed);
    end;
  end;
  undefine held;
  lateHeld := false;

  for s: Stream do
    popped[s] := 0;
    if grant[s] then
      entry := queues[s].entries[0];
      PopQueue(s);
      popped[s] := 1;
      if entry.kind = WRITE | entry.kind = CARRY then
        bankTurn[BankOf(s, entry.index)] := (s + 1) % STREAMS;
      elsif entry.kind = LATE then
        lateTurn := (s + 1) % STREAMS;
      end;
      TakeEntry(s, entry);
    end;
  end;

  -- capture, one clk_core cycle after the clk_div2 edge
  for s: Stream do
    capture[s] := !divide & lanes[s].outputValid;
  end;
  for s: Stream do
    if capture[s] then
      assert queues[s].count < LANE_QUEUE "lane queue overflow";
      queues[s].entries[queues[s].count] := lanes[s].output;
      queues[s].count := queues[s].count + 1;
      lanes[s].outputValid := false;
      undefine lanes[s].output;
    end;
  end;

  -- watermark compare and close; a write into a closed frame is already an error, so frame
  -- control drops its fill counts at the close
  if comparePassed & compareFrame = oldClosed then
    for s: Stream do
      controlFill[oldClosed][s] := 0;
    end;
    closed := closed + 1;
    justClosed := true;
  end;
  passed := grid & oldClosed < SLOTS;
  if passed then
    for s: Stream do
      if enable[s] then
        passed := passed & oldMark[s] >= (oldClosed + 1) * FRAME;
      end;
    end;
  end;
  comparePassed := passed;
  if passed then
    compareFrame := oldClosed;
  else
    undefine compareFrame;
  end;

  -- reads of R, one stream a cycle, then the release
  -- The first read may start at the edge that closes R, since the read request takes the close
  -- directly.
  if !reading then
    if closed > 0 & leafCredits > 0 then
      if frameRead then
        error "frame read twice";
      end;
      leafCredits := leafCredits - 1;
      reading := true;
      readStream := 0;
    end;
  elsif readStream = STREAMS - 1 then
    if !frameRead then
      error "release before the read";
    end;
    reading := false;
    undefine readStream;
    release := true;
  else
    readStream := readStream + 1;
  end;
  if reading then
    if SingleWaitsFor(readStream, 0) then
      error "frame read while one of its singles is on the way";
    end;
    if readStream = STREAMS - 1 then
      frameRead := true;
    end;
  end;
  if tree & leafCredits < LEAF_CREDITS then
    leafCredits := leafCredits + 1;
  end;

  -- lanes at the clk_div2 edge
  if divide then
    for s: Stream do
      LaneEdge(s, floor, grid, creditReturn[s], (s = 0) ? input0 : input1);
      creditReturn[s] := popped[s];
    end;
  else
    for s: Stream do
      creditReturn[s] := creditReturn[s] + popped[s];
    end;
  end;

  -- grid
  if !gridSet & exists s: Stream do enable[s] end &
     forall s: Stream do !enable[s] | !isundefined(firstKey[s]) end then
    earliest := FIRST_HIGH;
    for s: Stream do
      if enable[s] then
        if firstKey[s] < earliest then
          earliest := firstKey[s];
        end;
      end;
    end;
    base := earliest - ALLOWANCE;
    for s: Stream do
      for i: 0..INPUT_BUFFER-1 do
        if i < lanes[s].buffered then
          lanes[s].buffer[i].key := lanes[s].buffer[i].key - base;
        end;
      end;
      undefine firstKey[s];
      controlMark[s] := 0;
    end;
    gridSet := true;
  end;

  -- The late write on its way stalls only a late head at the next edge, so the flag is cleared
  -- when no queue has one, to keep it out of the state.
  if !exists s: Stream do queues[s].count > 0 & queues[s].entries[0].kind = LATE end then
    lateHeld := false;
  end;

  if release then
    Release();
  end;
end;

-- The streams drive their inputs at clk_div2 edges, and the tree returns leaf credits at the
-- clk_core edges between. An input that the lane can't take and a busy input with no write head
-- give the same state as none, so those rules are left out to save firings.

function Offered(s: Stream; input: Input): boolean;
begin
  return input = 0 | (enable[s] & lanes[s].buffered < INPUT_BUFFER);
end;

function Contended(busy: boolean): boolean;
begin
  return !busy | exists s: Stream do Wants(s) < CHUNK end;
end;

ruleset input0: Input; input1: Input; busy: boolean do
rule "clk_div2 edge"
  divide & SingleInput(input0) <= singlesLeft[0] & SingleInput(input1) <= singlesLeft[1] &
  Offered(0, input0) & Offered(1, input1) & Contended(busy)
==>
begin
  Edge(true, input0, input1, false, busy);
  divide := false;
end;
end;

ruleset tree: boolean; busy: boolean do
rule "clk_core edge"
  !divide & (!tree | leafCredits < LEAF_CREDITS) & Contended(busy)
==>
begin
  Edge(false, 0, 0, tree, busy);
  divide := true;
end;
end;

-- PROPERTIES

invariant "lane watermark never behind frame control"
  forall s: Stream do
    !lanes[s].started | isundefined(controlMark[s]) | lanes[s].watermark >= controlMark[s]
  end;

liveness "a frame closes"
  justClosed;

cover "two queue heads ask for one bank"
  queues[0].count > 0 & queues[1].count > 0 & Wants(0) = Wants(1) & Wants(0) < CHUNK;

cover "lane out of credits with a transfer buffered"
  lanes[0].started & lanes[0].credits = 0 & lanes[0].buffered > 0;

cover "bank held by the other lanes for two cycles"
  queues[0].count = LANE_QUEUE & IsWrite(queues[0].entries[0]);

cover "single judged while the lane's copy of R is behind"
  lanes[0].started & lanes[0].lag > 0 & lanes[0].buffered > 0 &
  lanes[0].buffer[0].kind = SINGLE;

cover "single waits at the window end"
  lanes[0].started & lanes[0].buffered > 0 & lanes[0].buffer[0].kind = SINGLE &
  lanes[0].buffer[0].key >= (SLOTS - lanes[0].lag) * FRAME;

cover "watermark entry queued behind a write"
  queues[0].count = 2 & IsWrite(queues[0].entries[0]) & queues[0].entries[1].kind = MARK;

cover "late single on the way"
  queues[0].count > 0 & queues[0].entries[0].kind = LATE;

cover "late head held by the late write on its way"
  lateHeld;

cover "every watermark past a frame that still has a write in a bank write register"
  gridSet & closed < SLOTS &
  (exists b: Bank do !isundefined(staged[b].stream) & staged[b].frame = closed end) &
  forall s: Stream do !enable[s] | controlMark[s] >= (closed + 1) * FRAME end;

cover "frame closes with a write for the next frame in the crossbar registers"
  justClosed & exists b: Bank do !isundefined(held[b].stream) & held[b].frame = closed end;

cover "chunk at the window end full, so its next single is dropped"
  lanes[0].started & lanes[0].fill[WrapSlot(SLOTS - 1 - lanes[0].lag)] = CHUNK;

cover "frame closes while R is read"
  justClosed & reading;

cover "frame closes while stream 0 is disabled"
  justClosed & !enable[0];

cover "two frames closed, the reads held by the tree"
  closed = 2 & leafCredits = 0 & !reading;
