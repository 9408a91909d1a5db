-- Per-flow protocol of one link: client, proxy and server at message level

const
  -- sizes
  CLIENT_ITEMS_FIRST: 3;      -- two data segments and a FIN
  CLIENT_ITEMS_REOPEN: 2;     -- one data segment and a FIN
  SERVER_ITEMS: 2;            -- one data segment and a FIN
  HOLD_LIMIT: 2;
  QUEUE_DEPTH: 2;
  FAULT_BUDGET: 2;            -- frame losses, aborts, refused inserts, server give-ups
  SYN_RETRIES: 3;

  -- Rules of the design, at their design values. Each demonstration run flips one.
  DRAIN_AT_EGRESS: true;            -- a replay ends when its last chunk has left the egress queue
  ACK_AFTER_INSERT: true;           -- the ACK to the server waits for the insert's answer
  DIVERT_DURING_REPLAY: true;       -- client segments that hit a replaying flow join its chain
  REPLAY_SHIFTED: true;             -- replayed chunks pass through the splice rewrite
  SYN_ACK_HIT_REDERIVES: true;      -- a server SYN-ACK that hits an entry renews its offset
  SERVER_RESET_CLOSES_BOTH: false;  -- a server RST sets both close bits
  REOPEN_ANY_SEGMENT: false;        -- data with a valid cookie reopens a closed entry too

  -- timing
  SLOW_TIMERS: true;          -- a retransmission timer outlasts every frame in flight
  EAGER_CLIENT_SYN: true;     -- except the client's SYN timer, which may fire at any time

type
  Incarnation: 0..1;
  Offset: 0..3;
  Kind: enum { SYN, SYN_ACK, ACK, DATA, FIN, RST };

  -- Sequence space of the one field that the proxy shifts: the acknowledgment of a
  -- client segment, the sequence number of a server segment. Server space belongs to
  -- one server connection; current marks a value of the server's present connection.
  Space: enum { COOKIE_SPACE, SERVER_SPACE, WRONG_SPACE };

  Message: record
    kind: Kind;
    incarnation: Incarnation;   -- client connection, whose ISN and cookie it stands for
    current: boolean;
    sequence: Offset;           -- item offset in the sender's stream
    acknowledged: Offset;       -- items of the peer received (client segments only)
    space: Space;
    copy: boolean;              -- a retransmission
  end;

  QueueName: enum {
    CLIENT_TO_PROXY,
    PROXY_TO_CLIENT_FORWARDED, PROXY_TO_CLIENT_LOCAL,
    PROXY_TO_SERVER_FORWARDED, PROXY_TO_SERVER_LOCAL,
    SERVER_TO_PROXY
  };
  Slot: 0..QUEUE_DEPTH-1;
  Queue: record
    count: 0..QUEUE_DEPTH;
    slot: array [Slot] of Message;
  end;

  ClientState: enum { C_IDLE, C_SYN_SENT, C_ESTABLISHED, C_FIN_WAIT, C_TIME_WAIT, C_CLOSED };
  ServerState: enum { S_LISTEN, S_SYN_RECEIVED, S_ESTABLISHED, S_LAST_ACK, S_CLOSED };
  ServerMode: enum { ANSWER, REFUSE, SILENT };
  ContextState: enum { P_FREE, P_SYN_SENT, P_INSERTING, P_REPLAY };

  HoldIndex: 0..HOLD_LIMIT-1;
  ClientItem: 0..CLIENT_ITEMS_FIRST-1;
  ServerItem: 0..SERVER_ITEMS-1;

var
  queue: array [QueueName] of Queue;

  client: record
    state: ClientState;
    incarnation: Incarnation;
    sent: Offset;
    received: Offset;
    owe_ack: boolean;
    owe_reset: boolean;
  end;

  server: record
    state: ServerState;
    incarnation: Incarnation;
    mode: array [Incarnation] of ServerMode;
    sent: Offset;
    received: Offset;
    owe_syn_ack: boolean;
    owe_ack: boolean;
    owe_reset: boolean;
    reset_incarnation: Incarnation;
    reset_current: boolean;
  end;

  context: record
    state: ContextState;
    incarnation: Incarnation;
    current: boolean;           -- the SYN-ACK came from the server's present connection
    retries: 0..SYN_RETRIES;
    held: 0..HOLD_LIMIT;
    chain: array [HoldIndex] of Message;
  end;

  entry: record
    present: boolean;
    incarnation: Incarnation;   -- client connection of the offset
    current: boolean;           -- server connection of the offset is the present one
    client_closed: boolean;
    server_closed: boolean;
  end;

  -- A segment lost or refused on the way lets the receiver see a gap.
  gap_to_server: array [Incarnation] of boolean;
  gap_to_client: array [Incarnation] of boolean;
  faults_left: 0..FAULT_BUDGET;

