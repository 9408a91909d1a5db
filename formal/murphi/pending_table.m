-- Pending table of one link as built, cycle by cycle: five stages, cancellation, the owners'
-- reissue and the timer sweep

const
  -- sizes
  INDICES: 1;
  POSITIONS: 8;      -- sweep positions; those from INDICES up stand for contexts left out
  CELLS: 2;
  FLOW_LIMIT: 2;     -- cells a flow holds, and frames appended over a flow's life
  FAULTS: 1;         -- values failing or corrected by their check in one run
  REPLAYS: INDICES + FAULTS;  -- replays queued or running, a stale one a fault

  -- An op in A is cancelled when an op of its index in R, C or U will write, or W writes.
  CANCEL_R: true;
  CANCEL_C: true;
  CANCEL_U: true;
  CANCEL_W: true;
  REISSUE: true;         -- an owner issues a retried op again
  REWIND: true;          -- a retried visit sends the sweep back to its index
  REWIND_EPOCH: true;    -- only a visit issued since the last rewind rewinds
  DISCARD: true;         -- a value failing its check may be read
  DISCARD_FREES: true;   -- a value failing its check frees the chain it read
  STEP_OWN: true;        -- a replay step acts only on its own flow in REPLAY
  SCRUB: true;           -- a corrected value may be read
  STALLS: false;         -- edges without an issue, the action or chain queue full
  HOLD: true;            -- held data, its appends and replay
  DEADLINES: true;       -- timer deadlines that pass

  -- checks
  CHECK_VALUE: true;       -- an op that decides uses the last value written to its index
  CHECK_SWEEP: true;       -- a retried visit is made again within its pass
  CHECK_REPLAY: true;      -- a replay step acts on its own flow, and only on it
  CHECK_LIVENESS: true;

type
  Index: 0..INDICES-1;
  Slot: 0..INDICES;      -- INDICES: a context left out, visited by the sweep only
  Position: 0..POSITIONS-1;
  Cell: 0..CELLS-1;
  Held: 0..FLOW_LIMIT;
  FreeCount: 0..CELLS;
  Faults: 0..FAULTS;
  Number: 0..REPLAYS-1;  -- a replay's number, distinct among those queued or running

  Kind: enum { OPEN, APPEND, COMMIT, INSERT_DONE, STEP, TIMER };
  -- in order of priority at issue
  Owner: enum { TRACKER, SERVER, CLIENT, REPLAYER, SWEEP };
  FlowState: enum { FREE, SYN_SENT, ESTABLISHING, REPLAY };
  Check: enum { CLEAN, CORRECTED, FAILED };
  Phase: enum { IDLE, WANT, BUSY, AGAIN };
  Event: enum { NOTHING, CLIENT_ACK, CLIENT_DATA, SERVER_SYN_ACK, INSERT_ANSWER, REPLAY_STEP,
                DEADLINE };

  -- context and side word of one index; flow stands for the tuple and ISN
  Context: record
    state: FlowState;
    held: Held;
    tail: Cell;
    retries: 0..1;
    flow: boolean;
    number: Number;      -- REPLAY only, the side word's opened field
  end;

  Op: record
    valid: boolean;
    cancel: boolean;
    owner: Owner;
    kind: Kind;
    index: Slot;
    value: Context;      -- RAM value, from R on
    check: Check;        -- from U on
    epoch: boolean;      -- sweep visits, REWIND_EPOCH only
    reissued: boolean;   -- ghost, owners other than the sweep
    visit: boolean;      -- ghost, sweep visits: visits[index] when issued
  end;

  Write: record
    valid: boolean;
    index: Index;
    value: Context;
  end;

  Requester: record
    phase: Phase;
    kind: Kind;
    index: Index;
    retried: boolean;    -- ghost: the op is being issued again
  end;

  -- ghost contents of a hold cell
  Frame: record
    index: Index;
    flow: boolean;
    sequence: Held;
  end;

  Replay: record
    index: Index;
    flow: boolean;
    number: Number;
    live: boolean;       -- ghost: its context has not failed a check since the replay began
  end;

