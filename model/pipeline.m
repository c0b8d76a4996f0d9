-- Tracker bank pipeline model

const
  ENTRIES: 3;
  LINES: 2;
  SNOOP_RESERVE: 1;

  -- Select a broken mechanism for a negative run (0 keeps every one)
  FAULT: 0;
  FAULT_JOIN_LATE: 1;
  FAULT_NO_SLOT_COUNT: 2;
  FAULT_FREE_BEFORE_READ: 3;
  FAULT_NO_FORWARD: 4;
  FAULT_NO_RETIRE_MASK: 5;
  FAULT_RETIRE_MASK_ONLY: 6;
  FAULT_NO_ENTRY_COUNT: 7;
  FAULT_NO_READ_COUNT: 8;
  FAULT_RELEASE_ONE: 9;
  FAULT_REPLAY_UNHELD: 10;
  FAULT_REPLAY_OWN_ROOM: 11;
  FAULT_DATA_NO_PLACE: 12;
  FAULT_PARKED_SEND_SENT: 13;
  FAULT_PARKED_READ_UNHELD: 14;
  FAULT_LINK_UNORDERED: 15;
  FAULT_GRANT_KEEPS_PLACE: 16;
  FAULT_OFFER_IN_S1: 17;
  FAULT_SEND_BY_UNSENT: 18;
  FAULT_PARKED_READ_UNMARKED: 19;
  FAULT_DRS_FOR_UNSENT: 20;
  FAULT_DATA_FOR_HELD_GRANT: 21;
  FAULT_CANCEL_FOR_HELD_GRANT: 22;
  FAULT_GRANT_COUNT_WRAPS: 23;
  FAULT_RELEASED_READ_UNMARKED: 24;

  QUEUE_DEPTH: 3;
  SNOOP_QUEUE_DEPTH: 1;
  REQUEST_QUEUE_DEPTH: 1;
  UPDATE_QUEUE_DEPTH: 1;
  DATA_IN_DEPTH: 1;
  REPLAY_SLOTS: 2;
  SNOOP_SLOTS: 1;
  RESPONSE_SLOTS: 1;
  HOME_SLOTS: 2;
  HOME_READ_SLOTS: 1;
  OTHER_SLOTS: HOME_SLOTS - HOME_READ_SLOTS;
  GRANT_LIMIT: HOME_SLOTS - HOME_READ_SLOTS;
  SNOOPS_PER_LINE: 2;
  SNOOPS_OPEN: 2;
  READS_OPEN: 3;
  WRITEBACKS_OPEN: 3;

  -- Output credits return together (1) or per queue (7)
  CREDIT_CHOICES: 1;

  -- Let lines wait for their grant with the output credits (1), and let the offer pass over a
  -- deferred entry that could go (1)
  LINE_GRANT_WAIT: 0;
  OFFER_SKIP: 0;

  -- Let the home send a read's data, or a caching agent a writeback's data or cancel, that its
  -- entry does not expect (1)
  STRAY_RESPONSES: 0;

  -- Let the offer stay on a parked read, from any cycle in which it is offered, until the read
  -- leaves the park (1)
  WATCHDOG: 0;

type
  EntryIndex: scalarset(ENTRIES);
  EntryCount: 0..ENTRIES;
  Line: scalarset(LINES);
  Half: 0..1;

  Kind: enum { READ, WRITEBACK, SNOOP };

  Phase: enum {
    READ_CHAINED, READ_HELD, READ_PARKED, READ_SENT, READ_DELIVERED,
    WB_WAITING, WB_GRANTED, WB_PARKED, WB_SENT,
    SNOOP_CHAINED, SNOOP_FORWARDED, SNOOP_HELD
  };

  -- State table row (SRAM)
  Row: record
    phase: Phase;
    nextValid: boolean;
    next: EntryIndex;
    responseIn: boolean;
    dirty: boolean;
    dataIn: boolean;
  end;

  WriteMask: enum { MASK_ALL, MASK_BODY, MASK_NEXT };

  -- Match flops
  Match: record
    valid: boolean;
    line: Line;
    tail: boolean;
    kind: Kind;
    homeSeen: boolean;
    unsent: boolean;
    holding: boolean;
    held: boolean;
    waiting: boolean;
    dataSeen: boolean;
  end;

  Source: enum { NEW_SNOOP, REPLAY, PARKED_READ, PARKED_SEND, HELD_GRANT, UPDATE, NEW_REQUEST };

  Resource: enum { ENTRY, SNOOP_SLOT, RESPONSE_SLOT, HOME_SLOT, READ_SLOT, REPLAY_PLACE };

  UpdateKind: enum {
    HOME_DATA_IN, ACK, WB_DATA_IN, WB_CANCEL, WB_CMP,
    SNOOP_CLEAN, SNOOP_DIRTY, SNOOP_DATA_IN
  };

  Event: record
    source: Source;
    update: UpdateKind;
    release: boolean;
    park: boolean;
    kind: Kind;
    line: Line;
    entry: EntryIndex;
    claimEntry: boolean;
    claimSnoop: boolean;
    claimResponse: boolean;
    claimHome: boolean;
    claimRead: boolean;
    claimReplay: 0..2;
    flagged: boolean;
  end;

  Stage: record
    valid: boolean;
    event: Event;
    joined: boolean;
    tail: EntryIndex;
    row: Row;
    unsentSeen: array [EntryIndex] of boolean;
    heldSeen: array [EntryIndex] of boolean;
  end;

  RowWrite: record
    valid: boolean;
    entry: EntryIndex;
    mask: WriteMask;
    row: Row;
  end;

  Join: record
    valid: boolean;
    tail: EntryIndex;
    entry: EntryIndex;
  end;

  OutputOp: enum { MESH_SNP, GRANT, DATA, HOME_READ, HOME_WB, HOME_RESPONSE, HOME_ACK };

  Item: record
    op: OutputOp;
    update: UpdateKind;
    kind: Kind;
    line: Line;
    entry: EntryIndex;
    release: boolean;
  end;

  Queue: record
    item: array [0..QUEUE_DEPTH-1] of Item;
    count: 0..QUEUE_DEPTH;
  end;

  PortOp: enum { PORT_IDLE, PORT_WRITE_HIGH };

  Port: record
    op: PortOp;
  end;

  EntryFlags: array [EntryIndex] of boolean;
  MatchTable: array [EntryIndex] of Match;
  RowTable: array [EntryIndex] of Row;

  Counts: record
    free: EntryCount;
    snoop: 0..QUEUE_DEPTH;
    response: 0..QUEUE_DEPTH;
    home: 0..2*QUEUE_DEPTH;
    reads: 0..QUEUE_DEPTH;
    replay: 0..QUEUE_DEPTH;
    sendWaiting: boolean;
    linkLines: 0..QUEUE_DEPTH;
    unsent: EntryCount;
    grantedUnsent: EntryCount;
  end;

  -- What a cycle takes besides its arrivals: the offer, whether it is held on its read from
  -- now on (mode 2), and a stray response
  Choice: record
    mode: 0..2;
    offer: EntryIndex;
    straying: boolean;
    stray: EntryIndex;
    strayUpdate: UpdateKind;
  end;

  Owed: enum {
    OWES_NOTHING, HOME_DATA, SNOOP_ANSWER, SNOOP_DATA_OWED, SNOOP_HEADER_OWED,
    WB_DATA_OR_CANCEL, ACK_AFTER_DATA, CMP_AFTER_DATA
  };

var
  -- Bank tables
  match: array [EntryIndex] of Match;
  row: array [EntryIndex] of Row;
  free: array [EntryIndex] of boolean;
  lineData: array [EntryIndex] of array [Half] of boolean;

  -- Pipeline
  stage1: Stage;
  stage2: Stage;
  join: Join;
  lastWrite: RowWrite;

  -- Queues into the bank
  snoopQueue: Queue;
  requestQueue: Queue;
  updateQueue: Queue;
  dataInQueue: Queue;
  replayQueue: Queue;

  -- Output queues
  snoopOut: Queue;
  responseOut: Queue;
  homeOut: Queue;

  -- Line-data port, with a line queue and a low-half buffer for each stream
  buffer: Queue;
  meshLines: Queue;
  linkLines: Queue;
  meshReady: boolean;
  linkReady: boolean;
  port: Port;
  readPending: array [EntryIndex] of boolean;

  -- Granted writebacks that have not sent, counted as the grant limit sees them
  grantCount: EntryCount;

  -- Parked read on which the offer is held
  watch: boolean;
  watched: EntryIndex;

  -- Environment
  owes: array [EntryIndex] of Owed;
  readDone: array [EntryIndex] of boolean;
  window: array [Line] of boolean;
  snoopsOpen: array [Line] of 0..SNOOPS_PER_LINE;

  -- Model bookkeeping
  older: array [EntryIndex] of array [EntryIndex] of boolean;

-- Queues