-- Queues

procedure Push(name: QueueName; m: Message);
begin
  assert queue[name].count < QUEUE_DEPTH "queue overflow";
  queue[name].slot[queue[name].count] := m;
  queue[name].count := queue[name].count + 1;
end;

procedure Pop(name: QueueName);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < queue[name].count then
      queue[name].slot[i] := queue[name].slot[i + 1];
    end;
  end;
  queue[name].count := queue[name].count - 1;
  undefine queue[name].slot[queue[name].count];
end;

function Room(name: QueueName): boolean;
begin
  return queue[name].count < QUEUE_DEPTH;
end;

function InFlight(n: Incarnation): boolean;
begin
  return exists name: QueueName do
           exists i: Slot do
             i < queue[name].count & queue[name].slot[i].incarnation = n
           end
         end;
end;

function ChunkQueued(n: Incarnation): boolean;
begin
  return exists i: Slot do
           i < queue[PROXY_TO_SERVER_LOCAL].count
           & queue[PROXY_TO_SERVER_LOCAL].slot[i].kind = DATA
           & queue[PROXY_TO_SERVER_LOCAL].slot[i].incarnation = n
         end;
end;

-- Retransmission timers run far longer than a round trip, so a timer fires only after
-- everything in flight has arrived or been lost.
function Settled(): boolean;
begin
  return !SLOW_TIMERS
         | (forall name: QueueName do queue[name].count = 0 end)
         & !client.owe_ack & !client.owe_reset
         & !server.owe_syn_ack & !server.owe_ack & !server.owe_reset;
end;

function ProxyWaiting(): boolean;
begin
  return (context.state = P_SYN_SENT | context.state = P_INSERTING)
         & context.incarnation = server.incarnation;
end;

function ClientItems(n: Incarnation): Offset;
begin
  if n = 0 then return CLIENT_ITEMS_FIRST; else return CLIENT_ITEMS_REOPEN; end;
end;

-- Message builders

function Bare(k: Kind; n: Incarnation): Message;
var m: Message;
begin
  undefine m;
  m.kind := k;
  m.incarnation := n;
  m.copy := false;
  return m;
end;

function ClientSegment(k: Kind; item: Offset): Message;
var m: Message;
begin
  m := Bare(k, client.incarnation);
  m.sequence := item;
  m.acknowledged := client.received;
  m.space := COOKIE_SPACE;
  return m;
end;

function ServerSegment(k: Kind; item: Offset): Message;
var m: Message;
begin
  m := Bare(k, server.incarnation);
  m.current := true;
  m.sequence := item;
  m.space := SERVER_SPACE;
  return m;
end;

function Carries(m: Message): boolean;
begin
  return m.kind = DATA | m.kind = FIN;
end;

-- Ghost record of a segment that will never arrive
procedure NoteGap(m: Message; towards_server: boolean);
begin
  if Carries(m) then
    if towards_server then
      gap_to_server[m.incarnation] := true;
    else
      gap_to_client[m.incarnation] := true;
    end;
  end;
end;

-- Proxy

-- ack - 1 equals the cookie of seq - 1 only on the first segment after the handshake
function ValidCookie(m: Message): boolean;
begin
  return (m.kind = ACK | m.kind = DATA | m.kind = FIN)
         & m.sequence = 0 & m.acknowledged = 0;
end;

-- Offset applied by the splice rewrite. A segment of another handshake gets a wrong offset.
function Shift(m: Message; towards: Space): Message;
var r: Message;
begin
  r := m;
  if !isundefined(m.space) then
    if towards = SERVER_SPACE then
      r.current := entry.current;
      if m.space = COOKIE_SPACE & m.incarnation = entry.incarnation then
        r.space := SERVER_SPACE;
      else
        -- A new connection's segment meets the old connection's entry.
        r.space := WRONG_SPACE;
      end;
    else
      if m.space = SERVER_SPACE & m.current = entry.current then
        r.space := COOKIE_SPACE;
      else
        r.space := WRONG_SPACE;
      end;
    end;
  end;
  return r;
