-- Proxy message model

const
  ENTRIES: 4;
  SNOOP_RESERVE: 1;

  -- Select a broken rule for a negative run (0 keeps every rule)
  FAULT: 0;
  FAULT_NO_HOLD: 1;
  FAULT_SNOOP_RETIRES_IN_CHAIN: 2;
  FAULT_ACK_OVERTAKEN: 3;
  FAULT_WRITEBACK_ANSWERS_CLEAN: 4;
  FAULT_READS_UNCHAINED: 5;
  FAULT_READ_NOT_HELD: 6;
  FAULT_PARKED_SEND_SENT: 7;
  FAULT_READ_PASSES_SEND: 8;

  -- Let a cache read between its writeback request and its data beats (1),
  -- which the mesh interface forbids
  READ_BEFORE_DATA: 0;

  CHANNEL_DEPTH: 6;
  REQUEST_DEPTH: 2;
  MESH_UP_DEPTH: 3;
  DATA_UP_DEPTH: 2;
  SNOOP_DOWN_DEPTH: 1;
  RESPONSE_DOWN_DEPTH: 4;
  DATA_DOWN_DEPTH: 1;
  HOME_DEPTH: 6;
  LINK_SNOOP_DEPTH: 2;
  LINK_COMPLETION_DEPTH: 3;
  LINK_DATA_DEPTH: 1;

type
  Entry: scalarset(ENTRIES);
  Cache: scalarset(2);
  Remote: scalarset(2);
  EntryCount: 0..ENTRIES;

  Opcode: enum {
    RD_SHARED, RD_OWN, WB,
    SNP_DATA, SNP_INV,
    RSP_I, RSP_S, RSP_I_WB, RSP_S_WB,
    ACK, WB_CANCEL, WB_GRANT, WB_DONE,
    DATA_S, DATA_E
  };

  -- One message on any channel, with a line of data as one item
  Message: record
    op: Opcode;
    cache: Cache;
    id: Entry;
    fresh: boolean;
    writebackAhead: boolean;
  end;

  Channel: record
    item: array [0..CHANNEL_DEPTH-1] of Message;
    count: 0..CHANNEL_DEPTH;
  end;

  LineState: enum { INVALID, SHARED, EXCLUSIVE, MODIFIED };
  Eviction: enum { EVICT_NONE, EVICT_DIRTY, EVICT_GIVEN };

  CachingAgent: record
    state: LineState;
    fresh: boolean;
    reading: Opcode;
    readHeader: Opcode;
    readId: Entry;
    readFresh: boolean;
    evict: Eviction;
    evictFresh: boolean;
  end;

  RemoteAgent: record
    state: LineState;
    fresh: boolean;
    pending: Opcode;
  end;

  EntryKind: enum { FREE, READ, WRITEBACK, SNOOP };
  Phase: enum { CHAINED, PARKED, SENT, DELIVERED, WAITING, GRANTED, FORWARDED, HELD, ANSWERED };

  TrackerEntry: record
    kind: EntryKind;
    cache: Cache;
    op: Opcode;
    phase: Phase;
    next: Entry;
    response: Opcode;
    fresh: boolean;
    heldBy: array [Entry] of boolean;
    olderReads: array [Entry] of boolean;
    writebackAhead: boolean;
  end;

  Directory: enum { DIR_I, DIR_S, DIR_O };
  TransactionPhase: enum { IDLE, SNOOPING, AWAIT_ACK };

  Transaction: record
    phase: TransactionPhase;
    local: boolean;
    cache: Cache;
    remote: Remote;
    op: Opcode;
    id: Entry;
    waiting: array [Cache] of boolean;
  end;

  Home: record
    memory: boolean;
    -- Bookkeeping for the order checks, set as a cache sends writeback data
    writebackInFlight: array [Cache] of boolean;
    localDirectory: array [Cache] of Directory;
    remoteDirectory: array [Remote] of Directory;
    pendingLocal: Message;
    transaction: Transaction;
  end;

var
  agent: array [Cache] of CachingAgent;
  remote: array [Remote] of RemoteAgent;
  entry: array [Entry] of TrackerEntry;
  home: Home;

  -- Mesh channels, each in order, with no order between them
  request: Channel;
  meshUp: array [Cache] of Channel;
  dataUp: array [Cache] of Channel;
  snoopDown: array [Cache] of Channel;
  responseDown: array [Cache] of Channel;
  dataDown: array [Cache] of Channel;

  -- Link classes, with acknowledgements kept in the HOM order
  toHome: Channel;
  linkSnoop: Channel;
  linkCompletion: Channel;
  linkData: Channel;