var
  table: array [Index] of Context;
  link: array [Cell] of Cell;
  free_head: Cell;
  free_tail: Cell;
  free_count: FreeCount;

  a: Op;
  r: Op;
  c: Op;
  u: Op;
  w: Write;

  tracker: Requester;
  server: Requester;
  client: Requester;
  replayer: Requester;
  sweep: Position;
  epoch: boolean;                     -- flipped by each rewind (REWIND_EPOCH)

  client_cell: Cell;                  -- taken by admission ahead of an append
  inserting: boolean;                 -- the tracker holds an outstanding insert
  insert_index: Index;
  insert_flow: boolean;
  replays: array [0..REPLAYS-1] of Replay;
  replay_count: 0..REPLAYS;
  orphan: boolean;                    -- a chain handed to the running replay by a failed check
  orphan_tail: Cell;
  orphan_held: Held;

  -- ghost
  frame: array [Cell] of Frame;
  appended: array [Index] of Held;
  delivered: array [Index] of Held;
  reached: array [Index] of 0..2;     -- deadlines passed since the open
  fired: array [Index] of 0..2;       -- deadlines fired since the open
  faults: Faults;
  owed: array [Index] of boolean;     -- a retried visit not yet made again
  visits: array [Index] of boolean;   -- flipped by each visit issued

-- Context words

function Idle(flow: boolean): Context;
var x: Context;
begin
  undefine x;
  x.state := FREE;
  x.held := 0;
  x.retries := 0;
  x.flow := flow;
  return x;
end;

function Same(x: Context; y: Context): boolean;
begin
  return x.state = y.state & x.held = y.held & x.retries = y.retries & x.flow = y.flow
         & (x.held = 0 | x.tail = y.tail) & (x.state != REPLAY | x.number = y.number);
end;

-- The value a new read would see: the write in W, else the RAM
function Latest(i: Index): Context;
begin
  if w.valid & w.index = i then
    return w.value;
  else
    return table[i];
  end;
end;

function LatestState(i: Index): FlowState;
var x: Context;
begin
  x := Latest(i);
  return x.state;
end;

function LatestHeld(i: Index): Held;
var x: Context;
begin
  x := Latest(i);
  return x.held;
end;

-- Free list and chains

procedure PushFree(x: Cell);
begin
  if free_count = 0 then
    free_head := x;
  else
    link[free_tail] := x;
  end;
  free_tail := x;
  free_count := free_count + 1;
  undefine link[x];
  undefine frame[x];
end;

procedure PopFree(var x: Cell);
begin
  x := free_head;
  free_count := free_count - 1;
  if free_count = 0 then
    undefine free_head;
    undefine free_tail;
  else
    free_head := link[x];
  end;
  undefine link[x];
end;

-- A chain joins the free list with one link write, its tail naming its head.
procedure PushChain(tail: Cell; held: Held);
var head: Cell;
    x: Cell;
begin
  head := link[tail];
  x := head;
  for k := 1 to held do
    undefine frame[x];
    if k < held then
      x := link[x];
    end;
  end;
  if x != tail then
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

procedure LoseChain(tail: Cell; held: Held);
var x: Cell;
begin
  x := tail;
  for k := 1 to held do
    x := link[x];
    undefine frame[x];
  end;
end;

procedure EndReplay();
begin
  for k: 0..REPLAYS-1 do
    if k + 1 < REPLAYS then
      replays[k] := replays[k + 1];
    end;
  end;
  undefine replays[REPLAYS - 1];
  replay_count := replay_count - 1;
end;

-- Update stage: the decision of one op on the value it read
procedure Decide(var next: Context);
var before: Context;
    i: Index;
    head: Cell;
    x: Cell;
    own: boolean;