end;

procedure FreeContext();
begin
  for i: HoldIndex do
    if i < context.held then
      NoteGap(context.chain[i], true);
    end;
  end;
  context.state := P_FREE;
  context.held := 0;
  undefine context.incarnation;
  undefine context.current;
  undefine context.retries;
  undefine context.chain;
end;

procedure Hold(m: Message);
begin
  if context.held < HOLD_LIMIT then
    context.chain[context.held] := m;
    context.held := context.held + 1;
  else
    NoteGap(m, true);
  end;
end;

procedure Open(m: Message; keep_payload: boolean);
begin
  context.state := P_SYN_SENT;
  context.incarnation := m.incarnation;
  context.retries := 0;
  context.held := 0;
  Push(PROXY_TO_SERVER_LOCAL, Bare(SYN, m.incarnation));
  if m.kind = DATA & keep_payload then
    Hold(m);
  else
    NoteGap(m, true);
  end;
end;

procedure RemoveEntry();
begin
  entry.present := false;
  undefine entry.incarnation;
  undefine entry.current;
  undefine entry.client_closed;
  undefine entry.server_closed;
end;

function CookieSynAck(n: Incarnation): Message;
var m: Message;
begin
  m := Bare(SYN_ACK, n);
  m.space := COOKIE_SPACE;
  return m;
end;

procedure ResetToClient(n: Incarnation);
var m: Message;
begin
  m := Bare(RST, n);
  m.space := COOKIE_SPACE;
  Push(PROXY_TO_CLIENT_LOCAL, m);
end;

procedure ResetToServer(n: Incarnation);
begin
  Push(PROXY_TO_SERVER_LOCAL, Bare(RST, n));
end;

procedure AckToServer(n: Incarnation; current: boolean);
var m: Message;
begin
  m := Bare(ACK, n);
  m.current := current;
  m.sequence := 0;
  m.acknowledged := 0;
  m.space := SERVER_SPACE;
  Push(PROXY_TO_SERVER_LOCAL, m);
end;

-- Client segment that missed the splice table
procedure ClientMiss(m: Message);
begin
  if context.state != P_FREE then
    switch m.kind
    case RST:
      ResetToServer(context.incarnation);
      FreeContext();
    case DATA:
      Hold(m);
    case FIN:
      cover "a FIN refused while the flow is pending" true;
      NoteGap(m, true);
    case ACK:
      -- dropped silently
    else
      error "client segment that a pending flow does not expect";
    end;
  else
    if ValidCookie(m) then
      Open(m, true);
    else
      NoteGap(m, true);
    end;
  end;
end;

-- Client segment for a flow whose replay has not drained
procedure ClientDuringReplay(m: Message);
begin
  switch m.kind
  case DATA:
    cover "client data appended during the replay" context.held < HOLD_LIMIT;
    Hold(m);
  case FIN:
    NoteGap(m, true);
  case ACK:
    Push(PROXY_TO_SERVER_FORWARDED, Shift(m, SERVER_SPACE));
  case RST:
    FreeContext();
    Push(PROXY_TO_SERVER_FORWARDED, Shift(m, SERVER_SPACE));
  else
    error "client segment that a replaying flow does not expect";
  end;
end;

procedure ClientPortReceive(m: Message);
begin
  if m.kind = SYN then
    Push(PROXY_TO_CLIENT_LOCAL, CookieSynAck(m.incarnation));
  elsif m.kind = SYN_ACK then
    error "SYN-ACK from a client";
  elsif !entry.present then
    ClientMiss(m);
  else
    -- lookup with its close side effect
    if m.kind = FIN then
      entry.client_closed := true;
    elsif m.kind = RST then
      entry.client_closed := true;
      entry.server_closed := true;
    end;

    if context.state = P_REPLAY & DIVERT_DURING_REPLAY then
      ClientDuringReplay(m);
    elsif entry.client_closed & entry.server_closed & m.kind != RST
          & (m.kind = ACK | REOPEN_ANY_SEGMENT) & ValidCookie(m) then
      -- Reopen: delete, then open as for a miss with a valid cookie. A data segment
      -- reopens only in the demonstration run, and its payload is refused there.
      if context.state = P_FREE then
        cover "a closed entry reopened by a new connection" m.incarnation != entry.incarnation;
        RemoveEntry();
        Open(m, false);
      else
        NoteGap(m, true);
      end;
    else
      Push(PROXY_TO_SERVER_FORWARDED, Shift(m, SERVER_SPACE));
    end;
  end;