-- Channels

procedure Send(var channel: Channel; depth: 1..CHANNEL_DEPTH; message: Message);
begin
  assert channel.count < depth "channel overflow";
  channel.item[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure Remove(var channel: Channel; position: 0..CHANNEL_DEPTH-1);
begin
  for i: 0..CHANNEL_DEPTH-2 do
    if i >= position & i + 1 < channel.count then
      channel.item[i] := channel.item[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.item[channel.count];
end;

procedure Flush(var channel: Channel);
begin
  undefine channel.item;
  channel.count := 0;
end;

-- Data versions

-- A write makes every other copy stale, so a fresh flag per copy
-- is exact for the check and far smaller than a counter.
procedure StaleChannel(var channel: Channel);
begin
  for i: 0..CHANNEL_DEPTH-1 do
    if i < channel.count then
      if !isundefined(channel.item[i].fresh) then
        channel.item[i].fresh := false;
      end;
    end;
  end;
end;

procedure StaleEverything();
begin
  home.memory := false;
  for c: Cache do
    if !isundefined(agent[c].fresh) then agent[c].fresh := false; end;
    if !isundefined(agent[c].readFresh) then agent[c].readFresh := false; end;
    if !isundefined(agent[c].evictFresh) then agent[c].evictFresh := false; end;
    StaleChannel(meshUp[c]);
    StaleChannel(dataUp[c]);
    StaleChannel(responseDown[c]);
    StaleChannel(dataDown[c]);
  end;
  for r: Remote do
    if !isundefined(remote[r].fresh) then remote[r].fresh := false; end;
  end;
  for e: Entry do
    if !isundefined(entry[e].fresh) then entry[e].fresh := false; end;
  end;
  StaleChannel(toHome);
  StaleChannel(linkData);
end;

-- Proxy

function FreeEntries(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if entry[e].kind = FREE then count := count + 1; end;
  end;
  return count;
end;

procedure Release(e: Entry);
begin
  undefine entry[e];
  entry[e].kind := FREE;
end;

procedure ForwardSnoop(e: Entry);
var message: Message;
begin
  undefine message;
  message.op := entry[e].op;
  message.id := e;
  Send(snoopDown[entry[e].cache], SNOOP_DOWN_DEPTH, message);
  entry[e].phase := FORWARDED;
end;

procedure SendRead(e: Entry);
var message: Message;
begin
  undefine message;
  message.op := entry[e].op;
  message.cache := entry[e].cache;
  message.id := e;
  Send(toHome, HOME_DEPTH, message);
  entry[e].phase := SENT;
end;

-- A writeback is unsent until its header leaves, whether it waits for its grant, its
-- data or a send place
function Unsent(w: Entry; read: boolean): boolean;
begin
  return entry[w].kind = WRITEBACK
         & (entry[w].phase = WAITING | entry[w].phase = GRANTED
            | (entry[w].phase = PARKED & FAULT != FAULT_PARKED_SEND_SENT
               & !(read & FAULT = FAULT_READ_PASSES_SEND)));
end;

-- Note the writebacks of the line unsent at this moment
procedure NoteUnsentWritebacks(e: Entry; hold: boolean);
begin
  for w: Entry do
    entry[e].heldBy[w] := hold & Unsent(w, entry[e].kind = READ);
  end;
end;

-- Hold a read that heads its chain behind the unsent writebacks of the line, or park it
-- until it finds a read place
procedure StartRead(e: Entry);
begin
  NoteUnsentWritebacks(e, FAULT != FAULT_READ_NOT_HELD);
  if exists w: Entry do entry[e].heldBy[w] end then
    entry[e].phase := HELD;
  else
    undefine entry[e].heldBy;
    entry[e].phase := PARKED;
  end;
end;

-- Free answered snoops once no older read is open (the plan's rule, negative run only)
procedure RetireAnsweredSnoops();
begin
  for s: Entry do
    if entry[s].kind = SNOOP & entry[s].phase = ANSWERED then
      if !(exists r: Entry do entry[s].olderReads[r] end) then
        Release(s);
      end;
    end;
  end;
end;

procedure SendSnoopResponse(e: Entry);
var message: Message;
var successor: Entry;
begin
  undefine message;
  message.op := entry[e].response;
  message.cache := entry[e].cache;
  message.writebackAhead := entry[e].writebackAhead;
  if !isundefined(entry[e].fresh) then
    message.fresh := entry[e].fresh;
  end;
  Send(toHome, HOME_DEPTH, message);

  undefine successor;
  if !isundefined(entry[e].next) then successor := entry[e].next; end;
  if FAULT = FAULT_SNOOP_RETIRES_IN_CHAIN
     & (exists r: Entry do entry[e].olderReads[r] end) then
    undefine entry[e].next;
    undefine entry[e].response;
    undefine entry[e].fresh;
    undefine entry[e].writebackAhead;
    entry[e].phase := ANSWERED;
  else
    Release(e);
  end;

  if !isundefined(successor) then
    ForwardSnoop(successor);
  end;
end;

procedure TryFinishSnoop(e: Entry);
begin
  if !isundefined(entry[e].response) then
    if entry[e].response = RSP_I | entry[e].response = RSP_S
       | !isundefined(entry[e].fresh) then
      if exists w: Entry do entry[e].heldBy[w] end then
        entry[e].phase := HELD;
      else
        undefine entry[e].heldBy;
        SendSnoopResponse(e);
      end;
    end;
  end;
end;

-- The writeback's send or cancel releases the responses and the read it holds.
-- Responses go first, because the home waits for them to finish its open request.
procedure WritebackSendEvent(w: Entry);
begin
  for s: Entry do
    if entry[s].kind = SNOOP & !isundefined(entry[s].heldBy[w]) then
      entry[s].heldBy[w] := false;
      if entry[s].phase = HELD & !(exists x: Entry do entry[s].heldBy[x] end) then
        undefine entry[s].heldBy;
        SendSnoopResponse(s);
      end;
    end;
  end;
  for r: Entry do
    if entry[r].kind = READ & entry[r].phase = HELD then
      entry[r].heldBy[w] := false;
      if !(exists x: Entry do entry[r].heldBy[x] end) then
        undefine entry[r].heldBy;
        entry[r].phase := PARKED;
      end;
    end;
  end;
end;

procedure RetireRead(e: Entry);
var successor: Entry;
begin
  undefine successor;
  if !isundefined(entry[e].next) then successor := entry[e].next; end;
  Release(e);
  if FAULT = FAULT_SNOOP_RETIRES_IN_CHAIN then
    for s: Entry do
      if entry[s].kind = SNOOP then
        entry[s].olderReads[e] := false;
      end;
    end;
    RetireAnsweredSnoops();
  end;
  if !isundefined(successor) then
    StartRead(successor);
    cover entry[successor].phase = HELD "chain successor held by a writeback";
  end;
end;

-- Home

procedure SnoopRemote(r: Remote; op: Opcode);
begin
  if remote[r].state = MODIFIED then
    home.memory := remote[r].fresh;
  end;
  if op = RD_OWN | remote[r].state = INVALID then
    remote[r].state := INVALID;
    undefine remote[r].fresh;
    home.remoteDirectory[r] := DIR_I;
  else
    remote[r].state := SHARED;
    home.remoteDirectory[r] := DIR_S;
  end;
end;

procedure CompleteTransaction();
var message: Message;
begin
  if home.transaction.local then
    undefine message;
    if home.transaction.op = RD_OWN then
      message.op := DATA_E;
      home.localDirectory[home.transaction.cache] := DIR_O;
    else
      message.op := DATA_S;
      home.localDirectory[home.transaction.cache] := DIR_S;
    end;
    message.id := home.transaction.id;
    message.fresh := home.memory;
    Send(linkData, LINK_DATA_DEPTH, message);
    home.transaction.phase := AWAIT_ACK;
  else
    alias requester: remote[home.transaction.remote] do
      assert home.memory "remote read returned stale data";
      if home.transaction.op = RD_OWN then
        requester.state := EXCLUSIVE;
        home.remoteDirectory[home.transaction.remote] := DIR_O;
      else
        requester.state := SHARED;
        home.remoteDirectory[home.transaction.remote] := DIR_S;
      end;
      requester.fresh := home.memory;
      undefine requester.pending;
    end;
    undefine home.transaction;
    home.transaction.phase := IDLE;
  end;
end;

-- Snoop every other holder, the remote ones at once
procedure StartTransaction();
var message: Message;
var op: Opcode;
begin
  op := home.transaction.op;
  for r: Remote do
    if home.transaction.local | r != home.transaction.remote then
      if home.remoteDirectory[r] = DIR_O
         | (op = RD_OWN & home.remoteDirectory[r] = DIR_S) then
        SnoopRemote(r, op);
      end;
    end;
  end;

  for c: Cache do
    home.transaction.waiting[c] := false;
    if !home.transaction.local | c != home.transaction.cache then
      if home.localDirectory[c] = DIR_O
         | (op = RD_OWN & home.localDirectory[c] = DIR_S) then
        undefine message;
        message.op := (op = RD_OWN ? SNP_INV : SNP_DATA);
        message.cache := c;
        Send(linkSnoop, LINK_SNOOP_DEPTH, message);
        home.transaction.waiting[c] := true;
      end;
    end;
  end;

  if !(exists c: Cache do home.transaction.waiting[c] end) then
    CompleteTransaction();
  end;
end;

procedure HomeReceive(message: Message);
var reply: Message;
begin
  switch message.op
  case RD_SHARED, RD_OWN:
    assert isundefined(home.pendingLocal.op)
           & !(home.transaction.phase != IDLE & home.transaction.local)
           "home got a second request from this socket";
    home.pendingLocal := message;

  case WB:
    assert home.localDirectory[message.cache] = DIR_O
           "home got a writeback from a cache it does not see as owner";
    home.writebackInFlight[message.cache] := false;
    home.memory := message.fresh;
    home.localDirectory[message.cache] := DIR_I;
    undefine reply;
    reply.op := WB_DONE;
    reply.id := message.id;
    Send(linkCompletion, LINK_COMPLETION_DEPTH, reply);

  case RSP_I, RSP_S, RSP_I_WB, RSP_S_WB:
    assert home.transaction.phase = SNOOPING
           & home.transaction.waiting[message.cache]
           "home got a snoop response it did not ask for";
    assert home.transaction.op = RD_SHARED | message.op = RSP_I | message.op = RSP_I_WB
           "shared snoop response to an invalidating snoop";
    assert !message.writebackAhead | !home.writebackInFlight[message.cache]
           "snoop response reached the home before the writeback sent ahead of it";
    if message.op = RSP_I_WB | message.op = RSP_S_WB then
      home.memory := message.fresh;
    end;
    if message.op = RSP_I | message.op = RSP_I_WB then
      home.localDirectory[message.cache] := DIR_I;
    else
      home.localDirectory[message.cache] := DIR_S;
    end;
    home.transaction.waiting[message.cache] := false;
    if !(exists c: Cache do home.transaction.waiting[c] end) then
      CompleteTransaction();
    end;

  case ACK:
    assert home.transaction.phase = AWAIT_ACK & home.transaction.local
           & home.transaction.id = message.id
           "home got an acknowledgement it did not expect";
    undefine home.transaction;
    home.transaction.phase := IDLE;

  else
    error "home got a message of the wrong class";
  end;
end;

-- Initial state

startstate "idle"
begin
  for c: Cache do
    undefine agent[c];
    agent[c].state := INVALID;
    agent[c].evict := EVICT_NONE;
    Flush(meshUp[c]);
    Flush(dataUp[c]);
    Flush(snoopDown[c]);
    Flush(responseDown[c]);
    Flush(dataDown[c]);
  end;
  for r: Remote do
    undefine remote[r];
    remote[r].state := INVALID;
  end;
  for e: Entry do
    Release(e);
  end;
  undefine home;
  home.memory := true;
  for c: Cache do
    home.localDirectory[c] := DIR_I;
    home.writebackInFlight[c] := false;
  end;
  for r: Remote do home.remoteDirectory[r] := DIR_I; end;
  home.transaction.phase := IDLE;
  Flush(request);
  Flush(toHome);
  Flush(linkSnoop);
  Flush(linkCompletion);
  Flush(linkData);
end;

-- On-die caching agents

ruleset c: Cache do

  -- A cache sends no request for the line between its writeback request and
  -- the end of that writeback, its data beats or its cancel.
  ruleset op: Opcode do
    rule "cache requests the line"
      (op = RD_SHARED | op = RD_OWN)
      & agent[c].state = INVALID
      & isundefined(agent[c].reading)
      & (agent[c].evict = EVICT_NONE | READ_BEFORE_DATA = 1)
    ==>
    var message: Message;
    begin
      undefine message;
      message.op := op;
      message.cache := c;
      Send(request, REQUEST_DEPTH, message);
      agent[c].reading := op;
    end;
  end;

  rule "cache asks to own a shared line"
    agent[c].state = SHARED
    & isundefined(agent[c].reading)
    & agent[c].evict = EVICT_NONE
  ==>
  var message: Message;
  begin
    undefine message;
    message.op := RD_OWN;
    message.cache := c;
    Send(request, REQUEST_DEPTH, message);
    agent[c].reading := RD_OWN;
  end;

  rule "cache writes the line"
    agent[c].state = EXCLUSIVE | agent[c].state = MODIFIED
  ==>
  begin
    StaleEverything();
    agent[c].state := MODIFIED;
    agent[c].fresh := true;
  end;

  rule "cache drops a clean line"
    agent[c].state = SHARED | agent[c].state = EXCLUSIVE
  ==>
  begin
    agent[c].state := INVALID;
    undefine agent[c].fresh;
  end;

  rule "cache writes the line back"
    agent[c].state = MODIFIED & agent[c].evict = EVICT_NONE
  ==>
  var message: Message;
  begin
    undefine message;
    message.op := WB;
    message.cache := c;
    Send(request, REQUEST_DEPTH, message);
    agent[c].evict := EVICT_DIRTY;
    agent[c].evictFresh := agent[c].fresh;
    agent[c].state := INVALID;
    undefine agent[c].fresh;
  end;

  rule "cache answers a snoop"
    snoopDown[c].count > 0
  ==>
  var snoop: Message;
  var answer: Message;
  var data: Message;
  begin
    snoop := snoopDown[c].item[0];
    Remove(snoopDown[c], 0);
    undefine answer;
    undefine data;
    answer.id := snoop.id;

    -- A writeback still waiting for its grant holds the dirty data
    if agent[c].evict = EVICT_DIRTY & FAULT != FAULT_WRITEBACK_ANSWERS_CLEAN then
      answer.op := RSP_I_WB;
      data.fresh := agent[c].evictFresh;
      agent[c].evict := EVICT_GIVEN;
      undefine agent[c].evictFresh;
    else
      switch agent[c].state
      case MODIFIED:
        data.fresh := agent[c].fresh;
        if snoop.op = SNP_INV then
          answer.op := RSP_I_WB;
          agent[c].state := INVALID;
          undefine agent[c].fresh;
        else
          answer.op := RSP_S_WB;
          agent[c].state := SHARED;
        end;
      case EXCLUSIVE, SHARED:
        if snoop.op = SNP_INV then
          answer.op := RSP_I;
          agent[c].state := INVALID;
          undefine agent[c].fresh;
        else
          answer.op := RSP_S;
          agent[c].state := SHARED;
        end;
      case INVALID:
        answer.op := RSP_I;
      end;
    end;

    -- Record for the order check whether the cache's last writeback is still on its way to the home
    answer.writebackAhead := home.writebackInFlight[c];
    Send(meshUp[c], MESH_UP_DEPTH, answer);
    if !isundefined(data.fresh) then
      data.id := snoop.id;
      Send(dataUp[c], DATA_UP_DEPTH, data);
    end;
  end;

  rule "cache takes a response"
    responseDown[c].count > 0
  ==>
  var message: Message;
  var reply: Message;
  begin
    message := responseDown[c].item[0];
    Remove(responseDown[c], 0);
    undefine reply;
    reply.id := message.id;

    switch message.op
    case WB_GRANT:
      -- The writeback ends at the cache with its data beats
      if agent[c].evict = EVICT_DIRTY then
        reply.fresh := agent[c].evictFresh;
        Send(dataUp[c], DATA_UP_DEPTH, reply);
        home.writebackInFlight[c] := true;
        agent[c].evict := EVICT_NONE;
        undefine agent[c].evictFresh;
      elsif agent[c].evict = EVICT_GIVEN then
        reply.op := WB_CANCEL;
        Send(meshUp[c], MESH_UP_DEPTH, reply);
        agent[c].evict := EVICT_NONE;
      else
        error "grant without a writeback";
      end;

    case DATA_S, DATA_E:
      assert !isundefined(agent[c].reading) & isundefined(agent[c].readHeader)
             "read response without a read";
      assert (agent[c].reading = RD_OWN) = (message.op = DATA_E)
             "read response of the wrong kind";
      if !isundefined(agent[c].readId) then
        assert agent[c].readId = message.id "read response for another entry";
      end;
      agent[c].readHeader := message.op;
      agent[c].readId := message.id;

    else
      error "cache got an unexpected response";
    end;
  end;

  rule "cache takes read data"
    dataDown[c].count > 0
  ==>
  var message: Message;
  begin
    message := dataDown[c].item[0];
    Remove(dataDown[c], 0);
    assert !isundefined(agent[c].reading) & isundefined(agent[c].readFresh)
           "read data without a read";
    if !isundefined(agent[c].readId) then
      assert agent[c].readId = message.id "read data for another entry";
    end;
    agent[c].readId := message.id;
    agent[c].readFresh := message.fresh;
  end;

  rule "cache completes its read"
    !isundefined(agent[c].readHeader) & !isundefined(agent[c].readFresh)
  ==>
  var reply: Message;
  begin
    assert agent[c].readFresh "read returned stale data";
    agent[c].state := (agent[c].readHeader = DATA_E ? EXCLUSIVE : SHARED);
    agent[c].fresh := agent[c].readFresh;
    undefine reply;
    reply.op := ACK;
    reply.id := agent[c].readId;
    Send(meshUp[c], MESH_UP_DEPTH, reply);
    undefine agent[c].reading;
    undefine agent[c].readHeader;
    undefine agent[c].readId;
    undefine agent[c].readFresh;
  end;

end;

-- Requesters on the other sockets

ruleset r: Remote do

  ruleset op: Opcode do
    rule "remote requests the line"
      (op = RD_SHARED | op = RD_OWN)
      & remote[r].state = INVALID & isundefined(remote[r].pending)
    ==>
    begin
      remote[r].pending := op;
    end;
  end;

  rule "remote writes the line"
    remote[r].state = EXCLUSIVE | remote[r].state = MODIFIED
  ==>
  begin
    StaleEverything();
    remote[r].state := MODIFIED;
    remote[r].fresh := true;
  end;

  rule "remote drops a clean line"
    remote[r].state = SHARED | remote[r].state = EXCLUSIVE
  ==>
  begin
    remote[r].state := INVALID;
    undefine remote[r].fresh;
  end;

  rule "remote writes the line back"
    remote[r].state = MODIFIED
  ==>
  begin
    home.memory := remote[r].fresh;
    home.remoteDirectory[r] := DIR_I;
    remote[r].state := INVALID;
    undefine remote[r].fresh;
  end;

  rule "home starts a remote request"
    home.transaction.phase = IDLE & !isundefined(remote[r].pending)
  ==>
  begin
    home.transaction.phase := SNOOPING;
    home.transaction.local := false;
    home.transaction.remote := r;
    home.transaction.op := remote[r].pending;
    StartTransaction();
  end;

end;

-- Remote home

rule "home starts a request from this socket"
  home.transaction.phase = IDLE & !isundefined(home.pendingLocal.op)
==>
begin
  home.transaction.phase := SNOOPING;
  home.transaction.local := true;
  home.transaction.cache := home.pendingLocal.cache;
  home.transaction.op := home.pendingLocal.op;
  home.transaction.id := home.pendingLocal.id;
  undefine home.pendingLocal;
  StartTransaction();
end;

rule "home takes a HOM message"
  toHome.count > 0
==>
var message: Message;
begin
  message := toHome.item[0];
  Remove(toHome, 0);
  HomeReceive(message);
end;

rule "home takes a HOM message past an acknowledgement"
  FAULT = FAULT_ACK_OVERTAKEN & toHome.count > 1 & toHome.item[0].op = ACK
==>
var message: Message;
begin
  message := toHome.item[1];
  Remove(toHome, 1);
  HomeReceive(message);
end;

-- Proxy, one event at a time

ruleset e: Entry do

  rule "proxy takes a local request"
    request.count > 0 & entry[e].kind = FREE & FreeEntries() > SNOOP_RESERVE
  ==>
  var message: Message;
  begin
    message := request.item[0];
    Remove(request, 0);
    entry[e].cache := message.cache;
    entry[e].op := message.op;

    if message.op = WB then
      entry[e].kind := WRITEBACK;
      entry[e].phase := WAITING;
    else
      entry[e].kind := READ;
      entry[e].phase := SENT;

      -- Join the request chain behind its tail
      for t: Entry do
        if t != e & entry[t].kind = READ & isundefined(entry[t].next)
           & FAULT != FAULT_READS_UNCHAINED then
          entry[t].next := e;
          entry[e].phase := CHAINED;
        end;
      end;
      if entry[e].phase = SENT then
        StartRead(e);
      end;
    end;
  end;

  -- Hold a grant for any time, which covers every case of the grant limit
  rule "proxy grants a writeback"
    entry[e].kind = WRITEBACK & entry[e].phase = WAITING
  ==>
  var grant: Message;
  begin
    undefine grant;
    grant.op := WB_GRANT;
    grant.id := e;
    Send(responseDown[entry[e].cache], RESPONSE_DOWN_DEPTH, grant);
    entry[e].phase := GRANTED;
  end;

  -- A parked read looks for unsent writebacks again as it leaves
  rule "proxy sends a parked read"
    entry[e].kind = READ & entry[e].phase = PARKED
  ==>
  begin
    NoteUnsentWritebacks(e, FAULT != FAULT_READ_NOT_HELD);
    if exists w: Entry do entry[e].heldBy[w] end then
      entry[e].phase := HELD;
      cover true "parked read held again";
    else
      undefine entry[e].heldBy;
      SendRead(e);
    end;
  end;

  rule "proxy sends a parked writeback"
    entry[e].kind = WRITEBACK & entry[e].phase = PARKED
  ==>
  var writeback: Message;
  begin
    undefine writeback;
    writeback.op := WB;
    writeback.cache := entry[e].cache;
    writeback.id := e;
    writeback.fresh := entry[e].fresh;
    Send(toHome, HOME_DEPTH, writeback);
    undefine entry[e].fresh;
    entry[e].phase := SENT;
    WritebackSendEvent(e);
  end;

  rule "proxy takes a snoop"
    linkSnoop.count > 0 & entry[e].kind = FREE
  ==>
  var message: Message;
  begin
    message := linkSnoop.item[0];
    Remove(linkSnoop, 0);
    assert !(exists r: Entry do entry[r].kind = READ & entry[r].phase = DELIVERED end)
           "SNOOP_WINDOW: snoop between data and acknowledgement";
    entry[e].kind := SNOOP;
    entry[e].cache := message.cache;
    entry[e].op := message.op;
    entry[e].phase := FORWARDED;
    if FAULT = FAULT_SNOOP_RETIRES_IN_CHAIN then
      for r: Entry do
        entry[e].olderReads[r] := entry[r].kind = READ;
      end;
    end;

    -- Wait behind the youngest snoop that has not answered
    for s: Entry do
      if s != e & entry[s].kind = SNOOP & entry[s].phase != ANSWERED
         & isundefined(entry[s].next) then
        entry[s].next := e;
        entry[e].phase := CHAINED;
      end;
    end;
    if entry[e].phase = FORWARDED then
      ForwardSnoop(e);
    end;
  end;

end;

rule "proxy takes read data from the link"
  linkData.count > 0
==>
var message: Message;
var header: Message;
var data: Message;
begin
  message := linkData.item[0];
  Remove(linkData, 0);
  alias target: entry[message.id] do
    assert target.kind = READ & target.phase = SENT "data response for no sent read";
    undefine header;
    header.op := message.op;
    header.id := message.id;
    Send(responseDown[target.cache], RESPONSE_DOWN_DEPTH, header);
    undefine data;
    data.id := message.id;
    data.fresh := message.fresh;
    Send(dataDown[target.cache], DATA_DOWN_DEPTH, data);
    target.phase := DELIVERED;
  end;
end;

-- The writeback retires without a message to its cache
rule "proxy takes a writeback completion"
  linkCompletion.count > 0
==>
var message: Message;
begin
  message := linkCompletion.item[0];
  Remove(linkCompletion, 0);
  assert entry[message.id].kind = WRITEBACK & entry[message.id].phase = SENT
         "completion for no sent writeback";
  Release(message.id);
end;

ruleset c: Cache do

  rule "proxy takes a response from a cache"
    meshUp[c].count > 0
  ==>
  var message: Message;
  var ack: Message;
  begin
    message := meshUp[c].item[0];
    Remove(meshUp[c], 0);
    alias target: entry[message.id] do
      switch message.op
      case ACK:
        assert target.kind = READ & target.cache = c & target.phase = DELIVERED
               "acknowledgement for no delivered read";
        undefine ack;
        ack.op := ACK;
        ack.id := message.id;
        Send(toHome, HOME_DEPTH, ack);
        RetireRead(message.id);

      case WB_CANCEL:
        assert target.kind = WRITEBACK & target.cache = c & target.phase = GRANTED
               "cancel for no granted writeback";
        Release(message.id);
        WritebackSendEvent(message.id);

      case RSP_I, RSP_S, RSP_I_WB, RSP_S_WB:
        assert target.kind = SNOOP & target.cache = c & target.phase = FORWARDED
               & isundefined(target.response)
               "snoop response for no forwarded snoop";
        assert (message.op = RSP_I_WB | message.op = RSP_S_WB) | isundefined(target.fresh)
               "data with a clean snoop response";
        target.response := message.op;
        target.writebackAhead := message.writebackAhead;
        NoteUnsentWritebacks(message.id, FAULT != FAULT_NO_HOLD);
        TryFinishSnoop(message.id);

      else
        error "proxy got an unexpected mesh response";
      end;
    end;
  end;

  rule "proxy takes data from a cache"
    dataUp[c].count > 0
  ==>
  var message: Message;
  begin
    message := dataUp[c].item[0];
    Remove(dataUp[c], 0);
    alias target: entry[message.id] do
      -- Park the data, and the writeback is still unsent
      if target.kind = WRITEBACK then
        assert target.cache = c & target.phase = GRANTED "data for no granted writeback";
        target.fresh := message.fresh;
        target.phase := PARKED;
        if FAULT = FAULT_PARKED_SEND_SENT then
          WritebackSendEvent(message.id);
        end;
      else
        assert target.kind = SNOOP & target.cache = c & target.phase = FORWARDED
               & isundefined(target.fresh)
               "data for no forwarded snoop";
        if !isundefined(target.response) then
          assert target.response = RSP_I_WB | target.response = RSP_S_WB
                 "data with a clean snoop response";
        end;
        target.fresh := message.fresh;
        TryFinishSnoop(message.id);
      end;
    end;
  end;

end;

-- Ownership

invariant "single writer, many readers"
  forall c: Cache do
    (agent[c].state = EXCLUSIVE | agent[c].state = MODIFIED | agent[c].evict = EVICT_DIRTY)
    ->
    (forall d: Cache do d = c | (agent[d].state = INVALID & agent[d].evict != EVICT_DIRTY) end
     & forall r: Remote do remote[r].state = INVALID end)
  end
  &
  forall r: Remote do
    (remote[r].state = EXCLUSIVE | remote[r].state = MODIFIED)
    ->
    (forall s: Remote do s = r | remote[s].state = INVALID end
     & forall c: Cache do agent[c].state = INVALID & agent[c].evict != EVICT_DIRTY end)
  end;

-- Data

invariant "every valid copy holds the latest value"
  forall c: Cache do
    (agent[c].state = INVALID | agent[c].fresh)
    & (agent[c].evict != EVICT_DIRTY | agent[c].evictFresh)
  end
  &
  forall r: Remote do remote[r].state = INVALID | remote[r].fresh end;

-- Progress

liveness "every local request completes"
  forall c: Cache do
    isundefined(agent[c].reading) & agent[c].evict = EVICT_NONE
  end;

liveness "every remote request completes"
  forall r: Remote do isundefined(remote[r].pending) end;

-- Cases that must be reached

cover "read joins a request chain"
  exists e: Entry do entry[e].kind = READ & entry[e].phase = CHAINED end;

cover "snoop waits behind a snoop"
  exists e: Entry do entry[e].kind = SNOOP & entry[e].phase = CHAINED end;

cover "snoop response held by a writeback"
  exists e: Entry do entry[e].kind = SNOOP & entry[e].phase = HELD end;

cover "writeback, read and held snoop on the line"
  exists w: Entry do entry[w].kind = WRITEBACK & entry[w].phase = GRANTED end
  & exists r: Entry do entry[r].kind = READ end
  & exists s: Entry do entry[s].kind = SNOOP & entry[s].phase = HELD end;

cover "read held behind its own cache's writeback"
  exists r: Entry do exists w: Entry do
    entry[r].kind = READ & entry[r].phase = HELD
    & entry[w].kind = WRITEBACK & entry[w].cache = entry[r].cache end end;

cover "read and snoop response held by writebacks"
  exists r: Entry do entry[r].kind = READ & entry[r].phase = HELD end
  & exists s: Entry do entry[s].kind = SNOOP & entry[s].phase = HELD end;

cover "two snoops behind a local read"
  exists r: Entry do entry[r].kind = READ end
  & exists s: Entry do exists t: Entry do
      s != t & entry[s].kind = SNOOP & entry[t].kind = SNOOP end end;

cover "snoop takes the reserve while local requests fill the rest"
  FreeEntries() = 0
  & exists s: Entry do entry[s].kind = SNOOP end
  & forall s: Entry do entry[s].kind = SNOOP -> forall t: Entry do t = s | entry[t].kind != SNOOP end end;

cover "writeback without an entry gives its data to a snoop"
  exists c: Cache do
    agent[c].evict = EVICT_GIVEN
    & exists i: 0..REQUEST_DEPTH-1 do
        i < request.count & request.item[i].op = WB & request.item[i].cache = c end
  end;

cover "acknowledgement ahead of a request on the link"
  exists i: 0..HOME_DEPTH-2 do
    i + 1 < toHome.count & toHome.item[i].op = ACK
    & (toHome.item[i + 1].op = RD_SHARED | toHome.item[i + 1].op = RD_OWN) end;

cover "writeback waits for its grant while its cache answers a snoop"
  exists w: Entry do exists s: Entry do
    entry[w].kind = WRITEBACK & entry[w].phase = WAITING
    & entry[s].kind = SNOOP & entry[s].cache = entry[w].cache & entry[s].phase != CHAINED end end;

cover "read held behind a parked writeback"
  exists r: Entry do exists w: Entry do
    entry[r].kind = READ & entry[r].phase = HELD
    & entry[w].kind = WRITEBACK & entry[w].phase = PARKED end end;
