-- Pending-table pipeline of one link, cycle by cycle, with the hold link RAM and free list

const
  -- sizes
  INDICES: 2;
  CELLS: 3;
  FLOW_LIMIT: 2;

  -- An op read while the update or write stage holds its index is cancelled, and its
  -- owner issues it again, which a later free issue of the same event stands for (both in
  -- the design). The plan's forwarding into the read stage is kept as a configuration.
  CANCEL_UPDATE: true;
  CANCEL_WRITE: true;
  BYPASS_UPDATE: false;
  BYPASS_WRITE: false;

  -- Events for one index in consecutive cycles: 0 any pair, 1 only a timeout then a
  -- SYN-ACK, 2 only an append then a SYN-ACK. Pairs 1 and 2 isolate one hazard each.
  ADJACENT_PAIR: 0;
  CHECK_OWNERSHIP: true;
  CHECK_LIVENESS: true;

  -- The covers of each configuration hold trivially in the other.
  CANCELLING: CANCEL_UPDATE | CANCEL_WRITE;

type
  Index: 0..INDICES-1;
  Cell: 0..CELLS-1;
  Held: 0..FLOW_LIMIT;
  FreeCount: 0..CELLS;

  EventKind: enum { OPEN, APPEND, SYN_ACK, TIMEOUT, DEQUEUE };
  FlowState: enum { FREE, SYN_SENT, REPLAY };

  -- context table and side RAM word of one index
  Context: record
    state: FlowState;
    tail: Cell;
    held: Held;
  end;

  -- ghost contents of a hold cell
  Frame: record
    index: Index;
    generation: boolean;
    sequence: Held;
  end;

  ReadStage: record
    valid: boolean;
    kind: EventKind;
    index: Index;
    reissued: boolean;   -- ghost: issued in the cycle its earlier copy was cancelled
  end;

  UpdateStage: record
    valid: boolean;
    kind: EventKind;
    index: Index;
    operand: Context;
    reissued: boolean;
  end;

  WriteStage: record
    valid: boolean;
    kind: EventKind;
    index: Index;
    accepted: boolean;
    before: Context;
    after: Context;
    cell: Cell;          -- allocated by an append
  end;

var
  table: array [Index] of Context;
  link: array [Cell] of Cell;
  free_head: Cell;
  free_tail: Cell;
  free_count: FreeCount;

  read_stage: ReadStage;
  update_stage: UpdateStage;
  write_stage: WriteStage;

  -- ghost
  frame: array [Cell] of Frame;
  generation: array [Index] of boolean;
  appended: array [Index] of Held;
  delivered: array [Index] of Held;

-- Context words

function Idle(): Context;
var c: Context;
begin
  undefine c;
  c.state := FREE;
  c.held := 0;
  return c;
end;

-- Free list

procedure PushFree(c: Cell);
begin
  if free_count = 0 then
    free_head := c;
  else
    link[free_tail] := c;
  end;
  free_tail := c;
  free_count := free_count + 1;
  undefine link[c];
  undefine frame[c];
end;

-- A freed chain joins the free list with one link write, because the chain is circular
-- and its tail points at its head. The old tail's link is left as it is in the RAM; the
-- model clears it because nothing reads a free-list tail's link.
procedure PushChain(tail: Cell; held: Held);
var head: Cell;
    c: Cell;
begin
  head := link[tail];
  c := head;
  for k := 1 to held do
    undefine frame[c];
    if k < held then
      c := link[c];
    end;
  end;
  if c != tail then
    error "freed chain does not end at its tail";
  end;

  if free_count = 0 then
    free_head := head;
  else
    link[free_tail] := head;
  end;
  free_tail := tail;
  free_count := free_count + held;
  undefine link[tail];
end;

procedure PopFree(var c: Cell);
begin
  c := free_head;
  free_count := free_count - 1;
  if free_count = 0 then
    undefine free_head;
    undefine free_tail;
  else
    free_head := link[c];
  end;
  undefine link[c];
end;

-- Update stage: the decision for one event, from the context word it was given

procedure Update(var w: WriteStage; free_at_start: FreeCount);
var before: Context;
    after: Context;
    x: Cell;