end;

procedure ServerPortReceive(m: Message);
begin
  if m.kind = SYN then
    error "server-initiated connection";
  elsif entry.present & m.kind = SYN_ACK & SYN_ACK_HIT_REDERIVES then
    -- The server repeated its handshake. Its ISN may have changed, so the offset is
    -- derived again and the entry overwritten, and the server gets its ACK.
    cover "a repeated server handshake renews the offset" m.current & !entry.current;
    entry.current := m.current;
    entry.client_closed := false;
    entry.server_closed := false;
    AckToServer(entry.incarnation, entry.current);
  elsif entry.present then
    if m.kind = FIN then
      entry.server_closed := true;
    elsif m.kind = RST then
      -- A server reset may answer a segment of an earlier server connection, and
      -- nothing in it says so. It closes the server side only, so it never makes
      -- the entry open to a reopen.
      entry.server_closed := true;
      if SERVER_RESET_CLOSES_BOTH then
        entry.client_closed := true;
      end;
    end;
    Push(PROXY_TO_CLIENT_FORWARDED, Shift(m, COOKIE_SPACE));
  else
    switch m.kind
    case SYN_ACK:
      if context.state = P_SYN_SENT & context.incarnation = m.incarnation then
        context.state := P_INSERTING;
        context.current := m.current;
        undefine context.retries;
        if !ACK_AFTER_INSERT then
          AckToServer(context.incarnation, context.current);
        end;
      end;
    case RST:
      -- A reset that meets an outstanding insert is dropped; the ACK sent after
      -- the insert draws a fresh one from the server.
      cover "a server reset meets an outstanding insert" context.state = P_INSERTING;
      if context.state = P_SYN_SENT then
        ResetToClient(context.incarnation);
        FreeContext();
      end;
    else
      Push(PROXY_TO_CLIENT_FORWARDED, m);
    end;
  end;
end;

-- Client

procedure ClientAccept(m: Message);
begin
  if m.sequence = client.received then
    client.received := client.received + 1;
    if m.kind = FIN then
      if client.state = C_FIN_WAIT then
        client.state := C_TIME_WAIT;
        client.owe_ack := true;
      else
        error "server closed before the client";
      end;
    end;
  elsif m.sequence < client.received then
    if m.kind = FIN then
      client.owe_ack := true;
    end;
  else
    if !gap_to_client[m.incarnation] then
      error "client received server data out of order";
    end;
  end;
end;

-- A server segment shifted by an offset that is not its connection's fails the client's
-- window check. That is an error only for data, FIN and ACK of the present connection; a
-- reset of a server connection the entry has not learnt yet may be lost this way.
function StaleAtClient(m: Message): boolean;
begin
  if isundefined(m.current) | isundefined(m.space) then
    return false;
  else
    return m.space = WRONG_SPACE & (!m.current | m.kind = RST);
  end;
end;

procedure ClientReceive(m: Message);
begin
  if client.state = C_CLOSED then
    if m.kind != RST then
      client.owe_reset := true;
    end;
    return;
  end;

  if StaleAtClient(m) then
    -- a segment of an earlier server connection, shifted by a later offset, fails the window check
    NoteGap(m, false);
    return;
  end;
  if !isundefined(m.space) & m.incarnation = client.incarnation then
    if m.space != COOKIE_SPACE then
      error "client received a sequence number outside the cookie space";
    end;
  end;

  if m.incarnation != client.incarnation then
    if m.incarnation > client.incarnation then
      error "client received a segment of a connection it has not opened";
    end;
    -- an old segment fails the window check
  else
    switch client.state
    case C_IDLE:
      error "segment to an idle client";
    case C_SYN_SENT:
      switch m.kind
      case SYN_ACK:
        client.state := C_ESTABLISHED;
        client.received := 0;
        client.owe_ack := true;
      else
        error "segment that a client in SYN-SENT does not expect";
      end;
    case C_ESTABLISHED, C_FIN_WAIT, C_TIME_WAIT:
      switch m.kind
      case SYN_ACK:
        client.owe_ack := true;
      case ACK:
      case DATA, FIN:
        ClientAccept(m);
      case RST:
        client.state := C_CLOSED;
        client.owe_ack := false;
      else
        error "segment that a connected client does not expect";
      end;
    else
      error "segment that the client does not expect";
    end;
  end;