begin
  before := u.value;
  next := before;
  i := u.index;

  switch u.kind
  case OPEN:
    if before.state = FREE then
      next := Idle(!before.flow);
      next.state := SYN_SENT;
      appended[i] := 0;
      delivered[i] := 0;
      reached[i] := 0;
      fired[i] := 0;
    end;

  case APPEND:
    x := client_cell;
    undefine client_cell;
    if before.state != FREE & before.held < FLOW_LIMIT & appended[i] < FLOW_LIMIT then
      if before.held = 0 then
        link[x] := x;
      else
        link[x] := link[before.tail];
        link[before.tail] := x;
      end;
      frame[x].index := i;
      frame[x].flow := before.flow;
      frame[x].sequence := appended[i];
      appended[i] := appended[i] + 1;
      next.tail := x;
      next.held := before.held + 1;
    else
      PushFree(x);
    end;

  case COMMIT:
    if before.state = SYN_SENT then
      next.state := ESTABLISHING;
      inserting := true;
      insert_index := i;
      insert_flow := before.flow;
    end;

  case INSERT_DONE:
    inserting := false;
    undefine insert_index;
    if before.state = ESTABLISHING then
      if before.held > 0 then
        next.state := REPLAY;
        -- the numbers of the queue run on from its last entry; any will do for an empty queue
        if replay_count = 0 then
          next.number := 0;
        else
          next.number := (replays[replay_count - 1].number + 1) % REPLAYS;
        end;
        replays[replay_count].index := i;
        replays[replay_count].flow := insert_flow;
        replays[replay_count].number := next.number;
        replays[replay_count].live := true;
        replay_count := replay_count + 1;
      else
        next.state := FREE;
      end;
    end;
    undefine insert_flow;

  -- A step acts on its own context, the one in REPLAY with its number, or else frees a chain
  -- handed to it and ends. Without STEP_OWN it acts on whatever it reads.
  case STEP:
    own := !STEP_OWN | before.state = REPLAY & before.number = replays[0].number;
    if CHECK_REPLAY & own & !replays[0].live & before.state != FREE then
      error "a replay step acted on another flow's context";
    end;
    if CHECK_REPLAY & !own & replays[0].live then
      error "a replay step passed over its own flow";
    end;
    if !own then
      if orphan then
        PushChain(orphan_tail, orphan_held);
        orphan := false;
        undefine orphan_tail;
        undefine orphan_held;
      end;
      EndReplay();
    elsif before.held > 0 then
      head := link[before.tail];
      if frame[head].index != i | frame[head].flow != replays[0].flow then
        error "replay delivered another flow's frame";
      end;
      -- frames freed by a hold timeout leave a gap, never a reordering
      if frame[head].sequence < delivered[i] then
        error "replay delivered a frame out of order";
      end;
      delivered[i] := frame[head].sequence + 1;
      if before.held > 1 then
        link[before.tail] := link[head];
      end;
      PushFree(head);
      next.held := before.held - 1;
      if next.held = 0 then
        undefine next.tail;
      end;
    else
      next.state := FREE;
      undefine next.number;
      EndReplay();
    end;

  case TIMER:
    cover "a visit after a firing finds the deadline re-armed"
      !DEADLINES | before.state = SYN_SENT & before.retries = 1 & fired[i] = 1 & reached[i] = 1;
    if before.state = SYN_SENT & before.retries < reached[i] then
      if fired[i] != before.retries then
        error "a deadline fired twice";
      end;
      fired[i] := before.retries + 1;
      -- the first deadline retransmits and frees held data, the second gives up
      if before.held > 0 then
        PushChain(before.tail, before.held);
      end;
      next.held := 0;
      undefine next.tail;
      if before.retries = 0 then
        next.retries := 1;
      else
        next.state := FREE;
        next.retries := 0;
      end;
    end;
  end;
end;

-- the op in U decides on its value
function Deciding(): boolean;
begin
  return u.valid & !u.cancel & u.index < INDICES & u.check = CLEAN;
end;

procedure Result(var owner: Requester; retry: boolean);
begin
  if retry then
    owner.phase := AGAIN;
    owner.retried := true;
  else
    undefine owner;
    owner.phase := IDLE;
  end;
end;

-- One clock edge: stall is an edge without an issue (the action or chain queue full), check
-- the result of the check of the op that leaves C.
procedure Clock(stall: boolean; check: Check);
var read: Context;
    next: Context;
    retry: boolean;
    missed: boolean;
    issuer: Owner;
    position: Position;
    new_w: Write;
    entering: Op;
    i: Index;