begin
  before := update_stage.operand;
  after := before;
  w.accepted := false;

  switch update_stage.kind
  case OPEN:
    if before.state = FREE then
      w.accepted := true;
      after.state := SYN_SENT;
      after.held := 0;
      undefine after.tail;
      generation[update_stage.index] := !generation[update_stage.index];
      appended[update_stage.index] := 0;
      delivered[update_stage.index] := 0;
    end;

  case APPEND:
    cover "an append cancelled and issued again is accepted"
      !CANCELLING | (update_stage.reissued & (before.state = SYN_SENT | before.state = REPLAY));
    if (before.state = SYN_SENT | before.state = REPLAY) & before.held < FLOW_LIMIT
       & free_at_start > 0 & appended[update_stage.index] < FLOW_LIMIT then
      w.accepted := true;
      PopFree(x);
      cover "an append takes the last free cell" free_count = 0;
      cover "an append joins a replaying chain" before.state = REPLAY;
      w.cell := x;
      frame[x].index := update_stage.index;
      frame[x].generation := generation[update_stage.index];
      frame[x].sequence := appended[update_stage.index];
      appended[update_stage.index] := appended[update_stage.index] + 1;
      after.tail := x;
      after.held := before.held + 1;
    end;

  case SYN_ACK:
    cover "a SYN-ACK cancelled and issued again starts a replay"
      !CANCELLING | (update_stage.reissued & before.state = SYN_SENT & before.held > 0);
    if before.state = SYN_SENT then
      w.accepted := true;
      if before.held > 0 then
        after.state := REPLAY;
      else
        after := Idle();
      end;
    end;

  case TIMEOUT:
    if before.state = SYN_SENT then
      w.accepted := true;
      after := Idle();
    end;

  case DEQUEUE:
    if before.state = REPLAY & before.held > 0 then
      w.accepted := true;
      if before.held = 1 then
        after := Idle();
      else
        after.held := before.held - 1;
      end;
    end;
  end;

  w.valid := true;
  w.kind := update_stage.kind;
  w.index := update_stage.index;
  w.before := before;
  w.after := after;
  if !w.accepted then
    undefine w.cell;
  end;
end;

-- Write-back stage: link RAM and free list, then the context word

procedure WriteBack();
var head: Cell;
    i: Index;
begin
  i := write_stage.index;
  if write_stage.accepted then
    switch write_stage.kind
    case APPEND:
      if write_stage.before.held = 0 then
        link[write_stage.cell] := write_stage.cell;
      else
        link[write_stage.cell] := link[write_stage.before.tail];
        link[write_stage.before.tail] := write_stage.cell;
      end;

    case TIMEOUT:
      if write_stage.before.held > 0 then
        cover "a timeout frees a chain of two cells" write_stage.before.held = 2;
        PushChain(write_stage.before.tail, write_stage.before.held);
      end;

    case DEQUEUE:
      head := link[write_stage.before.tail];
      if isundefined(frame[head].index) then
        error "replay read a free cell";
      end;
      if frame[head].index != i | frame[head].generation != generation[i] then
        error "replay delivered another flow's frame";
      end;
      if frame[head].sequence != delivered[i] then
        error "replay delivered a frame out of order";
      end;
      delivered[i] := delivered[i] + 1;
      cover "replay of a two-cell chain" write_stage.before.held = 2;
      if write_stage.before.held > 1 then
        link[write_stage.before.tail] := link[head];
      end;
      PushFree(head);
      if write_stage.after.state = FREE & delivered[i] != appended[i] then
        error "replay drained with a held frame left behind";
      end;

    else
    end;
  end;
  table[i] := write_stage.after;
end;

-- Read stage: the context word for the next update, in the forwarding configuration
-- forwarded from both later stages, the newer value winning

function Forward(ram: Context; next_write: WriteStage): Context;
begin
  if BYPASS_UPDATE & next_write.valid & next_write.index = read_stage.index then
    return next_write.after;
  elsif BYPASS_WRITE & write_stage.valid & write_stage.index = read_stage.index then
    return write_stage.after;
  else
    return ram;
  end;
end;

-- One clock edge

procedure Clock(issue: boolean; kind: EventKind; index: Index);
var ram: Context;
    free_at_start: FreeCount;
    next_write: WriteStage;
    next_update: UpdateStage;
    cancel_update: boolean;
    cancel_write: boolean;
    old_read: ReadStage;