end;

-- Server

-- Ghost: a new server connection has a new ISN, so every value shifted into or out of
-- the old one now belongs to a past connection.
procedure RetireServerConnection();
begin
  for name: QueueName do
    for i: Slot do
      if i < queue[name].count then
        if !isundefined(queue[name].slot[i].current) then
          queue[name].slot[i].current := false;
        end;
      end;
    end;
  end;
  if entry.present then
    entry.current := false;
  end;
  if server.owe_reset then
    server.reset_current := false;
  end;
  if !isundefined(context.current) then
    context.current := false;
  end;
end;

procedure ServerAccept(m: Message);
begin
  if m.sequence = server.received then
    server.received := server.received + 1;
  elsif m.sequence < server.received then
    if !m.copy then
      error "server received a client segment twice";
    end;
  else
    if !gap_to_server[m.incarnation] then
      error "server received client data out of order";
    end;
  end;
end;

procedure ServerReceive(m: Message);
var stale: boolean;
begin
  stale := false;
  if !isundefined(m.space) then
    if m.space = COOKIE_SPACE
       & (server.state = S_SYN_RECEIVED | server.state = S_ESTABLISHED | server.state = S_LAST_ACK) then
      error "server received an acknowledgment in the cookie space";
    end;
    stale := m.space = WRONG_SPACE | !m.current;
  end;

  if server.state = S_LISTEN | server.state = S_CLOSED then
    switch m.kind
    case SYN:
      if m.incarnation < server.incarnation then
        error "server received a SYN of a finished connection";
      end;
      server.incarnation := m.incarnation;
      switch server.mode[server.incarnation]
      case ANSWER:
        server.state := S_SYN_RECEIVED;
        RetireServerConnection();
        server.sent := 0;
        server.received := 0;
        server.owe_syn_ack := true;
      case REFUSE:
        server.owe_reset := true;
        server.reset_incarnation := m.incarnation;
        server.reset_current := true;
      case SILENT:
      end;
    case RST:
    case ACK, DATA, FIN:
      -- The reset's sequence number is the segment's acknowledgment, so it maps back
      -- through the same offset.
      server.owe_reset := true;
      server.reset_incarnation := m.incarnation;
      server.reset_current := m.current;
    else
      error "segment that a server without a connection does not expect";
    end;

  elsif stale then
    -- shifted by another connection's offset; fails the window check
    NoteGap(m, true);

  elsif m.incarnation != server.incarnation then
    error "server received a segment of another client connection";

  else
    switch server.state
    case S_SYN_RECEIVED:
      switch m.kind
      case SYN:
        server.owe_syn_ack := true;
      case ACK:
        server.state := S_ESTABLISHED;
        server.owe_syn_ack := false;
      case DATA, FIN:
        server.state := S_ESTABLISHED;
        server.owe_syn_ack := false;
        ServerAccept(m);
      case RST:
        server.state := S_LISTEN;
        server.owe_syn_ack := false;
      else
        error "segment that a server in SYN-RECEIVED does not expect";
      end;
    case S_ESTABLISHED, S_LAST_ACK:
      switch m.kind
      case SYN:
        server.owe_ack := true;
      case ACK, DATA, FIN:
        if Carries(m) then
          ServerAccept(m);
        end;
        if server.state = S_LAST_ACK & m.acknowledged = SERVER_ITEMS then
          server.state := S_CLOSED;
          server.owe_ack := false;
        end;
      case RST:
        server.state := S_CLOSED;
        server.owe_ack := false;
      else
        error "segment that a connected server does not expect";
      end;
    else
      error "segment that the server does not expect";
    end;
  end;
end;

-- Start

ruleset first_mode: ServerMode do
startstate
begin
  for name: QueueName do
    queue[name].count := 0;
    undefine queue[name].slot;
  end;

  client.state := C_IDLE;
  client.incarnation := 0;
  client.sent := 0;
  client.received := 0;
  client.owe_ack := false;
  client.owe_reset := false;

  server.state := S_LISTEN;
  server.incarnation := 0;
  server.mode[0] := first_mode;
  server.mode[1] := ANSWER;
  server.sent := 0;
  server.received := 0;
  server.owe_syn_ack := false;
  server.owe_ack := false;
  server.owe_reset := false;
  undefine server.reset_incarnation;
  undefine server.reset_current;

  context.state := P_FREE;
  context.held := 0;
  undefine context.incarnation;
  undefine context.current;
  undefine context.retries;
  undefine context.chain;

  entry.present := false;
  undefine entry.incarnation;
  undefine entry.current;
  undefine entry.client_closed;
  undefine entry.server_closed;

  for n: Incarnation do
    gap_to_server[n] := false;
    gap_to_client[n] := false;
  end;
  faults_left := FAULT_BUDGET;