begin
  -- grant, from the owners' states before the edge
  if tracker.phase = WANT then
    issuer := TRACKER;
  elsif server.phase = WANT & !inserting then
    issuer := SERVER;
  elsif client.phase = WANT then
    issuer := CLIENT;
  elsif replayer.phase = WANT then
    issuer := REPLAYER;
  else
    issuer := SWEEP;
  end;
  position := sweep;

  undefine entering;
  entering.valid := !stall;
  if !stall then
    entering.cancel := false;
    entering.owner := issuer;
    switch issuer
    case TRACKER:
      entering.kind := tracker.kind;
      entering.index := tracker.index;
      entering.reissued := tracker.retried;
      tracker.phase := BUSY;
    case SERVER:
      entering.kind := server.kind;
      entering.index := server.index;
      entering.reissued := server.retried;
      server.phase := BUSY;
    case CLIENT:
      entering.kind := client.kind;
      entering.index := client.index;
      entering.reissued := client.retried;
      client.phase := BUSY;
    case REPLAYER:
      entering.kind := replayer.kind;
      entering.index := replayer.index;
      entering.reissued := replayer.retried;
      replayer.phase := BUSY;
    case SWEEP:
      entering.kind := TIMER;
      if position < INDICES then
        entering.index := position;
      else
        entering.index := INDICES;
      end;
      if REWIND_EPOCH then
        entering.epoch := epoch;
      end;
      if CHECK_SWEEP & position < INDICES then
        visits[position] := !visits[position];
        entering.visit := visits[position];
      end;
      sweep := (position + 1) % POSITIONS;

      -- a retried visit is made again by any later visit of its index
      if CHECK_SWEEP & position < INDICES then
        owed[position] := false;
      end;
    end;
  end;

  -- owners that saw their result a cycle ago ask again
  if tracker.phase = AGAIN then tracker.phase := WANT; end;
  if server.phase = AGAIN then server.phase := WANT; end;
  if client.phase = AGAIN then client.phase := WANT; end;
  if replayer.phase = AGAIN then replayer.phase := WANT; end;

  -- the RAM read of the op in A, which misses the write in W
  undefine read;
  if a.valid & a.index < INDICES then
    read := table[a.index];
  end;

  -- writes that the read in A misses
  missed := a.valid & a.index < INDICES
            & ((CANCEL_R & r.valid & !r.cancel & r.index = a.index)
               | (CANCEL_C & c.valid & !c.cancel & c.index = a.index)
               | (CANCEL_U & u.valid & !u.cancel & u.index = a.index)
               | (CANCEL_W & w.valid & w.index = a.index));

  cover "an op cancelled by a write in R alone"
    missed & r.valid & !r.cancel & r.index = a.index & !(c.valid & !c.cancel & c.index = a.index)
    & !(u.valid & !u.cancel & u.index = a.index) & !(w.valid & w.index = a.index);
  cover "an op cancelled by a write in C alone"
    missed & c.valid & !c.cancel & c.index = a.index & !(r.valid & !r.cancel & r.index = a.index)
    & !(u.valid & !u.cancel & u.index = a.index) & !(w.valid & w.index = a.index);
  cover "an op cancelled by a write in U alone"
    missed & u.valid & !u.cancel & u.index = a.index & !(r.valid & !r.cancel & r.index = a.index)
    & !(c.valid & !c.cancel & c.index = a.index) & !(w.valid & w.index = a.index);
  cover "an op cancelled by the write in W alone"
    missed & w.valid & w.index = a.index & !(r.valid & !r.cancel & r.index = a.index)
    & !(c.valid & !c.cancel & c.index = a.index) & !(u.valid & !u.cancel & u.index = a.index);

  -- W
  if w.valid then
    table[w.index] := w.value;
  end;

  -- U
  cover "a cancelled append issued again joins its chain"
    !HOLD | (Deciding() & u.kind = APPEND & u.reissued & u.value.state != FREE);
  cover "an append joins a replaying chain"
    !HOLD | (Deciding() & u.kind = APPEND & u.value.state = REPLAY & u.value.held < FLOW_LIMIT);
  cover "a cancelled SYN-ACK issued again is committed"
    Deciding() & u.kind = COMMIT & u.reissued & u.value.state = SYN_SENT;
  cover "a cancelled insert answer issued again starts a replay"
    !HOLD | (Deciding() & u.kind = INSERT_DONE & u.reissued & u.value.state = ESTABLISHING & u.value.held > 0);
  cover "replay of a two-cell chain"
    !HOLD | (Deciding() & u.kind = STEP & u.value.held = 2);
  cover "a timer frees a chain of two cells"
    !HOLD | !DEADLINES
    | (Deciding() & u.kind = TIMER & u.value.state = SYN_SENT & u.value.retries < reached[u.index]
       & u.value.held = 2);
  cover "a deadline fires and is re-armed"
    !DEADLINES
    | (Deciding() & u.kind = TIMER & u.value.state = SYN_SENT & u.value.retries = 0 & reached[u.index] = 1);
  cover "a value failing its check is written back free"
    FAULTS = 0 | !DISCARD | (u.valid & !u.cancel & u.index < INDICES & u.check = FAILED & u.value.state != FREE);
  cover "a value failing its check frees its chain"
    FAULTS = 0 | !DISCARD | !HOLD
    | (u.valid & !u.cancel & u.index < INDICES & u.check = FAILED & u.value.held > 0);
  cover "a value failing its check on a replaying context"
    FAULTS = 0 | !DISCARD | !HOLD
    | (u.valid & !u.cancel & u.index < INDICES & u.check = FAILED & u.value.state = REPLAY);
  cover "a replay step finds another flow at its index"
    FAULTS = 0 | !DISCARD | !HOLD
    | (Deciding() & u.kind = STEP & u.value.state != FREE
       & !(u.value.state = REPLAY & u.value.number = replays[0].number));
  cover "a replay step frees the chain handed to it"
    FAULTS = 0 | !DISCARD | !HOLD
    | (Deciding() & u.kind = STEP & orphan & !(u.value.state = REPLAY & u.value.number = replays[0].number));
  cover "a corrected value is written back and its op issued again"
    FAULTS = 0 | !SCRUB | (u.valid & !u.cancel & u.index < INDICES & u.check = CORRECTED);
  undefine new_w;
  new_w.valid := false;
  if u.valid & u.index < INDICES then
    i := u.index;
    retry := u.cancel | u.check != CLEAN;
    if !u.cancel then
      if u.check = FAILED then
        -- written back as a free context; its chain is freed, or handed to the running replay
        -- of its index, which frees it after the frame in flight
        for k: 0..REPLAYS-1 do
          if k < replay_count & u.value.state = REPLAY & replays[k].index = i then
            replays[k].live := false;
          end;
        end;
        if u.value.held > 0 then
          if !DISCARD_FREES then
            LoseChain(u.value.tail, u.value.held);
          elsif replay_count > 0 & replays[0].index = i & !orphan then
            orphan := true;
            orphan_tail := u.value.tail;
            orphan_held := u.value.held;
          else
            PushChain(u.value.tail, u.value.held);
          end;
        end;
        next := Idle(u.value.flow);
      elsif u.check = CORRECTED then
        next := u.value;
      else
        if CHECK_VALUE & !Same(u.value, table[i]) then
          error "an op decided on a value older than its index's last write";
        end;
        Decide(next);
      end;
      new_w.valid := true;
      new_w.index := i;
      new_w.value := next;
    end;

    -- result to the owner
    if u.owner = SWEEP then
      if retry then
        cover "a cancelled visit sends the sweep back" u.cancel;
        -- unless a later visit of i has been issued since this one
        if CHECK_SWEEP & u.visit = visits[i] then
          owed[i] := true;
        end;
        if REWIND & (!REWIND_EPOCH | u.epoch = epoch) then
          sweep := i;
          if REWIND_EPOCH then
            epoch := !epoch;
          end;
        end;
      end;
    else
      if retry & !REISSUE then
        -- the op is dropped, and an append's cell with it
        if u.kind = APPEND then
          undefine client_cell;
        end;
        retry := false;
      end;
      switch u.owner
      case TRACKER:
        Result(tracker, retry);
      case SERVER:
        Result(server, retry);
      case CLIENT:
        Result(client, retry);
      case REPLAYER:
        Result(replayer, retry);
      else
      end;
    end;
  end;

  -- shift
  w := new_w;
  u := c;
  if u.valid & !u.cancel & u.index < INDICES then
    u.check := check;
    if check != CLEAN then
      faults := faults + 1;
    end;
  end;
  c := r;
  r := a;
  if r.valid then
    r.cancel := missed;
    if !missed then
      r.value := read;
    end;
  end;
  a := entering;