begin
  -- the read issued this cycle returns the word as it was before this cycle's write
  if read_stage.valid then
    ram := table[read_stage.index];
  else
    undefine ram;
  end;

  -- The update allocates only from cells that were free when the cycle began. A
  -- push by the write-back lands at the free-list tail, so the head it pops is the same.
  free_at_start := free_count;
  if write_stage.valid then
    WriteBack();
  end;
  undefine next_write;
  next_write.valid := false;
  if update_stage.valid then
    Update(next_write, free_at_start);
  end;

  -- The op read is cancelled when the update or write-back stage holds its index and will
  -- write it. A cancelled op stands for its owner's next issue of the same event.
  cancel_update := CANCEL_UPDATE & read_stage.valid & next_write.valid & next_write.index = read_stage.index;
  cancel_write := CANCEL_WRITE & read_stage.valid & write_stage.valid & write_stage.index = read_stage.index;

  cover "an op cancelled by the op of its index in the update stage"
    !CANCELLING | (cancel_update & !(write_stage.valid & write_stage.index = read_stage.index));
  cover "an op cancelled by the op of its index in the write-back stage"
    !CANCELLING | (cancel_write & !(next_write.valid & next_write.index = read_stage.index));
  cover "a SYN-ACK cancelled behind an accepted timeout of its index"
    !CANCELLING | (cancel_update & read_stage.kind = SYN_ACK & next_write.kind = TIMEOUT & next_write.accepted);
  cover "a SYN-ACK cancelled behind an accepted append of its index"
    !CANCELLING | (cancel_update & read_stage.kind = SYN_ACK & next_write.kind = APPEND & next_write.accepted);

  undefine next_update;
  next_update.valid := false;
  if read_stage.valid & !cancel_update & !cancel_write then
    next_update.valid := true;
    next_update.kind := read_stage.kind;
    next_update.index := read_stage.index;
    next_update.operand := Forward(ram, next_write);
    next_update.reissued := read_stage.reissued;

    cover "update and write-back stages both hold the index read"
      CANCELLING | (next_write.valid & next_write.index = read_stage.index
                    & write_stage.valid & write_stage.index = read_stage.index);
    cover "timeout then SYN-ACK at one index in consecutive cycles"
      CANCELLING | (next_write.valid & next_write.index = read_stage.index
                    & next_write.kind = TIMEOUT & next_write.accepted & read_stage.kind = SYN_ACK);
    cover "append then SYN-ACK at one index in consecutive cycles"
      CANCELLING | (next_write.valid & next_write.index = read_stage.index
                    & next_write.kind = APPEND & next_write.accepted & read_stage.kind = SYN_ACK);
  end;

  write_stage := next_write;
  update_stage := next_update;
  old_read := read_stage;
  undefine read_stage;
  read_stage.valid := issue;
  if issue then
    read_stage.kind := kind;
    read_stage.index := index;
    read_stage.reissued := (cancel_update | cancel_write) & kind = old_read.kind & index = old_read.index;
  end;
end;

startstate
begin
  for i: Index do
    table[i] := Idle();
    generation[i] := false;
    appended[i] := 0;
    delivered[i] := 0;
  end;
  undefine frame;

  -- free list 0, 1, 2
  undefine link;
  for c: Cell do
    if c + 1 < CELLS then
      link[c] := c + 1;
    end;
  end;
  free_head := 0;
  free_tail := CELLS - 1;
  free_count := CELLS;

  undefine read_stage;
  read_stage.valid := false;
  undefine update_stage;
  update_stage.valid := false;
  undefine write_stage;
  write_stage.valid := false;
end;

function Adjacent(kind: EventKind; index: Index): boolean;
begin
  if !read_stage.valid then
    return true;
  elsif read_stage.index != index | ADJACENT_PAIR = 0 then
    return true;
  elsif ADJACENT_PAIR = 1 then
    return read_stage.kind = TIMEOUT & kind = SYN_ACK;
  else
    return read_stage.kind = APPEND & kind = SYN_ACK;
  end;
end;

ruleset kind: EventKind; index: Index do
  rule "issue"
    Adjacent(kind, index)
  ==>
  begin
    Clock(true, kind, index);
  end;
end;

rule "bubble"
  read_stage.valid | update_stage.valid | write_stage.valid
==>
begin
  Clock(false, OPEN, 0);
end;

-- Checks

-- Ownership: each cell is on the free list, on the chain of one context word, or just
-- allocated by the append in write-back. The result is 0 when that holds, 1 when a
-- cell has no owner and 2 when a cell has two (a broken link counts as two).
function Ownership(): 0..2;
var owners: array [Cell] of 0..CELLS + INDICES + 1;
    p: Cell;
begin
  for c: Cell do owners[c] := 0; end;

  if free_count > 0 then
    p := free_head;
    for k := 1 to free_count do
      if owners[p] > CELLS + INDICES then return 2; end;
      owners[p] := owners[p] + 1;
      if k < free_count then
        if isundefined(link[p]) then return 2; end;
        p := link[p];
      end;
    end;
  end;

  for i: Index do
    if table[i].held > 0 then
      p := table[i].tail;
      for k := 1 to table[i].held do
        if isundefined(link[p]) then return 2; end;
        p := link[p];
        if owners[p] > CELLS + INDICES then return 2; end;
        owners[p] := owners[p] + 1;
      end;
    end;
  end;

  if write_stage.valid & write_stage.kind = APPEND & write_stage.accepted then
    owners[write_stage.cell] := owners[write_stage.cell] + 1;
  end;

  if exists c: Cell do owners[c] > 1 end then
    return 2;
  elsif exists c: Cell do owners[c] = 0 end then
    return 1;
  else
    return 0;
  end;
end;

invariant "no cell is lost"
  CHECK_OWNERSHIP -> Ownership() != 1;

invariant "no cell has two owners"
  CHECK_OWNERSHIP -> Ownership() != 2;

invariant "a free context holds no cells"
  forall i: Index do table[i].state = FREE -> table[i].held = 0 end;

liveness "every flow and cell can be released"
  !CHECK_LIVENESS
  | (free_count = CELLS
     & (forall i: Index do table[i].state = FREE end)
     & !read_stage.valid & !update_stage.valid & !write_stage.valid);