end;
end;

-- Client rules

rule "client opens"
  client.state = C_IDLE & Room(CLIENT_TO_PROXY)
==>
begin
  client.state := C_SYN_SENT;
  Push(CLIENT_TO_PROXY, Bare(SYN, 0));
end;

-- The tuple is used again only after the old connection has gone quiet at both ends,
-- and after its entry has closed or aged out.
rule "client reopens"
  client.state = C_CLOSED & client.incarnation = 0 & Room(CLIENT_TO_PROXY)
  & (!entry.present | (entry.client_closed & entry.server_closed))
  & !client.owe_reset & !InFlight(0) & context.state = P_FREE
  & (server.state = S_LISTEN | server.state = S_CLOSED)
  & !server.owe_reset & !server.owe_ack & !server.owe_syn_ack
==>
begin
  client.incarnation := 1;
  client.state := C_SYN_SENT;
  client.sent := 0;
  client.received := 0;
  Push(CLIENT_TO_PROXY, Bare(SYN, 1));
end;

rule "client retransmits SYN"
  client.state = C_SYN_SENT & (EAGER_CLIENT_SYN | Settled()) & Room(CLIENT_TO_PROXY)
==>
begin
  Push(CLIENT_TO_PROXY, Bare(SYN, client.incarnation));
end;

rule "client sends"
  client.state = C_ESTABLISHED & Room(CLIENT_TO_PROXY)
==>
begin
  if client.sent + 1 = ClientItems(client.incarnation) then
    Push(CLIENT_TO_PROXY, ClientSegment(FIN, client.sent));
    client.state := C_FIN_WAIT;
  else
    Push(CLIENT_TO_PROXY, ClientSegment(DATA, client.sent));
  end;
  client.sent := client.sent + 1;
end;

ruleset item: ClientItem do
  rule "client retransmits"
    (client.state = C_ESTABLISHED | client.state = C_FIN_WAIT)
    & item < client.sent & Settled() & Room(CLIENT_TO_PROXY)
  ==>
  var m: Message;
  begin
    if item + 1 = ClientItems(client.incarnation) then
      m := ClientSegment(FIN, item);
    else
      m := ClientSegment(DATA, item);
    end;
    m.copy := true;
    Push(CLIENT_TO_PROXY, m);
  end;
end;

rule "client sends ACK"
  client.owe_ack & Room(CLIENT_TO_PROXY)
==>
begin
  client.owe_ack := false;
  Push(CLIENT_TO_PROXY, ClientSegment(ACK, client.sent));
end;

rule "client sends RST"
  client.owe_reset & Room(CLIENT_TO_PROXY)
==>
var m: Message;
begin
  client.owe_reset := false;
  m := Bare(RST, client.incarnation);
  m.sequence := client.sent;
  Push(CLIENT_TO_PROXY, m);
end;

rule "client aborts"
  (client.state = C_ESTABLISHED | client.state = C_FIN_WAIT)
  & faults_left > 0 & !client.owe_reset
==>
begin
  faults_left := faults_left - 1;
  client.state := C_CLOSED;
  client.owe_ack := false;
  client.owe_reset := true;
end;

rule "client leaves TIME-WAIT"
  client.state = C_TIME_WAIT & !client.owe_ack
==>
begin
  client.state := C_CLOSED;
end;

-- Server rules

rule "server sends SYN-ACK"
  server.owe_syn_ack & Room(SERVER_TO_PROXY)
==>
var m: Message;
begin
  server.owe_syn_ack := false;
  m := Bare(SYN_ACK, server.incarnation);
  m.current := true;
  m.space := SERVER_SPACE;
  Push(SERVER_TO_PROXY, m);
end;

rule "server retransmits SYN-ACK"
  server.state = S_SYN_RECEIVED & Settled() & !server.owe_syn_ack
==>
begin
  server.owe_syn_ack := true;
end;