end;

startstate
begin
  for i: Index do
    table[i] := Idle(false);
    appended[i] := 0;
    delivered[i] := 0;
    reached[i] := 0;
    fired[i] := 0;
    owed[i] := false;
    visits[i] := false;
  end;
  undefine frame;

  undefine link;
  for x: Cell do
    if x + 1 < CELLS then
      link[x] := x + 1;
    end;
  end;
  free_head := 0;
  free_tail := CELLS - 1;
  free_count := CELLS;

  undefine a; a.valid := false;
  undefine r; r.valid := false;
  undefine c; c.valid := false;
  undefine u; u.valid := false;
  undefine w; w.valid := false;

  undefine tracker; tracker.phase := IDLE;
  undefine server; server.phase := IDLE;
  undefine client; client.phase := IDLE;
  undefine replayer; replayer.phase := IDLE;
  sweep := 0;
  epoch := false;

  undefine client_cell;
  inserting := false;
  undefine insert_index;
  undefine insert_flow;
  undefine replays;
  replay_count := 0;
  orphan := false;
  undefine orphan_tail;
  undefine orphan_held;
  faults := 0;
end;

-- Requests that arrive with an edge, one at most

function Allowed(event: Event; i: Index): boolean;
begin
  switch event
  case NOTHING:
    return i = 0;
  case CLIENT_ACK:
    return client.phase = IDLE;
  -- admission takes the cell ahead of the append
  case CLIENT_DATA:
    return HOLD & client.phase = IDLE & free_count > 0 & appended[i] < FLOW_LIMIT;
  case SERVER_SYN_ACK:
    return server.phase = IDLE & !inserting;
  case INSERT_ANSWER:
    return i = 0 & inserting & tracker.phase = IDLE & replay_count < REPLAYS;
  -- one flow at a time, the next frame once the last has left
  case REPLAY_STEP:
    return i = 0 & replay_count > 0 & replayer.phase = IDLE;
  -- deadlines are further apart than a pass of the sweep
  case DEADLINE:
    return DEADLINES & reached[i] = fired[i] & reached[i] < 2 & LatestState(i) = SYN_SENT;
  end;