procedure Push(var queue: Queue; depth: 1..QUEUE_DEPTH; item: Item);
begin
  assert queue.count < depth "queue overflow, an event was lost";
  queue.item[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure Pop(var queue: Queue);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

procedure Empty(var queue: Queue);
begin
  undefine queue.item;
  queue.count := 0;
end;

function InQueue(queue: Queue; e: EntryIndex): boolean;
begin
  return exists i: 0..QUEUE_DEPTH-1 do i < queue.count & queue.item[i].entry = e end;
end;

procedure PushOut(var queue: Queue; depth: 1..QUEUE_DEPTH; op: OutputOp; e: EntryIndex);
var item: Item;
begin
  undefine item;
  item.op := op;
  item.entry := e;
  item.line := match[e].line;
  Push(queue, depth, item);
end;

-- Slot and entry accounting for S0

function Claims(stage: Stage; resource: Resource): 0..2;
begin
  if !stage.valid then
    return 0;
  end;
  if (FAULT = FAULT_NO_ENTRY_COUNT & resource = ENTRY)
     | (FAULT = FAULT_NO_SLOT_COUNT & resource != ENTRY & resource != READ_SLOT
        & resource != REPLAY_PLACE)
     | (FAULT = FAULT_NO_READ_COUNT & resource = READ_SLOT) then
    return 0;
  end;
  switch resource
  case ENTRY: return (stage.event.claimEntry ? 1 : 0);
  case SNOOP_SLOT: return (stage.event.claimSnoop ? 1 : 0);
  case RESPONSE_SLOT: return (stage.event.claimResponse ? 1 : 0);
  case HOME_SLOT: return (stage.event.claimHome ? 1 : 0);
  case READ_SLOT: return (stage.event.claimRead ? 1 : 0);
  else return stage.event.claimReplay;
  end;
end;

function CountSet(flags: EntryFlags): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryIndex do
    if flags[e] then count := count + 1; end;
  end;
  return count;
end;

function FreeCount(): EntryCount;
begin
  return CountSet(free);
end;

function ReadsOut(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for i: 0..QUEUE_DEPTH-1 do
    if i < homeOut.count & homeOut.item[i].op = HOME_READ then count := count + 1; end;
  end;
  return count;
end;

function OthersOut(): 0..QUEUE_DEPTH;
begin
  return homeOut.count - ReadsOut();
end;

-- Count granted writebacks that have not sent, as the grant limit does
function GrantedUnsent(): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: EntryIndex do
    if match[e].valid & match[e].kind = WRITEBACK & !isundefined(row[e].phase) then
      if row[e].phase = WB_GRANTED | row[e].phase = WB_PARKED then count := count + 1; end;
    end;
  end;
  return count;
end;

function GrantIssued(stage: Stage): 0..1;
begin
  if stage.valid & ((stage.event.source = NEW_REQUEST & stage.event.kind = WRITEBACK
                     & !stage.event.park)
                    | stage.event.source = HELD_GRANT) then
    return 1;
  end;
  return 0;
end;

-- Count a grant up, or a writeback send or cancel down. The faulty count has one bit for three
-- entries, as a 3-bit count has for 32.
procedure CountGrant(up: boolean);
begin
  if up then
    if FAULT = FAULT_GRANT_COUNT_WRAPS & grantCount = 1 then
      grantCount := 0;
    else
      grantCount := grantCount + 1;
    end;
  else
    if FAULT = FAULT_GRANT_COUNT_WRAPS & grantCount = 0 then
      grantCount := 1;
    else
      grantCount := grantCount - 1;
    end;
  end;
end;

-- Judge a grant by the writebacks' phases, which the count must follow
procedure CheckGrantLimit(counts: Counts);
begin
  assert (!counts.sendWaiting & counts.linkLines = 0)
         | counts.grantedUnsent + GrantIssued(stage1) + GrantIssued(stage2) < GRANT_LIMIT
         "writeback granted past the grant limit";
end;

function ReadRoom(counts: Counts): boolean;
begin
  return counts.reads + Claims(stage1, READ_SLOT) + Claims(stage2, READ_SLOT) < HOME_READ_SLOTS;
end;

function OtherRoom(counts: Counts): boolean;
begin
  return counts.home + Claims(stage1, HOME_SLOT) + Claims(stage2, HOME_SLOT) < OTHER_SLOTS;
end;

-- Grant at once unless a send is parked or a link line is queued, and GRANT_LIMIT granted
-- writebacks are unsent
function GrantRoom(counts: Counts): boolean;
begin
  if FAULT = FAULT_GRANT_KEEPS_PLACE then
    return OtherRoom(counts);
  end;
  return (!counts.sendWaiting & counts.linkLines = 0)
         | counts.unsent + GrantIssued(stage1) + GrantIssued(stage2) < GRANT_LIMIT;
end;

-- A writeback send needs a non-read place and two replay places
function SendRoom(counts: Counts): boolean;
begin
  return (OtherRoom(counts) | FAULT = FAULT_GRANT_KEEPS_PLACE)
         & counts.replay + Claims(stage1, REPLAY_PLACE) + Claims(stage2, REPLAY_PLACE) + 2 <= REPLAY_SLOTS;
end;

-- Return true when the event's entry and slots remain after S1 and S2
function Fits(event: Event; counts: Counts): boolean;
begin
  if event.claimEntry then
    if counts.free < Claims(stage1, ENTRY) + Claims(stage2, ENTRY) + 1 then return false; end;
    if event.source = NEW_REQUEST
       & counts.free <= Claims(stage1, ENTRY) + Claims(stage2, ENTRY) + SNOOP_RESERVE then
      return false;
    end;
  end;
  if event.claimSnoop
     & counts.snoop + Claims(stage1, SNOOP_SLOT) + Claims(stage2, SNOOP_SLOT) >= SNOOP_SLOTS then
    return false;
  end;
  if event.claimResponse
     & counts.response + Claims(stage1, RESPONSE_SLOT) + Claims(stage2, RESPONSE_SLOT) >= RESPONSE_SLOTS then
    return false;
  end;
  if event.claimHome & !OtherRoom(counts) then
    return false;
  end;
  if event.claimRead & !ReadRoom(counts) then
    return false;
  end;

  -- Check only the bank's HOM total for the data event that completes a dirty snoop
  if FAULT = FAULT_DATA_NO_PLACE & event.source = UPDATE & event.update = SNOOP_DATA_IN
     & counts.home + counts.reads
       + Claims(stage1, HOME_SLOT) + Claims(stage2, HOME_SLOT)
       + Claims(stage1, READ_SLOT) + Claims(stage2, READ_SLOT) >= HOME_SLOTS then
    return false;
  end;
  -- A replay frees its own place as it leaves the queue
  if event.claimReplay > 0 & (event.source != REPLAY | FAULT = FAULT_REPLAY_OWN_ROOM)
     & counts.replay + Claims(stage1, REPLAY_PLACE) + Claims(stage2, REPLAY_PLACE)
       + event.claimReplay > REPLAY_SLOTS then
    return false;
  end;
  return true;
end;

-- Model checks on the order of sends

procedure CheckReadOrder(e: EntryIndex);
begin
  assert !(exists x: EntryIndex do
             x != e & match[x].valid & match[x].kind = READ
             & match[x].line = match[e].line & older[x][e] end)
         "read sent while an older read of its line is open";
end;

procedure CheckSnoopOrder(e: EntryIndex);
begin
  assert !(exists x: EntryIndex do
             x != e & match[x].valid & match[x].kind = SNOOP
             & match[x].line = match[e].line & older[x][e] end)
         "snoop forwarded while an older snoop of its line has not answered";
end;

-- Judge by the row phase, since a fault may clear the unsent flop early
procedure CheckReadHold(e: EntryIndex);
begin
  assert !(exists x: EntryIndex do
             match[x].valid & match[x].kind = WRITEBACK & match[x].line = match[e].line
             & (isundefined(row[x].phase) | row[x].phase != WB_SENT) end)
         "read sent while a writeback of its line is unsent";
end;

procedure PushHome(op: OutputOp; e: EntryIndex);
begin
  if op = HOME_READ then
    assert ReadsOut() < HOME_READ_SLOTS "read took a home slot kept for writebacks and responses";
  else
    assert OthersOut() < OTHER_SLOTS "HOM message found no place, an event was lost";
  end;
  PushOut(homeOut, HOME_SLOTS, op, e);
end;

procedure SendRead(e: EntryIndex);
begin
  CheckReadOrder(e);
  CheckReadHold(e);
  PushHome(HOME_READ, e);
end;

-- S2 helpers

procedure WriteRow(e: EntryIndex; mask: WriteMask; value: Row);
begin
  switch mask
  case MASK_ALL:
    row[e] := value;
  case MASK_BODY:
    row[e].phase := value.phase;
    row[e].responseIn := value.responseIn;
    row[e].dirty := value.dirty;
    row[e].dataIn := value.dataIn;
  case MASK_NEXT:
    row[e].nextValid := value.nextValid;
    if value.nextValid then
      row[e].next := value.next;
    else
      undefine row[e].next;
    end;
  end;
  lastWrite.valid := true;
  lastWrite.entry := e;
  lastWrite.mask := mask;
  lastWrite.row := value;
end;

procedure Merge(var value: Row; write: RowWrite);
begin
  if write.mask = MASK_ALL then
    value := write.row;
  elsif write.mask = MASK_BODY then
    value.phase := write.row.phase;
    value.responseIn := write.row.responseIn;
    value.dirty := write.row.dirty;
    value.dataIn := write.row.dataIn;
  else
    value.nextValid := write.row.nextValid;
    if write.row.nextValid then
      value.next := write.row.next;
    else
      undefine value.next;
    end;
  end;
end;

-- Queue a line read on the stream of its entry, reads to the mesh and the rest to the link
procedure StartRead(e: EntryIndex);
var item: Item;
begin
  undefine item;
  item.entry := e;
  if match[e].kind = READ then
    Push(meshLines, QUEUE_DEPTH, item);
  else
    Push(linkLines, QUEUE_DEPTH, item);
  end;
  readPending[e] := true;
end;

procedure QueueReplay(e: EntryIndex; release: boolean);
var item: Item;
begin
  assert !InQueue(replayQueue, e) "entry queued for replay twice";
  undefine item;
  item.entry := e;
  item.release := release;
  Push(replayQueue, REPLAY_SLOTS, item);
end;

-- A freed entry's rows no longer hold its data
procedure FreeEntry(e: EntryIndex);
begin
  free[e] := true;
  undefine row[e];
  for h: Half do lineData[e][h] := false; end;
  for x: EntryIndex do
    older[e][x] := false;
    older[x][e] := false;
  end;
  owes[e] := OWES_NOTHING;
  readDone[e] := false;
end;

-- Clear the match flops, queue the successor and free the entry when its data has left
procedure Retire(e: EntryIndex; value: Row; var retiring: EntryFlags);
begin
  retiring[e] := true;
  undefine match[e];
  match[e].valid := false;
  if value.nextValid then
    QueueReplay(value.next, false);
  end;
  if !readPending[e] | FAULT = FAULT_FREE_BEFORE_READ then
    FreeEntry(e);
  end;
end;

procedure SendSnoopResponse(e: EntryIndex; value: Row; var retiring: EntryFlags);
begin
  PushHome(HOME_RESPONSE, e);
  if value.dirty then
    StartRead(e);
  end;
  Retire(e, value, retiring);
end;

function AnySet(flags: EntryFlags): boolean;
begin
  return exists x: EntryIndex do flags[x] end;
end;

-- Hold an entry behind the unsent writebacks that S1 found, and mark them holding
procedure Hold(e: EntryIndex; unsentSeen: EntryFlags);
begin
  match[e].held := true;
  for w: EntryIndex do
    if unsentSeen[w] & match[w].valid then
      match[w].holding := true;
    end;
  end;
end;

procedure FinishSnoop(e: EntryIndex; value: Row; unsentSeen: EntryFlags;
                      var retiring: EntryFlags);
var body: Row;
begin
  if AnySet(unsentSeen) then
    body := value;
    body.phase := SNOOP_HELD;
    WriteRow(e, MASK_BODY, body);
    Hold(e, unsentSeen);
  else
    SendSnoopResponse(e, value, retiring);
  end;
end;

-- Send a read that heads its chain unless unsent writebacks of its line hold it, or park
-- it when it found no read place in S0
procedure IssueRead(e: EntryIndex; mask: WriteMask; value: Row; unsentSeen: EntryFlags;
                    park: boolean);
var body: Row;
begin
  body := value;
  if AnySet(unsentSeen) then
    body.phase := READ_HELD;
    WriteRow(e, mask, body);
    Hold(e, unsentSeen);
  elsif park then
    body.phase := READ_PARKED;
    WriteRow(e, mask, body);
  else
    body.phase := READ_SENT;
    WriteRow(e, mask, body);
    SendRead(e);
  end;
end;

-- Release the held response ahead of the held read, since the home waits for the response
procedure ReleaseHeld(heldSeen: EntryFlags);
var pushes: 0..2;
begin
  pushes := 0;
  for x: EntryIndex do
    if heldSeen[x] & match[x].kind = SNOOP then
      match[x].held := false;
      QueueReplay(x, true);
      pushes := pushes + 1;
    end;
  end;
  for x: EntryIndex do
    if heldSeen[x] & match[x].kind = READ then
      match[x].held := false;
      match[x].waiting := FAULT != FAULT_RELEASED_READ_UNMARKED;
      if FAULT != FAULT_RELEASE_ONE | pushes = 0 then
        QueueReplay(x, false);
        pushes := pushes + 1;
      end;
    end;
  end;
  cover SNOOPS_OPEN = 0 | pushes = 2 "release queues a held response and a held read";
end;

-- Send a writeback's header, start its line and release what it holds
procedure SendWriteback(e: EntryIndex; value: Row; heldSeen: EntryFlags);
var body: Row;
begin
  body := value;
  body.phase := WB_SENT;
  WriteRow(e, MASK_BODY, body);
  match[e].unsent := false;
  CountGrant(false);
  PushHome(HOME_WB, e);
  StartRead(e);
  ReleaseHeld(heldSeen);
end;

-- S2: execute and write

procedure StageTwo(var retiring: EntryFlags);
var e: EntryIndex;
var value: Row;
var body: Row;
begin
  e := stage2.event.entry;
  if !isundefined(stage2.row.phase) then
    value := stage2.row;
  else
    undefine value;
  end;

  -- Forward last cycle's write to the same entry
  if lastWrite.valid & FAULT != FAULT_NO_FORWARD then
    if lastWrite.entry = e then
      Merge(value, lastWrite);
    end;
  end;
  undefine lastWrite;
  lastWrite.valid := false;

  -- Drop a flagged response
  if stage2.event.flagged then
    return;
  end;

  switch stage2.event.source
  case NEW_SNOOP, NEW_REQUEST:
    undefine body;
    body.nextValid := false;
    body.responseIn := false;
    body.dirty := false;
    body.dataIn := false;
    if stage2.event.kind = WRITEBACK & stage2.event.park then
      body.phase := WB_WAITING;
      WriteRow(e, MASK_ALL, body);
    elsif stage2.event.kind = WRITEBACK then
      body.phase := WB_GRANTED;
      WriteRow(e, MASK_ALL, body);
      CountGrant(true);
      PushOut(responseOut, RESPONSE_SLOTS, GRANT, e);
    elsif stage2.joined then
      body.phase := (stage2.event.kind = READ ? READ_CHAINED : SNOOP_CHAINED);
      WriteRow(e, MASK_ALL, body);
      join.valid := true;
      join.tail := stage2.tail;
      join.entry := e;
    elsif stage2.event.kind = READ then
      IssueRead(e, MASK_ALL, body, stage2.unsentSeen, stage2.event.park);
    else
      body.phase := SNOOP_FORWARDED;
      WriteRow(e, MASK_ALL, body);
      CheckSnoopOrder(e);
      PushOut(snoopOut, SNOOP_SLOTS, MESH_SNP, e);
    end;

  case REPLAY:
    assert match[e].valid "replay of a free entry";
    if stage2.event.release then
      assert value.phase = SNOOP_HELD "release of a snoop that is not held";
      SendSnoopResponse(e, value, retiring);
    elsif value.phase = READ_CHAINED | value.phase = READ_HELD then
      -- Only three entries open to local requests let a successor meet an unsent writeback
      cover ENTRIES - SNOOP_RESERVE < 3
            | (value.phase = READ_CHAINED & AnySet(stage2.unsentSeen))
            "chain successor held by a writeback";
      IssueRead(e, MASK_BODY, value, stage2.unsentSeen, false);
    else
      assert value.phase = SNOOP_CHAINED "replay of an entry that is not chained";
      value.phase := SNOOP_FORWARDED;
      WriteRow(e, MASK_BODY, value);
      CheckSnoopOrder(e);
      PushOut(snoopOut, SNOOP_SLOTS, MESH_SNP, e);
    end;

  case PARKED_READ:
    assert match[e].valid & value.phase = READ_PARKED "parked read not in its phase";
    IssueRead(e, MASK_BODY, value, stage2.unsentSeen, false);

  case PARKED_SEND:
    assert match[e].valid & value.phase = WB_PARKED "parked send not in its phase";
    SendWriteback(e, value, stage2.heldSeen);

  case HELD_GRANT:
    assert match[e].valid & value.phase = WB_WAITING "held grant not in its phase";
    value.phase := WB_GRANTED;
    WriteRow(e, MASK_BODY, value);
    CountGrant(true);
    PushOut(responseOut, RESPONSE_SLOTS, GRANT, e);

  case UPDATE:
    assert match[e].valid "update for a free entry";
    switch stage2.event.update
    case HOME_DATA_IN:
      assert value.phase = READ_SENT "home data for a read that was not sent";
      value.phase := READ_DELIVERED;
      WriteRow(e, MASK_BODY, value);
      match[e].homeSeen := true;
      PushOut(responseOut, RESPONSE_SLOTS, DATA, e);
      StartRead(e);

    case ACK:
      assert value.phase = READ_DELIVERED "acknowledgement for a read not delivered";
      PushHome(HOME_ACK, e);
      Retire(e, value, retiring);

    case WB_DATA_IN:
      assert value.phase = WB_GRANTED "writeback data without a grant";
      if stage2.event.park then
        value.phase := WB_PARKED;
        WriteRow(e, MASK_BODY, value);
      else
        SendWriteback(e, value, stage2.heldSeen);
      end;

    case WB_CANCEL:
      assert value.phase = WB_GRANTED "cancel without a grant";
      CountGrant(false);
      Retire(e, value, retiring);
      ReleaseHeld(stage2.heldSeen);

    case WB_CMP:
      assert value.phase = WB_SENT "completion for a writeback not sent";
      Retire(e, value, retiring);

    case SNOOP_CLEAN:
      assert value.phase = SNOOP_FORWARDED & !value.responseIn & !value.dataIn
             "clean snoop response not expected";
      value.responseIn := true;
      FinishSnoop(e, value, stage2.unsentSeen, retiring);

    case SNOOP_DIRTY:
      assert value.phase = SNOOP_FORWARDED & !value.responseIn
             "dirty snoop response not expected";
      value.responseIn := true;
      value.dirty := true;
      if value.dataIn then
        FinishSnoop(e, value, stage2.unsentSeen, retiring);
      else
        WriteRow(e, MASK_BODY, value);
      end;

    case SNOOP_DATA_IN:
      assert value.phase = SNOOP_FORWARDED & !value.dataIn "snoop data not expected";
      value.dataIn := true;
      if value.responseIn then
        assert value.dirty "snoop data after a clean response";
        FinishSnoop(e, value, stage2.unsentSeen, retiring);
      else
        WriteRow(e, MASK_BODY, value);
      end;
    end;
  end;
end;

-- S1: match and read

function LowestFree(): EntryIndex;
var pick: EntryIndex;
begin
  undefine pick;
  for e: EntryIndex do
    if free[e] & isundefined(pick) then pick := e; end;
  end;
  return pick;
end;

-- A parked send keeps its unsent flop until it leaves
function UnsentWriteback(flops: Match): boolean;
begin
  return flops.kind = WRITEBACK & flops.unsent
         & !(FAULT = FAULT_PARKED_SEND_SENT & flops.dataSeen);
end;

function IsSendEvent(event: Event): boolean;
begin
  return event.source = PARKED_SEND
         | (event.source = UPDATE & event.update = WB_CANCEL)
         | (event.source = UPDATE & event.update = WB_DATA_IN
            & !event.park);
end;

-- Decode a response from the flops as the RTL does. A chained or released read waits, a held
-- read is held, a parked read is unsent, and a writeback whose grant is held waits.
function Expected(flops: Match; update: UpdateKind): boolean;
begin
  switch update
  case HOME_DATA_IN:
    return flops.kind = READ & !flops.waiting & !flops.held & !flops.homeSeen
           & (!flops.unsent | FAULT = FAULT_DRS_FOR_UNSENT);
  case WB_DATA_IN:
    return flops.kind = WRITEBACK & flops.unsent & !flops.dataSeen
           & (!flops.waiting | FAULT = FAULT_DATA_FOR_HELD_GRANT);
  case WB_CANCEL:
    return flops.kind = WRITEBACK & flops.unsent & !flops.dataSeen
           & (!flops.waiting | FAULT = FAULT_CANCEL_FOR_HELD_GRANT);
  else
    return true;
  end;
end;

-- S1 matches the flops as S2 leaves them in the same cycle
procedure StageOne(var next: Stage; flops: MatchTable; startRow: RowTable;
                   startFree: EntryFlags; retiring: EntryFlags);
var e: EntryIndex;
var line: Line;
begin
  next := stage1;
  undefine next.row;
  undefine next.tail;
  next.joined := false;
  for x: EntryIndex do
    next.unsentSeen[x] := false;
    next.heldSeen[x] := false;
  end;

  if stage1.event.source = NEW_SNOOP | stage1.event.source = NEW_REQUEST then
    -- Pick the lowest free entry
    undefine e;
    for x: EntryIndex do
      if startFree[x] & isundefined(e) then e := x; end;
    end;
    assert !isundefined(e) "new transaction found no free entry";
    assert stage1.event.source != NEW_REQUEST | CountSet(startFree) > SNOOP_RESERVE
           "local request took a reserved entry";
    next.event.entry := e;
    next.event.claimEntry := false;
    line := stage1.event.line;

    -- Find the chain tail of the same kind
    if stage1.event.kind != WRITEBACK then
      for x: EntryIndex do
        if flops[x].valid & (!retiring[x] | FAULT = FAULT_NO_RETIRE_MASK)
           & flops[x].line = line & flops[x].kind = stage1.event.kind
           & flops[x].tail then
          next.joined := true;
          next.tail := x;
        end;
      end;
    end;

    -- A read that heads its chain looks for unsent writebacks of the line
    if stage1.event.kind = READ & !next.joined then
      for x: EntryIndex do
        next.unsentSeen[x] := flops[x].valid & (!retiring[x] | FAULT = FAULT_NO_RETIRE_MASK)
                              & flops[x].line = line & UnsentWriteback(flops[x]);
      end;
    end;

    if stage1.event.kind = SNOOP then
      assert !(exists x: EntryIndex do
                 flops[x].valid & !retiring[x] & flops[x].line = line
                 & flops[x].kind = READ & flops[x].homeSeen end)
             "SNOOP_WINDOW: snoop between data and acknowledgement";
    end;

    -- Write the match flops and take the entry
    if next.joined then
      match[next.tail].tail := false;
    end;
    match[e].valid := true;
    match[e].line := line;
    match[e].kind := stage1.event.kind;
    match[e].tail := stage1.event.kind != WRITEBACK;
    match[e].homeSeen := false;
    match[e].holding := false;
    match[e].held := false;
    match[e].dataSeen := false;
    free[e] := false;

    -- Mark a parked read and a writeback held without its grant with the flops they wait by
    match[e].unsent := stage1.event.kind = WRITEBACK
                       | (stage1.event.kind = READ & stage1.event.park & !next.joined
                          & !AnySet(next.unsentSeen) & FAULT != FAULT_PARKED_READ_UNMARKED);
    match[e].waiting := (stage1.event.kind = WRITEBACK & stage1.event.park)
                        | (stage1.event.kind = READ & next.joined);

    for x: EntryIndex do
      older[x][e] := x != e & match[x].valid & match[x].kind = match[e].kind
                     & match[x].line = line;
    end;

  else
    e := stage1.event.entry;
    if !isundefined(startRow[e].phase) then
      next.row := startRow[e];
    end;
    if flops[e].valid & stage1.event.source = UPDATE & !Expected(flops[e], stage1.event.update) then
      next.event.flagged := true;

    elsif flops[e].valid then
      line := flops[e].line;

      -- Snoop answers and replayed or parked reads look for unsent writebacks of the line
      if (flops[e].kind = SNOOP & stage1.event.source = UPDATE)
         | (flops[e].kind = READ & stage1.event.source = REPLAY
            & FAULT != FAULT_REPLAY_UNHELD)
         | (flops[e].kind = READ & stage1.event.source = PARKED_READ
            & FAULT != FAULT_PARKED_READ_UNHELD) then
        for x: EntryIndex do
          next.unsentSeen[x] := flops[x].valid & (!retiring[x] | FAULT = FAULT_NO_RETIRE_MASK)
                                & flops[x].line = line & UnsentWriteback(flops[x]);
        end;
      end;

      -- Clear the flops of a deferred entry as it leaves S1, and mark parked writeback data
      switch stage1.event.source
      case REPLAY:
        if flops[e].kind = READ then
          match[e].waiting := false;
        end;
      case PARKED_READ:
        match[e].unsent := false;
      case HELD_GRANT:
        match[e].waiting := false;
      case UPDATE:
        if stage1.event.update = WB_DATA_IN & stage1.event.park then
          match[e].dataSeen := true;
        end;
      end;

      -- Writeback send events release the held entries of the line once no other
      -- unsent writeback holds them
      if flops[e].kind = WRITEBACK & IsSendEvent(stage1.event)
         & !(exists x: EntryIndex do
               x != e & flops[x].valid & (!retiring[x] | FAULT = FAULT_NO_RETIRE_MASK)
               & flops[x].kind = WRITEBACK & flops[x].line = line
               & flops[x].unsent & flops[x].holding end) then
        for x: EntryIndex do
          next.heldSeen[x] := flops[x].valid & (!retiring[x] | FAULT = FAULT_NO_RETIRE_MASK)
                              & flops[x].kind != WRITEBACK & flops[x].line = line
                              & flops[x].held;
        end;
      end;
    end;
  end;
end;

-- S0: select

-- Tell a deferred entry by the flops it already has: a parked read is unsent, a writeback
-- held without its grant is waiting, and a parked send is unsent with its data seen
function Deferred(flops: Match): boolean;
begin
  if !flops.valid then
    return false;
  end;
  if FAULT = FAULT_SEND_BY_UNSENT then
    return flops.unsent;
  end;
  return (flops.kind = READ & flops.unsent)
         | (flops.kind = WRITEBACK & flops.waiting)
         | (flops.kind = WRITEBACK & flops.unsent & flops.dataSeen);
end;

function DeferredSource(e: EntryIndex): Source;
begin
  if match[e].kind = READ then
    return PARKED_READ;
  elsif (FAULT = FAULT_SEND_BY_UNSENT & !match[e].waiting)
        | (FAULT != FAULT_SEND_BY_UNSENT & match[e].dataSeen) then
    return PARKED_SEND;
  end;
  return HELD_GRANT;
end;

-- Any deferred entry may be offered. The offer skips the entry in S1, whose flops change as
-- it leaves. The offer is a register loaded from the flops of the cycle before, so it never
-- holds the entry in S2, which became deferred or stopped being so as it left S1.
function OfferableEntry(e: EntryIndex): boolean;
begin
  return Deferred(match[e])
         & (FAULT = FAULT_OFFER_IN_S1
            | !(stage1.valid & !isundefined(stage1.event.entry) & stage1.event.entry = e))
         & !(stage2.valid & stage2.event.entry = e);
end;

-- Without OFFER_SKIP the offer is empty only while no entry can be offered
-- A held offer stays on its read, and is empty only while the read cannot be offered
function Unoffered(): boolean;
begin
  if watch then
    return !OfferableEntry(watched);
  end;
  return OFFER_SKIP = 1 | !(exists e: EntryIndex do OfferableEntry(e) end);
end;

-- Mode 2 offers a parked read and holds the offer on it
function Offerable(mode: 1..2; offer: EntryIndex): boolean;
begin
  if !match[offer].valid then
    return false;
  end;
  if watch then
    return mode = 1 & offer = watched & OfferableEntry(offer);
  end;
  return OfferableEntry(offer) & (mode = 1 | (WATCHDOG = 1 & match[offer].kind = READ));
end;

-- Decide the claims of an event, or park it where it claims nothing
procedure Claim(var event: Event; counts: Counts);
begin
  event.claimEntry := event.source = NEW_SNOOP | event.source = NEW_REQUEST;
  event.claimSnoop := false;
  event.claimResponse := false;
  event.claimHome := false;
  event.claimRead := false;
  event.claimReplay := 0;
  event.park := false;
  event.flagged := false;
  switch event.source
  case NEW_SNOOP:
    event.claimSnoop := true;
  case NEW_REQUEST:
    if event.kind = WRITEBACK then
      event.claimResponse := GrantRoom(counts);
      event.claimHome := event.claimResponse & FAULT = FAULT_GRANT_KEEPS_PLACE;
    else
      event.claimRead := ReadRoom(counts);
    end;
    event.park := !event.claimResponse & !event.claimRead;
  case REPLAY:
    if event.release then
      event.claimHome := true;
      event.claimReplay := 1;
    elsif match[event.entry].kind = READ then
      event.claimRead := true;
    else
      event.claimSnoop := true;
    end;
  case PARKED_READ:
    event.claimRead := true;
  case PARKED_SEND:
    event.claimHome := FAULT != FAULT_GRANT_KEEPS_PLACE;
    event.claimReplay := 2;
  case HELD_GRANT:
    event.claimResponse := true;
    event.claimHome := FAULT = FAULT_GRANT_KEEPS_PLACE;
  case UPDATE:
    switch event.update
    case HOME_DATA_IN:
      event.claimResponse := true;
    case WB_CMP:
      -- Retires without a message and has no successor
    case WB_CANCEL:
      event.claimReplay := 2;
    case WB_DATA_IN:
      if SendRoom(counts) then
        event.claimHome := FAULT != FAULT_GRANT_KEEPS_PLACE;
        event.claimReplay := 2;
      else
        event.park := true;
      end;
    else
      event.claimHome := FAULT != FAULT_DATA_NO_PLACE | event.update != SNOOP_DATA_IN;
      event.claimReplay := 1;
    end;
  end;
end;

procedure StageZero(var next: Stage; counts: Counts; offering: boolean; offer: EntryIndex;
                    offered: Source; straying: boolean; stray: EntryIndex;
                    strayUpdate: UpdateKind);
var event: Event;
var chosen: boolean;
begin
  chosen := false;
  undefine next;
  next.valid := false;

  -- New snoop
  if snoopQueue.count > 0 then
    undefine event;
    event.source := NEW_SNOOP;
    event.kind := SNOOP;
    event.line := snoopQueue.item[0].line;
    Claim(event, counts);
    if Fits(event, counts) then
      Pop(snoopQueue);
      chosen := true;
    end;
  end;

  -- Replay. A replayed read yields the read place to a held offer, or a stream of replays
  -- could pass the held read for good.
  if !chosen & replayQueue.count > 0 then
    undefine event;
    event.source := REPLAY;
    event.entry := replayQueue.item[0].entry;
    event.release := replayQueue.item[0].release;
    Claim(event, counts);
    if Fits(event, counts) & !(watch & event.claimRead) then
      Pop(replayQueue);
      chosen := true;
    end;
  end;

  -- The offered deferred entry, when no replay goes
  if !chosen & offering then
    undefine event;
    event.source := offered;
    event.entry := offer;
    Claim(event, counts);
    if Fits(event, counts) & (event.source != HELD_GRANT | GrantRoom(counts)) then
      chosen := true;
      if event.source = HELD_GRANT then
        CheckGrantLimit(counts);
      end;
    end;
  end;

  -- Update, line-data arrivals first
  if !chosen & dataInQueue.count > 0 then
    undefine event;
    event.source := UPDATE;
    event.entry := dataInQueue.item[0].entry;
    event.update := dataInQueue.item[0].update;
    Claim(event, counts);
    if Fits(event, counts) then
      Pop(dataInQueue);
      chosen := true;
      cover event.park "writeback data parked";
    end;
  end;
  if !chosen & updateQueue.count > 0 then
    undefine event;
    event.source := UPDATE;
    event.entry := updateQueue.item[0].entry;
    event.update := updateQueue.item[0].update;
    Claim(event, counts);
    if Fits(event, counts) then
      Pop(updateQueue);
      chosen := true;
    end;
  end;

  -- New local request
  if !chosen & requestQueue.count > 0 then
    undefine event;
    event.source := NEW_REQUEST;
    event.kind := requestQueue.item[0].kind;
    event.line := requestQueue.item[0].line;
    Claim(event, counts);
    if Fits(event, counts) then
      Pop(requestQueue);
      chosen := true;
      if event.kind = WRITEBACK & !event.park then
        CheckGrantLimit(counts);
      end;
      -- Three writebacks open to local requests let a queued link line alone hold a grant
      cover ENTRIES - SNOOP_RESERVE < 3 | WRITEBACKS_OPEN < 3
            | (event.kind = WRITEBACK & event.park & !counts.sendWaiting)
            "writeback held by a queued link line alone";
    end;
  end;

  -- A stray response goes only where nothing else does, and is lost otherwise
  if !chosen & straying then
    undefine event;
    event.source := UPDATE;
    event.entry := stray;
    event.update := strayUpdate;
    Claim(event, counts);
    if Fits(event, counts) then
      chosen := true;
    end;
  end;

  if chosen then
    next.valid := true;
    next.event := event;
  end;
end;

-- Line-data port: a line is two consecutive beats, writes first

-- Read the high half of a granted line and free its entry if it has retired
procedure ReadHigh(var lines: Queue; var ready: boolean);
var e: EntryIndex;
begin
  e := lines.item[0].entry;
  assert lineData[e][1] "line data read after its entry was freed";
  readPending[e] := false;
  readDone[e] := true;
  Pop(lines);
  ready := false;
  if !match[e].valid & !free[e] then
    FreeEntry(e);
  end;
end;

-- Read the low half of a stream's next line into its empty buffer
procedure ReadLow(lines: Queue; var ready: boolean);
var e: EntryIndex;
begin
  e := lines.item[0].entry;
  assert lineData[e][0] "line data read after its entry was freed";
  ready := true;
end;

procedure PortCycle(linkGrant: boolean; meshGrant: boolean);
var item: Item;
var e: EntryIndex;
begin
  -- The high half of a granted line goes first, and the crossbar grants one stream a cycle
  if linkGrant & linkReady then
    ReadHigh(linkLines, linkReady);
  elsif meshGrant & meshReady then
    ReadHigh(meshLines, meshReady);

  elsif port.op = PORT_WRITE_HIGH then
    e := buffer.item[0].entry;
    lineData[e][1] := true;
    undefine item;
    item.entry := e;
    item.update := buffer.item[0].update;
    Push(dataInQueue, DATA_IN_DEPTH, item);
    Pop(buffer);
    undefine port;
    port.op := PORT_IDLE;

  elsif buffer.count > 0 & dataInQueue.count < DATA_IN_DEPTH then
    e := buffer.item[0].entry;
    assert !readPending[e] "line data overwritten before it was read";
    lineData[e][0] := true;
    port.op := PORT_WRITE_HIGH;

  elsif linkLines.count > 0 & !linkReady then
    ReadLow(linkLines, linkReady);
  elsif meshLines.count > 0 & !meshReady then
    ReadLow(meshLines, meshReady);
  end;
end;

-- Environment: take output messages

-- Count the open entries of a kind, and the request waiting to enter
function Open(kind: Kind): 0..ENTRIES+1;
var count: 0..ENTRIES+1;
begin
  count := 0;
  for e: EntryIndex do
    if match[e].valid & match[e].kind = kind then count := count + 1; end;
  end;
  if stage1.valid & stage1.event.claimEntry & stage1.event.kind = kind then
    count := count + 1;
  end;
  return count;
end;

function TotalSnoopsOpen(): 0..LINES*SNOOPS_PER_LINE;
var count: 0..LINES*SNOOPS_PER_LINE;
begin
  count := 0;
  for l: Line do count := count + snoopsOpen[l]; end;
  return count;
end;

function Returned(drains: 0..CREDIT_CHOICES; queue: 0..2): boolean;
begin
  if CREDIT_CHOICES = 1 then
    return drains = 1;
  end;
  switch queue
  case 0: return drains % 2 = 1;
  case 1: return (drains / 2) % 2 = 1;
  else return (drains / 4) % 2 = 1;
  end;
end;

-- Skip credit choices that return nothing new, to avoid duplicate successors
function Useful(drains: 0..CREDIT_CHOICES): boolean;
begin
  if CREDIT_CHOICES = 1 then
    return drains = 0 | snoopOut.count + responseOut.count + homeOut.count > 0
           | (LINE_GRANT_WAIT = 1 & (meshReady | linkReady));
  end;
  return (!Returned(drains, 0) | snoopOut.count > 0)
         & (!Returned(drains, 1) | responseOut.count > 0 | (LINE_GRANT_WAIT = 1 & meshReady))
         & (!Returned(drains, 2) | homeOut.count > 0 | (LINE_GRANT_WAIT = 1 & linkReady));
end;

procedure Remove(var queue: Queue; position: 0..QUEUE_DEPTH-1);
begin
  for i: 0..QUEUE_DEPTH-2 do
    if i >= position & i + 1 < queue.count then
      queue.item[i] := queue.item[i + 1];
    end;
  end;
  queue.count := queue.count - 1;
  undefine queue.item[queue.count];
end;

function IsRead(item: Item): boolean;
begin
  return item.op = HOME_READ;
end;

-- Return true when no older message of the item's line is still queued
function FirstOfLine(position: 0..QUEUE_DEPTH-1): boolean;
begin
  return !(exists i: 0..QUEUE_DEPTH-1 do
             i < position & homeOut.item[i].line = homeOut.item[position].line end);
end;

procedure HomeTakes(position: 0..QUEUE_DEPTH-1);
var item: Item;
begin
  assert FirstOfLine(position) "HOM message reached the home ahead of an older one of its line";
  item := homeOut.item[position];
  Remove(homeOut, position);
  switch item.op
  case HOME_READ: owes[item.entry] := HOME_DATA;
  case HOME_WB: owes[item.entry] := CMP_AFTER_DATA;
  case HOME_RESPONSE: snoopsOpen[item.line] := snoopsOpen[item.line] - 1;
  case HOME_ACK: window[item.line] := false;
  end;
end;

-- The link takes the oldest read and the oldest other message, each once no older message
-- of its line is queued. Both places are returned together.
procedure DrainHome();
var read: 0..QUEUE_DEPTH;
var other: 0..QUEUE_DEPTH;
var readFirst: boolean;
begin
  read := QUEUE_DEPTH;
  other := QUEUE_DEPTH;
  for i: 0..QUEUE_DEPTH-1 do
    if i < homeOut.count then
      if IsRead(homeOut.item[i]) & read = QUEUE_DEPTH then read := i; end;
      if !IsRead(homeOut.item[i]) & other = QUEUE_DEPTH then other := i; end;
    end;
  end;

  if read < QUEUE_DEPTH & FAULT != FAULT_LINK_UNORDERED & !FirstOfLine(read) then
    read := QUEUE_DEPTH;
  end;
  if other < QUEUE_DEPTH & !FirstOfLine(other) then
    other := QUEUE_DEPTH;
  end;

  -- Take the older first, so the later position is still right
  readFirst := read < other | FAULT = FAULT_LINK_UNORDERED;
  if readFirst & read < QUEUE_DEPTH then
    HomeTakes(read);
    if other < QUEUE_DEPTH & other > read then other := other - 1; end;
  end;
  if other < QUEUE_DEPTH then
    HomeTakes(other);
    if read < QUEUE_DEPTH & read > other then read := read - 1; end;
  end;
  if !readFirst & read < QUEUE_DEPTH then
    HomeTakes(read);
  end;
end;

procedure Drain(drains: 0..CREDIT_CHOICES);
var item: Item;
begin
  if Returned(drains, 0) & snoopOut.count > 0 then
    item := snoopOut.item[0];
    Pop(snoopOut);
    owes[item.entry] := SNOOP_ANSWER;
  end;

  if Returned(drains, 1) & responseOut.count > 0 then
    item := responseOut.item[0];
    Pop(responseOut);
    switch item.op
    case GRANT: owes[item.entry] := WB_DATA_OR_CANCEL;
    case DATA: owes[item.entry] := ACK_AFTER_DATA;
    end;
  end;

  if Returned(drains, 2) then
    DrainHome();
  end;
end;

-- One clock cycle

procedure Cycle(drains: 0..CREDIT_CHOICES; choice: Choice);
var startMatch: MatchTable;
var offering: boolean;
var offered: Source;
var startRow: RowTable;
var startFree: EntryFlags;
var retiring: EntryFlags;
var hold: boolean;
var nextStage1: Stage;
var nextStage2: Stage;
var pendingJoin: Join;
var pointer: Row;
var counts: Counts;
begin
  Drain(drains);

  -- Decode the offer from the flops at the start of the cycle
  if choice.mode = 2 then
    watch := true;
    watched := choice.offer;
  end;
  offering := choice.mode != 0;
  if offering then
    offered := DeferredSource(choice.offer);
  else
    undefine offered;
  end;

  startMatch := match;
  startRow := row;
  startFree := free;
  counts.free := FreeCount();
  counts.snoop := snoopOut.count;
  counts.response := responseOut.count;
  counts.home := OthersOut();
  if FAULT = FAULT_GRANT_KEEPS_PLACE then
    counts.home := counts.home + GrantedUnsent();
  end;
  counts.reads := ReadsOut();
  counts.replay := replayQueue.count;
  counts.sendWaiting := exists e: EntryIndex do
                         match[e].valid & match[e].kind = WRITEBACK
                         & match[e].unsent & match[e].dataSeen
                         & !(stage2.valid & stage2.event.source = PARKED_SEND
                             & stage2.event.entry = e) end;
  counts.linkLines := linkLines.count;
  counts.unsent := grantCount;
  counts.grantedUnsent := GrantedUnsent();
  for e: EntryIndex do retiring[e] := false; end;

  -- S2, or the second cycle of a join
  hold := stage2.valid & stage2.joined & FAULT != FAULT_JOIN_LATE;
  pendingJoin := join;
  undefine join;
  join.valid := false;
  if stage2.valid then
    StageTwo(retiring);
  elsif !pendingJoin.valid then
    undefine lastWrite;
    lastWrite.valid := false;
  end;

  -- Write the old tail's next pointer
  if pendingJoin.valid then
    if FAULT = FAULT_JOIN_LATE & stage2.valid then
      row[pendingJoin.tail].nextValid := true;
      row[pendingJoin.tail].next := pendingJoin.entry;
    else
      undefine pointer;
      pointer.nextValid := true;
      pointer.next := pendingJoin.entry;
      WriteRow(pendingJoin.tail, MASK_NEXT, pointer);
    end;
  end;

  -- S1 moves on unless a join holds S2
  undefine nextStage2;
  nextStage2.valid := false;
  if hold then
    nextStage1 := stage1;
  else
    if stage1.valid then
      if FAULT = FAULT_RETIRE_MASK_ONLY | FAULT = FAULT_NO_RETIRE_MASK then
        StageOne(nextStage2, startMatch, startRow, startFree, retiring);
      else
        StageOne(nextStage2, match, startRow, startFree, retiring);
      end;
    end;
    undefine nextStage1;
    nextStage1.valid := false;
  end;

  -- S0 issues into an empty S1
  if !hold & !nextStage1.valid then
    StageZero(nextStage1, counts, offering, choice.offer, offered, choice.straying, choice.stray,
              choice.strayUpdate);
  end;

  -- Release the held offer once its read leaves the park
  if watch & nextStage1.valid & nextStage1.event.source = PARKED_READ
     & nextStage1.event.entry = watched then
    watch := false;
    undefine watched;
  end;

  PortCycle(LINE_GRANT_WAIT = 0 | Returned(drains, 2), LINE_GRANT_WAIT = 0 | Returned(drains, 1));

  stage1 := nextStage1;
  stage2 := nextStage2;
  if !stage1.valid then undefine stage1; stage1.valid := false; end;
  if !stage2.valid then undefine stage2; stage2.valid := false; end;
end;

-- A response that its entry does not expect, sent only while the entry is in none of S1 and
-- S2, so that its phase is still the same when the response reaches S2
function StrayFits(e: EntryIndex; update: UpdateKind): boolean;
begin
  if !match[e].valid | isundefined(row[e].phase)
     | (stage1.valid & !isundefined(stage1.event.entry) & stage1.event.entry = e)
     | (stage2.valid & stage2.event.entry = e) then
    return false;
  end;
  switch update
  case HOME_DATA_IN:
    return row[e].phase = READ_CHAINED | row[e].phase = READ_HELD | row[e].phase = READ_PARKED;
  case WB_DATA_IN, WB_CANCEL:
    return row[e].phase = WB_WAITING;
  else
    return false;
  end;
end;

-- Initial state

startstate "reset"
begin
  for e: EntryIndex do
    undefine match[e];
    match[e].valid := false;
    undefine row[e];
    free[e] := true;
    for h: Half do lineData[e][h] := false; end;
    readPending[e] := false;
    owes[e] := OWES_NOTHING;
    readDone[e] := false;
    for x: EntryIndex do older[e][x] := false; end;
  end;
  undefine stage1;
  stage1.valid := false;
  undefine stage2;
  stage2.valid := false;
  undefine join;
  join.valid := false;
  undefine lastWrite;
  lastWrite.valid := false;
  Empty(snoopQueue);
  Empty(requestQueue);
  Empty(updateQueue);
  Empty(dataInQueue);
  Empty(replayQueue);
  Empty(snoopOut);
  Empty(responseOut);
  Empty(homeOut);
  Empty(buffer);
  Empty(meshLines);
  Empty(linkLines);
  grantCount := 0;
  watch := false;
  undefine watched;
  meshReady := false;
  linkReady := false;
  undefine port;
  port.op := PORT_IDLE;
  for l: Line do
    window[l] := false;
    snoopsOpen[l] := 0;
  end;
end;

-- Cycles with what arrives in them

function NoOffer(): Choice;
var choice: Choice;
begin
  undefine choice;
  choice.mode := 0;
  choice.straying := false;
  return choice;
end;

function OfferTo(mode: 1..2; offer: EntryIndex): Choice;
var choice: Choice;
begin
  undefine choice;
  choice.mode := mode;
  choice.offer := offer;
  choice.straying := false;
  return choice;
end;

function SnoopCanArrive(l: Line): boolean;
begin
  return snoopQueue.count < SNOOP_QUEUE_DEPTH & !window[l]
         & snoopsOpen[l] < SNOOPS_PER_LINE & TotalSnoopsOpen() < SNOOPS_OPEN;
end;

procedure SnoopArrives(drains: 0..CREDIT_CHOICES; choice: Choice; l: Line);
var item: Item;
begin
  Cycle(drains, choice);
  undefine item;
  item.line := l;
  Push(snoopQueue, SNOOP_QUEUE_DEPTH, item);
  snoopsOpen[l] := snoopsOpen[l] + 1;
end;

function RequestCanArrive(k: Kind): boolean;
begin
  return k != SNOOP & requestQueue.count < REQUEST_QUEUE_DEPTH
         & (k != WRITEBACK | Open(WRITEBACK) < WRITEBACKS_OPEN)
         & (k != READ | Open(READ) < READS_OPEN);
end;

procedure RequestArrives(drains: 0..CREDIT_CHOICES; choice: Choice; k: Kind; l: Line);
var item: Item;
begin
  Cycle(drains, choice);
  undefine item;
  item.kind := k;
  item.line := l;
  Push(requestQueue, REQUEST_QUEUE_DEPTH, item);
end;

-- Arrivals by kind: line data, header updates and stray responses
function DataKind(d: 0..2): UpdateKind;
begin
  switch d
  case 0: return HOME_DATA_IN;
  case 1: return WB_DATA_IN;
  else return SNOOP_DATA_IN;
  end;
end;

function UpdateKindOf(v: 0..4): UpdateKind;
begin
  switch v
  case 0: return WB_CANCEL;
  case 1: return SNOOP_CLEAN;
  case 2: return SNOOP_DIRTY;
  case 3: return ACK;
  else return WB_CMP;
  end;
end;

function StrayKind(v: 0..2): UpdateKind;
begin
  switch v
  case 0: return HOME_DATA_IN;
  case 1: return WB_DATA_IN;
  else return WB_CANCEL;
  end;
end;

function DataCanArrive(e: EntryIndex; update: UpdateKind): boolean;
begin
  if buffer.count > 0 then
    return false;
  end;
  switch update
  case HOME_DATA_IN:
    return owes[e] = HOME_DATA & snoopsOpen[match[e].line] = 0;
  case WB_DATA_IN:
    return owes[e] = WB_DATA_OR_CANCEL;
  case SNOOP_DATA_IN:
    return owes[e] = SNOOP_ANSWER | owes[e] = SNOOP_DATA_OWED;
  else
    return false;
  end;
end;

procedure DataArrives(drains: 0..CREDIT_CHOICES; choice: Choice; e: EntryIndex;
                      update: UpdateKind);
var item: Item;
begin
  switch update
  case HOME_DATA_IN:
    window[match[e].line] := true;
    owes[e] := OWES_NOTHING;
  case WB_DATA_IN:
    owes[e] := OWES_NOTHING;
  else
    owes[e] := (owes[e] = SNOOP_ANSWER ? SNOOP_HEADER_OWED : OWES_NOTHING);
  end;
  undefine item;
  item.entry := e;
  item.update := update;
  Cycle(drains, choice);
  Push(buffer, 1, item);
end;

function UpdateCanArrive(e: EntryIndex; u: UpdateKind): boolean;
begin
  return updateQueue.count < UPDATE_QUEUE_DEPTH
         & ((u = WB_CANCEL & owes[e] = WB_DATA_OR_CANCEL)
            | (u = SNOOP_CLEAN & owes[e] = SNOOP_ANSWER)
            | (u = SNOOP_DIRTY & (owes[e] = SNOOP_ANSWER | owes[e] = SNOOP_HEADER_OWED))
            | (u = ACK & owes[e] = ACK_AFTER_DATA & readDone[e])
            | (u = WB_CMP & owes[e] = CMP_AFTER_DATA & readDone[e]));
end;

procedure UpdateArrives(drains: 0..CREDIT_CHOICES; choice: Choice; e: EntryIndex;
                        u: UpdateKind);
var item: Item;
begin
  if u = SNOOP_DIRTY & owes[e] = SNOOP_ANSWER then
    owes[e] := SNOOP_DATA_OWED;
  else
    owes[e] := OWES_NOTHING;
  end;
  undefine item;
  item.entry := e;
  item.update := u;
  Cycle(drains, choice);
  Push(updateQueue, UPDATE_QUEUE_DEPTH, item);
end;

-- The stray response is taken by S0 in this cycle or not at all
procedure StrayArrives(drains: 0..CREDIT_CHOICES; choice: Choice; e: EntryIndex;
                       u: UpdateKind);
var stray: Choice;
begin
  stray := choice;
  stray.straying := true;
  stray.stray := e;
  stray.strayUpdate := u;
  Cycle(drains, stray);
end;

-- The same arrivals follow twice, for a cycle without an offer and for each offer, so that a
-- cycle without an offer is not repeated for every entry

ruleset drains: 0..CREDIT_CHOICES do
  alias
    unoffered: Useful(drains) & Unoffered()
  do

  rule "cycle"
    unoffered
  ==>
  begin
    Cycle(drains, NoOffer());
  end;

  ruleset l: Line do
    rule "cycle, snoop arrives"
      unoffered & SnoopCanArrive(l)
    ==>
    begin
      SnoopArrives(drains, NoOffer(), l);
    end;

    ruleset k: Kind do
      rule "cycle, local request arrives"
        unoffered & RequestCanArrive(k)
      ==>
      begin
        RequestArrives(drains, NoOffer(), k, l);
      end;
    end;
  end;

  ruleset e: EntryIndex do
    ruleset d: 0..2 do
      rule "cycle, line data arrives"
        unoffered & DataCanArrive(e, DataKind(d))
      ==>
      begin
        DataArrives(drains, NoOffer(), e, DataKind(d));
      end;
    end;

    ruleset v: 0..4 do
      rule "cycle, update arrives"
        unoffered & UpdateCanArrive(e, UpdateKindOf(v))
      ==>
      begin
        UpdateArrives(drains, NoOffer(), e, UpdateKindOf(v));
      end;
    end;

    ruleset v: 0..2 do
      rule "cycle, stray response arrives"
        unoffered & STRAY_RESPONSES = 1 & StrayFits(e, StrayKind(v))
      ==>
      begin
        StrayArrives(drains, NoOffer(), e, StrayKind(v));
      end;
    end;
  end;

  end;
end;

ruleset drains: 0..CREDIT_CHOICES do
ruleset mode: 1..1+WATCHDOG do
ruleset offer: EntryIndex do
  alias
    offered: Useful(drains) & Offerable(mode, offer)
  do

  rule "cycle"
    offered
  ==>
  begin
    Cycle(drains, OfferTo(mode, offer));
  end;

  ruleset l: Line do
    rule "cycle, snoop arrives"
      offered & SnoopCanArrive(l)
    ==>
    begin
      SnoopArrives(drains, OfferTo(mode, offer), l);
    end;

    ruleset k: Kind do
      rule "cycle, local request arrives"
        offered & RequestCanArrive(k)
      ==>
      begin
        RequestArrives(drains, OfferTo(mode, offer), k, l);
      end;
    end;
  end;

  ruleset e: EntryIndex do
    ruleset d: 0..2 do
      rule "cycle, line data arrives"
        offered & DataCanArrive(e, DataKind(d))
      ==>
      begin
        DataArrives(drains, OfferTo(mode, offer), e, DataKind(d));
      end;
    end;

    ruleset v: 0..4 do
      rule "cycle, update arrives"
        offered & UpdateCanArrive(e, UpdateKindOf(v))
      ==>
      begin
        UpdateArrives(drains, OfferTo(mode, offer), e, UpdateKindOf(v));
      end;
    end;

    ruleset v: 0..2 do
      rule "cycle, stray response arrives"
        offered & STRAY_RESPONSES = 1 & StrayFits(e, StrayKind(v))
      ==>
      begin
        StrayArrives(drains, OfferTo(mode, offer), e, StrayKind(v));
      end;
    end;
  end;

  end;
end;
end;
end;

-- Chains

function PhaseIs(e: EntryIndex; phase: Phase): boolean;
begin
  return match[e].valid & !isundefined(row[e].phase) & row[e].phase = phase;
end;

function Waits(e: EntryIndex; source: Source): boolean;
begin
  return (stage1.valid & stage1.event.source = source & stage1.event.entry = e)
         | (stage2.valid & stage2.event.source = source & stage2.event.entry = e);
end;

invariant "one sent read per line"
  forall l: Line do
    forall a: EntryIndex do forall b: EntryIndex do
      (a != b & match[a].valid & match[b].valid
       & match[a].kind = READ & match[b].kind = READ
       & match[a].line = l & match[b].line = l
       & !isundefined(row[a].phase) & !isundefined(row[b].phase))
      ->
      !((row[a].phase = READ_SENT | row[a].phase = READ_DELIVERED)
        & (row[b].phase = READ_SENT | row[b].phase = READ_DELIVERED))
    end end
  end;

invariant "no chained entry is orphaned"
  forall e: EntryIndex do
    (match[e].valid & !isundefined(row[e].phase)
     & (row[e].phase = READ_CHAINED | row[e].phase = SNOOP_CHAINED))
    ->
    ((exists x: EntryIndex do
        match[x].valid & !isundefined(row[x].nextValid)
        & row[x].nextValid & row[x].next = e end)
     | (join.valid & join.entry = e)
     | InQueue(replayQueue, e)
     | (stage1.valid & stage1.event.source = REPLAY & stage1.event.entry = e)
     | (stage2.valid & stage2.event.source = REPLAY & stage2.event.entry = e))
  end;

invariant "no held entry is orphaned"
  forall e: EntryIndex do
    (match[e].valid & !isundefined(row[e].phase)
     & (row[e].phase = READ_HELD | row[e].phase = SNOOP_HELD))
    ->
    ((match[e].held
      & exists w: EntryIndex do
          match[w].valid & match[w].kind = WRITEBACK & match[w].line = match[e].line
          & match[w].unsent & match[w].holding end)
     | InQueue(replayQueue, e)
     | (stage1.valid & stage1.event.source = REPLAY & stage1.event.entry = e)
     | (stage2.valid & stage2.event.source = REPLAY & stage2.event.entry = e))
  end;

invariant "no deferred entry is orphaned"
  forall e: EntryIndex do
    (PhaseIs(e, READ_PARKED) -> match[e].unsent | Waits(e, PARKED_READ))
    & (PhaseIs(e, WB_PARKED) -> (match[e].unsent & match[e].dataSeen) | Waits(e, PARKED_SEND))
    & (PhaseIs(e, WB_WAITING) -> match[e].waiting | Waits(e, HELD_GRANT))
  end;

invariant "a free entry has no line-data read outstanding"
  forall e: EntryIndex do free[e] -> !readPending[e] end;

-- Progress

liveness "the bank drains"
  forall e: EntryIndex do free[e] end
  & !stage1.valid & !stage2.valid & !join.valid
  & snoopQueue.count = 0 & requestQueue.count = 0 & updateQueue.count = 0
  & dataInQueue.count = 0 & replayQueue.count = 0;

-- Cases that must be reached

-- A join needs two reads or two snoops of one line
cover "join followed at once by an update to the old tail"
  (READS_OPEN < 2 & SNOOPS_PER_LINE < 2)
  | join.valid & stage1.valid & stage1.event.source = UPDATE
  & stage1.event.entry = join.tail;

cover "held read"
  exists e: EntryIndex do match[e].valid & match[e].kind = READ & match[e].held end;

-- A run without snoops counts the snoop cases as reached
cover "one entry free and two new transactions back to back"
  SNOOPS_OPEN = 0
  | (FreeCount() = 1 & stage1.valid & stage1.event.claimEntry
     & (snoopQueue.count > 0 | requestQueue.count > 0));

cover "dirty snoop retired before its data is read"
  SNOOPS_OPEN = 0
  | exists e: EntryIndex do !match[e].valid & !free[e] & readPending[e] end;

cover "held snoop response"
  SNOOPS_OPEN = 0
  | exists e: EntryIndex do match[e].valid & match[e].kind = SNOOP & match[e].held end;

cover "held read and held snoop response of one line"
  SNOOPS_OPEN = 0
  | exists r: EntryIndex do exists s: EntryIndex do
      match[r].valid & match[r].kind = READ & match[r].held
      & match[s].valid & match[s].kind = SNOOP & match[s].held
      & match[r].line = match[s].line end end;

cover "snoop takes the reserve behind two reads of its line"
  SNOOPS_OPEN = 0 | READS_OPEN < 2
  | exists s: EntryIndex do
      match[s].valid & match[s].kind = SNOOP
      & forall x: EntryIndex do x = s | (match[x].valid & match[x].kind = READ
                                          & match[x].line = match[s].line) end
    end;

-- The read limit binds only with more home slots than read slots, so a run
-- with HOME_SLOTS at HOME_READ_SLOTS counts these two as reached
-- A read parks only behind a read of another line
cover "read parked while a non-read place is free"
  LINES = 1 | READS_OPEN < 2
  | OthersOut() < OTHER_SLOTS
  & exists e: EntryIndex do match[e].valid & PhaseIs(e, READ_PARKED) end;

cover "writeback or snoop response sent behind a read"
  HOME_SLOTS <= HOME_READ_SLOTS
  | (homeOut.count > 1 & homeOut.item[0].op = HOME_READ
     & (homeOut.item[1].op = HOME_WB | homeOut.item[1].op = HOME_RESPONSE));

-- A writeback is held only behind another one
cover "writeback held without a grant"
  WRITEBACKS_OPEN < 2
  | exists e: EntryIndex do PhaseIs(e, WB_WAITING) end;

-- The link line is a dirty snoop response's, since two open entries are taken by writebacks
cover "writeback held while a link line waits and no send is parked"
  SNOOPS_OPEN = 0 | WRITEBACKS_OPEN < 2
  | (linkLines.count > 0
     & !(exists w: EntryIndex do PhaseIs(w, WB_PARKED) end)
     & exists e: EntryIndex do PhaseIs(e, WB_WAITING) end);

cover "deferred entry leaves while another waits"
  WRITEBACKS_OPEN < 2
  | stage1.valid
  & (stage1.event.source = PARKED_READ | stage1.event.source = PARKED_SEND
     | stage1.event.source = HELD_GRANT)
  & exists e: EntryIndex do e != stage1.event.entry & Deferred(match[e]) end;

cover "read held by a parked writeback"
  exists r: EntryIndex do exists w: EntryIndex do
    PhaseIs(r, READ_HELD) & PhaseIs(w, WB_PARKED) & match[r].line = match[w].line end end;

-- A parked read needs two lines and two reads, and a held grant two open writebacks
cover "read data flagged for a parked read"
  STRAY_RESPONSES = 0 | LINES = 1 | READS_OPEN < 2
  | (stage2.valid & stage2.event.flagged & stage2.event.update = HOME_DATA_IN
     & PhaseIs(stage2.event.entry, READ_PARKED));

cover "read data flagged for a released read"
  STRAY_RESPONSES = 0
  | (stage2.valid & stage2.event.flagged & stage2.event.update = HOME_DATA_IN
     & PhaseIs(stage2.event.entry, READ_HELD) & !match[stage2.event.entry].held);

cover "writeback data or cancel flagged for a held grant"
  STRAY_RESPONSES = 0 | WRITEBACKS_OPEN < 2
  | (stage2.valid & stage2.event.flagged & PhaseIs(stage2.event.entry, WB_WAITING));

-- Three reads of one line need three entries open to local requests
cover "chain of three reads"
  READS_OPEN < 3 | ENTRIES - SNOOP_RESERVE < 3
  | exists a: EntryIndex do exists b: EntryIndex do exists c: EntryIndex do
      a != b & b != c & a != c
      & match[a].valid & match[a].kind = READ
      & match[b].valid & match[b].kind = READ & match[b].line = match[a].line
      & match[c].valid & match[c].kind = READ & match[c].line = match[a].line end end end;

cover "offer held on a parked read"
  WATCHDOG = 0 | LINES = 1 | READS_OPEN < 2 | watch;

-- Another entry can wait beside a parked read only with three entries open to local requests
cover "offer held on a parked read while another entry waits"
  WATCHDOG = 0 | LINES = 1 | READS_OPEN < 2 | ENTRIES - SNOOP_RESERVE < 3
  | (watch & exists e: EntryIndex do e != watched & Deferred(match[e]) end);