-- Dropping a half-open connection that the proxy still waits on counts as a fault.
rule "server drops the half-open connection"
  server.state = S_SYN_RECEIVED
  & (faults_left > 0 | ProxyWaiting() = false)
==>
begin
  if ProxyWaiting() then
    faults_left := faults_left - 1;
  end;
  server.state := S_LISTEN;
  server.owe_syn_ack := false;
end;

rule "server aborts"
  (server.state = S_SYN_RECEIVED | server.state = S_ESTABLISHED)
  & faults_left > 0 & !server.owe_reset
==>
begin
  faults_left := faults_left - 1;
  if server.state = S_SYN_RECEIVED then
    server.state := S_LISTEN;
  else
    server.state := S_CLOSED;
  end;
  server.owe_syn_ack := false;
  server.owe_ack := false;
  server.owe_reset := true;
  server.reset_incarnation := server.incarnation;
  server.reset_current := true;
end;

rule "server sends data"
  server.state = S_ESTABLISHED & server.sent + 1 < SERVER_ITEMS & Room(SERVER_TO_PROXY)
==>
begin
  Push(SERVER_TO_PROXY, ServerSegment(DATA, server.sent));
  server.sent := server.sent + 1;
end;

rule "server sends FIN"
  server.state = S_ESTABLISHED & server.sent + 1 = SERVER_ITEMS
  & server.received = ClientItems(server.incarnation) & Room(SERVER_TO_PROXY)
==>
begin
  Push(SERVER_TO_PROXY, ServerSegment(FIN, server.sent));
  server.sent := server.sent + 1;
  server.state := S_LAST_ACK;
end;

ruleset item: ServerItem do
  rule "server retransmits"
    (server.state = S_ESTABLISHED | server.state = S_LAST_ACK)
    & item < server.sent & Settled() & Room(SERVER_TO_PROXY)
  ==>
  var m: Message;
  begin
    if item + 1 = SERVER_ITEMS then
      m := ServerSegment(FIN, item);
    else
      m := ServerSegment(DATA, item);
    end;
    m.copy := true;
    Push(SERVER_TO_PROXY, m);
  end;
end;

rule "server gives up LAST-ACK"
  server.state = S_LAST_ACK & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  server.state := S_CLOSED;
  server.owe_ack := false;
end;

rule "server sends ACK"
  server.owe_ack & Room(SERVER_TO_PROXY)
==>
begin
  server.owe_ack := false;
  Push(SERVER_TO_PROXY, ServerSegment(ACK, server.sent));
end;

rule "server sends RST"
  server.owe_reset & Room(SERVER_TO_PROXY)
==>
var m: Message;
begin
  server.owe_reset := false;
  m := Bare(RST, server.reset_incarnation);
  m.current := server.reset_current;
  undefine server.reset_incarnation;
  undefine server.reset_current;
  m.space := SERVER_SPACE;
  Push(SERVER_TO_PROXY, m);
end;

-- Delivery

rule "proxy client port receives"
  queue[CLIENT_TO_PROXY].count > 0
  & Room(PROXY_TO_CLIENT_LOCAL) & Room(PROXY_TO_SERVER_LOCAL) & Room(PROXY_TO_SERVER_FORWARDED)
==>
var m: Message;
begin
  m := queue[CLIENT_TO_PROXY].slot[0];
  Pop(CLIENT_TO_PROXY);
  ClientPortReceive(m);
end;

rule "proxy server port receives"
  queue[SERVER_TO_PROXY].count > 0
  & Room(PROXY_TO_CLIENT_LOCAL) & Room(PROXY_TO_CLIENT_FORWARDED) & Room(PROXY_TO_SERVER_LOCAL)
==>
var m: Message;
begin
  m := queue[SERVER_TO_PROXY].slot[0];
  Pop(SERVER_TO_PROXY);
  ServerPortReceive(m);
end;

-- Either egress class may go first.
ruleset name: QueueName do
  rule "egress delivers"
    queue[name].count > 0
    & name != CLIENT_TO_PROXY & name != SERVER_TO_PROXY
  ==>
  var m: Message;
  begin
    m := queue[name].slot[0];
    Pop(name);
    if name = PROXY_TO_CLIENT_FORWARDED | name = PROXY_TO_CLIENT_LOCAL then
      ClientReceive(m);
    else
      ServerReceive(m);
    end;
  end;

  rule "wire loses a frame"
    queue[name].count > 0 & faults_left > 0
  ==>
  var m: Message;
  begin
    faults_left := faults_left - 1;
    m := queue[name].slot[0];
    Pop(name);
    NoteGap(m, name = CLIENT_TO_PROXY | name = PROXY_TO_SERVER_FORWARDED
                | name = PROXY_TO_SERVER_LOCAL);
  end;
