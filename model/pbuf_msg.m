-- Messages between queue manager, allocator and one bank

const
  DEFER_DEPTH: 2;
  FIFO_DEPTH: 2;
  READS: 2;
  CHANNEL: DEFER_DEPTH + READS + 1;
  OLD: DEFER_DEPTH + 3;

  -- Seeded fault, 0 for none: 1 one grant too many, 2 arriving write ahead
  -- of the deferred ones, 3 oldest match, 4 read after the row is offered
  -- again, 5 grant without pop, 6 offer before the handle returns, 7 offer
  -- only after a read while cells may be dropped
  BROKEN: 0;

type
  age_t: 0..OLD;
  depth_t: 0..DEFER_DEPTH;
  fill_t: 0..FIFO_DEPTH;
  channel_count_t: 0..CHANNEL;

  -- One watched row and any number of other rows, as in the pipeline model.
  -- A watched cell's data is its age: 0 for the row's newest cell, one more
  -- each time the row is offered again.
  message_t: enum { CELL, READ };

  slot_t: record
    kind: message_t;
    watched: boolean;
    age: age_t;
  end;

  entry_t: record
    watched: boolean;
    age: age_t;
  end;

  -- queue manager's view of the watched row
  holder_t: enum { QM_FREE, QM_OFFERED, QM_GRANTED, QM_HELD, QM_DROPPED };

var
  holder: holder_t;
  was_read: boolean;
  stale: boolean;
  handle: boolean;

  fifo_count: fill_t;
  fifo: array [0..FIFO_DEPTH-1] of boolean;

  -- Grants and reads reach the bank in the order they were sent, because a
  -- read can only name a handle that has left, and the read path is longer.
  channel_count: channel_count_t;
  channel: array [0..CHANNEL-1] of slot_t;

  queue_count: depth_t;
  queue: array [0..DEFER_DEPTH-1] of entry_t;
  sram: age_t;

function older(age: age_t): age_t;
begin
  return age = OLD ? OLD : age + 1;
end;

function cells_pending(): 0..CHANNEL + DEFER_DEPTH;
var n: 0..CHANNEL + DEFER_DEPTH;
begin
  n := queue_count;
  for i: 0..CHANNEL-1 do
    if i < channel_count & channel[i].kind = CELL then
      n := n + 1;
    end;
  end;
  return n;
end;

function reads_pending(): 0..CHANNEL;
var n: 0..CHANNEL;
begin
  n := 0;
  for i: 0..CHANNEL-1 do
    if i < channel_count & channel[i].kind = READ then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_fifo(): 0..FIFO_DEPTH;