end;

procedure Request(var owner: Requester; kind: Kind; i: Index);
begin
  owner.phase := WANT;
  owner.retried := false;
  owner.kind := kind;
  owner.index := i;
end;

procedure Arrive(event: Event; i: Index);
begin
  switch event
  case NOTHING:
  case CLIENT_ACK:
    Request(client, OPEN, i);
  case CLIENT_DATA:
    PopFree(client_cell);
    Request(client, APPEND, i);
  case SERVER_SYN_ACK:
    Request(server, COMMIT, i);
  case INSERT_ANSWER:
    Request(tracker, INSERT_DONE, insert_index);
  case REPLAY_STEP:
    Request(replayer, STEP, replays[0].index);
  case DEADLINE:
    reached[i] := reached[i] + 1;
  end;
end;

ruleset check: Check; stall: boolean; event: Event; i: Index do
  rule "clock"
    (!stall | STALLS)
    & (check = CLEAN
       | (c.valid & !c.cancel & c.index < INDICES & faults < FAULTS
          & (check = CORRECTED & SCRUB
             | check = FAILED & DISCARD)))
    & Allowed(event, i)
  ==>
  begin
    Clock(stall, check);
    Arrive(event, i);
  end;
end;

-- Checks

-- Each cell is on the free list, on the chain of one context, taken for an append, or on a
-- chain handed to the replay. 0 when that holds, 1 when a cell has no owner, 2 when one has
-- two (a broken link counts as two).
function Ownership(): 0..2;
var owners: array [Cell] of 0..CELLS + INDICES + 3;
    p: Cell;
    x: Context;
begin
  for y: Cell do
    owners[y] := 0;
  end;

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
    x := Latest(i);
    if x.held > 0 then
      p := x.tail;
      for k := 1 to x.held do
        if isundefined(link[p]) then return 2; end;
        p := link[p];
        if owners[p] > CELLS + INDICES then return 2; end;
        owners[p] := owners[p] + 1;
      end;
    end;
  end;

  if orphan then
    p := orphan_tail;
    for k := 1 to orphan_held do
      if isundefined(link[p]) then return 2; end;
      p := link[p];
      if owners[p] > CELLS + INDICES then return 2; end;
      owners[p] := owners[p] + 1;
    end;
  end;

  if !isundefined(client_cell) then
    owners[client_cell] := owners[client_cell] + 1;
  end;

  if exists y: Cell do owners[y] > 1 end then
    return 2;
  elsif exists y: Cell do owners[y] = 0 end then
    return 1;
  else
    return 0;
  end;
end;

invariant "no cell is lost"
  Ownership() != 1;

invariant "no cell has two owners"
  Ownership() != 2;

-- Four visits are in flight at most, so a visit made again within its pass lies among the
-- next four positions of the sweep.
invariant "a retried visit of the sweep is made again within its pass"
  forall i: Index do owed[i] -> (i + POSITIONS - sweep) % POSITIONS <= 3 end;

invariant "a free context holds no cells"
  forall i: Index do LatestState(i) = FREE -> LatestHeld(i) = 0 end;

liveness "every flow and cell can be released"
  !CHECK_LIVENESS
  | ((forall i: Index do LatestState(i) = FREE end)
     & tracker.phase = IDLE & server.phase = IDLE & client.phase = IDLE & replayer.phase = IDLE
     & !inserting & replay_count = 0 & !orphan);