end;

-- Proxy rules

-- A retransmission interval is far longer than the round trip to the server, so the
-- timer fires only when the SYN or its answer has gone. The give-up may meet an answer.
rule "SYN timer retransmits"
  context.state = P_SYN_SENT & context.retries < SYN_RETRIES & Settled()
  & Room(PROXY_TO_SERVER_LOCAL)
==>
begin
  context.retries := context.retries + 1;
  Push(PROXY_TO_SERVER_LOCAL, Bare(SYN, context.incarnation));
end;

rule "SYN timer gives up"
  context.state = P_SYN_SENT & context.retries = SYN_RETRIES & Room(PROXY_TO_CLIENT_LOCAL)
==>
begin
  cover "SYN timer gives up on a silent server" server.mode[context.incarnation] = SILENT;
  ResetToClient(context.incarnation);
  FreeContext();
end;

rule "splice insert answered"
  context.state = P_INSERTING & Room(PROXY_TO_SERVER_LOCAL)
==>
begin
  assert !entry.present "insert over a present entry";
  entry.present := true;
  entry.incarnation := context.incarnation;
  entry.current := context.current;
  entry.client_closed := false;
  entry.server_closed := false;
  if ACK_AFTER_INSERT then
    AckToServer(context.incarnation, context.current);
  end;
  if context.held > 0 then
    context.state := P_REPLAY;
  else
    FreeContext();
  end;
end;

rule "splice insert refused"
  context.state = P_INSERTING & Room(PROXY_TO_SERVER_LOCAL) & Room(PROXY_TO_CLIENT_LOCAL)
  & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  ResetToServer(context.incarnation);
  ResetToClient(context.incarnation);
  FreeContext();
end;

rule "replay sends a chunk"
  context.state = P_REPLAY & context.held > 0 & Room(PROXY_TO_SERVER_LOCAL)
==>
begin
  if REPLAY_SHIFTED then
    Push(PROXY_TO_SERVER_LOCAL, Shift(context.chain[0], SERVER_SPACE));
  else
    Push(PROXY_TO_SERVER_LOCAL, context.chain[0]);
  end;
  for i := 0 to HOLD_LIMIT - 2 do
    if i + 1 < context.held then
      context.chain[i] := context.chain[i + 1];
    end;
  end;
  context.held := context.held - 1;
  undefine context.chain[context.held];
end;

rule "replay drains"
  context.state = P_REPLAY & context.held = 0
  & (!DRAIN_AT_EGRESS | !ChunkQueued(context.incarnation))
==>
begin
  cover "a replay hands over to splicing" true;
  FreeContext();
end;

-- The close timeout outlasts both ends' closing exchange, and the idle timeout any
-- pause of a live flow.
rule "aging deletes an entry"
  entry.present
  & !InFlight(entry.incarnation)
  & (context.state = P_FREE | context.incarnation != entry.incarnation)
  & (client.incarnation != entry.incarnation
     | ((client.state = C_CLOSED | client.state = C_TIME_WAIT) & !client.owe_ack & !client.owe_reset))
  & (server.incarnation != entry.incarnation
     | ((server.state = S_LISTEN | server.state = S_CLOSED) & !server.owe_ack & !server.owe_reset))
==>
begin
  RemoveEntry();
end;

-- Checks

function Quiet(): boolean;
begin
  return (forall name: QueueName do queue[name].count = 0 end)
         & context.state = P_FREE
         & client.state = C_CLOSED & !client.owe_reset
         & (server.state = S_LISTEN | server.state = S_CLOSED)
         & !server.owe_reset & !server.owe_ack & !server.owe_syn_ack;
end;

rule "finished"
  Quiet()
==>
begin
end;

invariant "a held chain belongs to a pending flow"
  context.state = P_FREE -> context.held = 0;

invariant "a flow before its insert has no splice entry"
  (context.state = P_SYN_SENT | context.state = P_INSERTING) -> !entry.present;

invariant "a replaying flow has its splice entry"
  context.state = P_REPLAY -> (entry.present & entry.incarnation = context.incarnation);

liveness "every flow can finish"
  Quiet();