var n: 0..FIFO_DEPTH;
begin
  n := 0;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo_count & fifo[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

function watched_deferred(): 0..DEFER_DEPTH;
var n: 0..DEFER_DEPTH;
begin
  n := 0;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue_count & queue[i].watched then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Owners of the watched row: free list, a cell on its way, or the SRAM
function owners(): 0..9;
var n: 0..9;
begin
  n := in_fifo();
  if holder = QM_FREE then n := n + 1; end;
  if sram = 0 then n := n + 1; end;
  for i: 0..CHANNEL-1 do
    if i < channel_count & channel[i].kind = CELL & channel[i].watched & channel[i].age = 0 then
      n := n + 1;
    end;
  end;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue_count & queue[i].watched & queue[i].age = 0 then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure send(kind: message_t; watched: boolean; age: age_t);
begin
  channel[channel_count].kind := kind;
  channel[channel_count].watched := watched;
  if watched then
    channel[channel_count].age := age;
  else
    undefine channel[channel_count].age;
  end;
  channel_count := channel_count + 1;
end;

procedure receive();
begin
  for i: 0..CHANNEL-1 do
    if i + 1 < channel_count then
      channel[i] := channel[i+1];
    end;
  end;
  channel_count := channel_count - 1;
  undefine channel[channel_count];
end;

procedure write_sram(watched: boolean; age: age_t);
begin
  if watched then
    if age >= sram then
      error "order: an SRAM write overtakes a newer cell of its row";
    end;
    sram := age;
  end;
end;

-- Every copy of the watched row, and every read of it, gets one older
procedure age_watched();
begin
  for i: 0..CHANNEL-1 do
    if i < channel_count & channel[i].watched then
      channel[i].age := older(channel[i].age);
    end;
  end;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue_count & queue[i].watched then
      queue[i].age := older(queue[i].age);
    end;
  end;
  sram := older(sram);
end;

procedure offer(watched: boolean);
begin
  if watched & in_fifo() > 0 then
    error "ownership: row offered while on the free list";
  end;
  fifo[fifo_count] := watched;
  fifo_count := fifo_count + 1;
end;

startstate
begin
  holder := QM_FREE;
  was_read := false;
  stale := false;
  handle := false;
  fifo_count := 0;
  undefine fifo;
  channel_count := 0;
  undefine channel;
  queue_count := 0;
  undefine queue;
  sram := OLD;
end;

-- queue manager

rule "offer watched row"
  fifo_count < FIFO_DEPTH
  & (holder = QM_FREE
     | (holder = QM_HELD & (BROKEN != 7 | was_read))
     | (holder = QM_DROPPED & BROKEN != 7)
     | (holder = QM_GRANTED & BROKEN = 6))
==>
begin
  stale := BROKEN = 4 & holder = QM_HELD;
  offer(true);
  holder := QM_OFFERED;
  age_watched();
end;

rule "offer other row"
  fifo_count < FIFO_DEPTH
==>
begin
  offer(false);
end;

rule "handle"
  handle
==>
begin
  if holder != QM_GRANTED then
    error "handle for a row that is not in flight";
  end;
  handle := false;
  holder := QM_HELD;
  was_read := false;
  stale := false;
end;

rule "read watched row"
  reads_pending() < READS & holder = QM_HELD
==>
begin
  send(READ, true, 0);
  was_read := BROKEN = 7;
end;

rule "read watched row after offering it again"
  BROKEN = 4 & reads_pending() < READS & stale
==>
begin
  send(READ, true, 1);
end;

rule "read other row"
  reads_pending() < READS
==>
begin
  send(READ, false, 0);
end;

rule "drop watched cell"
  holder = QM_HELD
==>
begin
  holder := QM_DROPPED;
end;

-- allocator

rule "write grant"
  fifo_count > 0
  & (BROKEN = 1 ? cells_pending() <= DEFER_DEPTH : cells_pending() < DEFER_DEPTH)
==>
var watched: boolean;
begin
  watched := fifo[0];
  if watched then
    if holder != QM_OFFERED then
      error "ownership: granted row is not on the free list";
    end;
    holder := QM_GRANTED;
    handle := true;
  end;
  send(CELL, watched, 0);

  if BROKEN != 5 | fifo_count = 1 then
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < fifo_count then
        fifo[i] := fifo[i+1];
      end;
    end;
    fifo_count := fifo_count - 1;
    undefine fifo[fifo_count];
  end;
end;

-- bank

rule "arrival written"
  channel_count > 0 & channel[0].kind = CELL & (queue_count = 0 | BROKEN = 2)
==>
begin
  write_sram(channel[0].watched, channel[0].age);
  receive();
end;

rule "arrival deferred"
  channel_count > 0 & channel[0].kind = CELL
==>
begin
  if queue_count = DEFER_DEPTH then
    error "deferral queue overflow";
  end;
  queue[queue_count].watched := channel[0].watched;
  if channel[0].watched then
    queue[queue_count].age := channel[0].age;
  end;
  queue_count := queue_count + 1;
  receive();
end;

rule "drain"
  queue_count > 0
==>
begin
  write_sram(queue[0].watched, queue[0].age);
  for i: 0..DEFER_DEPTH-1 do
    if i + 1 < queue_count then
      queue[i] := queue[i+1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

rule "read"
  channel_count > 0 & channel[0].kind = READ & (!channel[0].watched | watched_deferred() = 0)
==>
begin
  if channel[0].watched & sram != channel[0].age then
    error "data: a read returns a cell other than the one its handle names";
  end;
  receive();
end;

-- Pending-write table: the newest deferred entry of the row
rule "forward"
  channel_count > 0 & channel[0].kind = READ & channel[0].watched & watched_deferred() > 0
==>
var data: age_t;
begin
  if BROKEN = 3 then
    for i := DEFER_DEPTH-1 to 0 by -1 do
      if i < queue_count & queue[i].watched then
        data := queue[i].age;
      end;
    end;
  else
    for i := 0 to DEFER_DEPTH-1 do
      if i < queue_count & queue[i].watched then
        data := queue[i].age;
      end;
    end;
  end;
  if data != channel[0].age then
    error "data: a read returns a cell other than the one its handle names";
  end;
  receive();
end;

invariant "ownership: one owner for the watched row"
  owners() = 1;

invariant "ages stay below saturation"
  (forall i: 0..CHANNEL-1 do
     (i < channel_count & channel[i].watched) -> channel[i].age < OLD
   endforall)
  & (forall i: 0..DEFER_DEPTH-1 do
       (i < queue_count & queue[i].watched) -> queue[i].age < OLD
     endforall);

liveness "the watched row can always return to the free list"
  holder = QM_FREE | holder = QM_OFFERED;

cover "a watched read is forwarded from the deferral queue"
  BROKEN != 0 | channel_count > 0 & channel[0].kind = READ & channel[0].watched & watched_deferred() > 0;

cover "two cells of the watched row are deferred"
  BROKEN != 0 | DEFER_DEPTH = 1 | watched_deferred() = 2;

cover "a stale write of the watched row waits while the row is free"
  BROKEN != 0 | holder = QM_OFFERED & watched_deferred() > 0;

cover "the deferral queue is full"
  BROKEN != 0 | queue_count = DEFER_DEPTH;
