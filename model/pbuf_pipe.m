-- One bank group of the allocator and bank tile, cycle by cycle

const
  DEFER_DEPTH: 2;
  BANKS: 2;
  PORTS: 2;
  FIFO_DEPTH: 2;
  OLD: DEFER_DEPTH + 3;

  -- Seeded fault, 0 for none: 1 occupancy bound loosened by one, 2 arriving
  -- write ahead of the oldest deferred one, 3 row credit without the next
  -- cycle's reservation, 4 ready given to the owner of the cycle before,
  -- 5 oldest match, 6 occupancy model drains on read edges, 7 free-row
  -- ready never set again once low
  BROKEN: 0;

type
  bank_t: 0..BANKS-1;
  port_t: scalarset(PORTS);
  age_t: 0..OLD;
  depth_t: 0..DEFER_DEPTH;
  level_t: 0..DEFER_DEPTH+3;
  sum_t: 0..DEFER_DEPTH+6;
  fill_t: 0..FIFO_DEPTH;
  credit_t: -2..FIFO_DEPTH+1;
  bit_t: 0..1;

  -- The queue manager offers, and reads, one watched row of bank 0 and any
  -- number of other rows. Other rows carry no identity: by symmetry a fault
  -- on any row shows up on the watched one. Bank 1 is never read, so only
  -- its free rows limit it.
  choice_t: enum { NONE, OTHER, WATCHED };

  -- The data of a watched cell is its age: 0 for the row's newest cell,
  -- one more each time the row is offered again. OLD saturates.
  cell_t: record
    valid: boolean;
    bank: bank_t;
    watched: boolean;
    age: age_t;
  end;

  entry_t: record
    watched: boolean;
    age: age_t;
  end;

  queue_t: record
    count: depth_t;
    entry: array [0..DEFER_DEPTH-1] of entry_t;
  end;

  fifo_t: record
    count: fill_t;
    watched: array [0..FIFO_DEPTH-1] of boolean;
  end;

  read_t: record
    valid: boolean;
    watched: boolean;
    age: age_t;
  end;

  reservation_t: record
    valid: boolean;
    bank: bank_t;
  end;

  accept_t: record
    valid: boolean;
    port: port_t;
  end;

  holder_t: enum { QM_FREE, QM_BLOCK, QM_HELD };

var
  -- allocator, with the group's owner in this cycle and the next
  owner: array [0..1] of port_t;
  ready: array [port_t] of boolean;
  accepted: accept_t;
  reserved: reservation_t;
  reserved_next: reservation_t;
  fifo: array [bank_t] of fifo_t;
  free_ready: array [bank_t] of boolean;
  occupancy: array [bank_t] of level_t;
  predicted: array [bank_t] of array [0..1] of level_t;
  eligible: array [bank_t] of boolean;

  -- write path
  launch: cell_t;
  station: cell_t;
  arrival: cell_t;

  -- read path
  read_input: array [bank_t] of read_t;
  read_station: array [bank_t] of read_t;
  read_bank: array [bank_t] of read_t;

  -- bank tile, and the SRAM row of the watched cells
  queue: array [bank_t] of queue_t;
  sram: age_t;

  -- queue manager, for the watched row
  holder: holder_t;

function bit(value: boolean): bit_t;
begin
  return value ? 1 : 0;
end;

function pick_choice(b: bank_t; choice0: choice_t; choice1: boolean): choice_t;
begin
  if b = 0 then
    return choice0;
  end;
  return choice1 ? OTHER : NONE;
end;

function older(age: age_t): age_t;
begin
  return age = OLD ? OLD : age + 1;
end;

function is_watched(cell: cell_t): boolean;
begin
  return cell.valid & cell.watched;
end;

-- Deferral queue after one SRAM edge
function next_level(level: level_t; read: boolean; write: boolean): level_t;
begin
  if BROKEN = 2 then
    if read then
      return level + bit(write);
    elsif write then
      return level;
    elsif level > 0 then
      return level - 1;
    else
      return 0;
    end;
  end;
  if read then
    return level + bit(write);
  elsif level > 0 then
    return level - 1 + bit(write);
  else
    return 0;
  end;
end;

-- Occupancy model: Q(c+3) from the counter, which holds Q(c+2)
function model_level(b: bank_t): level_t;
var read: boolean;
begin
  read := read_input[b].valid;
  if BROKEN = 6 then
    read := false;
  end;
  return next_level(occupancy[b], read, launch.valid & launch.bank = b);
end;

function grant_now(b: bank_t): bit_t;
begin
  return bit(accepted.valid & reserved.valid & reserved.bank = b);
end;

function grant_next(b: bank_t): bit_t;
begin
  return bit(reserved_next.valid & reserved_next.bank = b);
end;

function sure(b: bank_t): boolean;
var bound: sum_t;
var credit: credit_t;
begin
  bound := model_level(b) + grant_now(b) + grant_next(b);
  credit := fifo[b].count - grant_now(b) - grant_next(b);
  if BROKEN = 3 then
    credit := fifo[b].count - grant_now(b);
  end;
  if BROKEN = 1 then
    return bound <= DEFER_DEPTH & credit >= 1;
  else
    return bound < DEFER_DEPTH & credit >= 1;
  end;
end;

function any_sure(): boolean;
begin
  return exists b: bank_t do eligible[b] endexists;
end;

-- Kept in the state only to make the rule guard cheap
procedure refresh();
begin
  for b: bank_t do
    eligible[b] := sure(b);
  end;
end;

function any_ready(): boolean;
begin
  return exists p: port_t do ready[p] endexists;
end;

function offerable(b: bank_t; choice: choice_t): boolean;
begin
  if choice = NONE then
    return true;
  elsif !free_ready[b] then
    return false;
  elsif choice = WATCHED then
    return b = 0 & holder != QM_BLOCK;
  else
    return true;
  end;
end;

-- The newest watched cell granted so far, which a read taken now must return
function newest(): age_t;
var age: age_t;
begin
  age := sram;
  if is_watched(arrival) & arrival.age < age then age := arrival.age; end;
  if is_watched(station) & station.age < age then age := station.age; end;
  if is_watched(launch) & launch.age < age then age := launch.age; end;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue[0].count & queue[0].entry[i].watched & queue[0].entry[i].age < age then
      age := queue[0].entry[i].age;
    end;
  end;
  return age;
end;

-- Owners of the watched row: free list, a cell on its way, or the SRAM
function watched_deferred(): 0..DEFER_DEPTH;
var n: 0..DEFER_DEPTH;
begin
  n := 0;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue[0].count & queue[0].entry[i].watched then
      n := n + 1;
    end;
  end;
  return n;
end;

function owners(): 0..9;
var n: 0..9;
begin
  n := bit(holder = QM_FREE) + bit(sram = 0);
  if is_watched(launch) & launch.age = 0 then n := n + 1; end;
  if is_watched(station) & station.age = 0 then n := n + 1; end;
  if is_watched(arrival) & arrival.age = 0 then n := n + 1; end;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue[0].count & queue[0].entry[i].watched & queue[0].entry[i].age = 0 then
      n := n + 1;
    end;
  end;
  for i: 0..FIFO_DEPTH-1 do
    if i < fifo[0].count & fifo[0].watched[i] then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The watched row is offered again: every copy of it gets one older
procedure age_watched();
begin
  if is_watched(launch) then launch.age := older(launch.age); end;
  if is_watched(station) then station.age := older(station.age); end;
  if is_watched(arrival) then arrival.age := older(arrival.age); end;
  for i: 0..DEFER_DEPTH-1 do
    if i < queue[0].count & queue[0].entry[i].watched then
      queue[0].entry[i].age := older(queue[0].entry[i].age);
    end;
  end;
  if read_input[0].valid & read_input[0].watched then
    read_input[0].age := older(read_input[0].age);
  end;
  if read_station[0].valid & read_station[0].watched then
    read_station[0].age := older(read_station[0].age);
  end;
  if read_bank[0].valid & read_bank[0].watched then
    read_bank[0].age := older(read_bank[0].age);
  end;
  sram := older(sram);
end;

procedure clear_cell(var cell: cell_t);
begin
  cell.valid := false;
  undefine cell.bank;
  undefine cell.watched;
  undefine cell.age;
end;

procedure set_read(var read: read_t; choice: choice_t; expected: age_t);
begin
  read.valid := choice != NONE;
  if choice = WATCHED then
    read.watched := true;
    read.age := expected;
  elsif choice = OTHER then
    read.watched := false;
    undefine read.age;
  else
    undefine read.watched;
    undefine read.age;
  end;
end;

procedure write_sram(cell: entry_t);
begin
  if cell.watched then
    if cell.age >= sram then
      error "order: an SRAM write overtakes a newer cell of its row";
    end;
    sram := cell.age;
  end;
end;

procedure push(b: bank_t; cell: cell_t);
begin
  if queue[b].count = DEFER_DEPTH then
    error "deferral queue overflow";
  end;
  queue[b].entry[queue[b].count].watched := cell.watched;
  if cell.watched then
    queue[b].entry[queue[b].count].age := cell.age;
  end;
  queue[b].count := queue[b].count + 1;
end;

procedure pop(b: bank_t);
begin
  for i: 0..DEFER_DEPTH-1 do
    if i + 1 < queue[b].count then
      queue[b].entry[i] := queue[b].entry[i+1];
    end;
  end;
  queue[b].count := queue[b].count - 1;
  undefine queue[b].entry[queue[b].count];
end;

-- Pending-write table: the newest deferred entry of the row, else the SRAM
function read_data(): age_t;
var data: age_t;
begin
  data := sram;
  if BROKEN = 5 then
    for i := DEFER_DEPTH-1 to 0 by -1 do
      if i < queue[0].count & queue[0].entry[i].watched then
        data := queue[0].entry[i].age;
      end;
    end;
  else
    for i := 0 to DEFER_DEPTH-1 do
      if i < queue[0].count & queue[0].entry[i].watched then
        data := queue[0].entry[i].age;
      end;
    end;
  end;
  return data;
end;

-- SRAM edge of one bank: read, else oldest deferred write, else arriving write
procedure bank_edge(b: bank_t);
var write: boolean;
var cell: entry_t;
begin
  write := arrival.valid & arrival.bank = b;
  if write then
    cell.watched := arrival.watched;
    if arrival.watched then
      cell.age := arrival.age;
    else
      undefine cell.age;
    end;
  end;
  if read_bank[b].valid then
    if read_bank[b].watched & read_data() != read_bank[b].age then
      error "data: a read returns a cell other than the one its handle names";
    end;
    if write then
      push(b, arrival);
    end;
  elsif BROKEN = 2 & write then
    write_sram(cell);
  elsif queue[b].count > 0 then
    write_sram(queue[b].entry[0]);
    pop(b);
    if write then
      push(b, arrival);
    end;
  elsif write then
    write_sram(cell);
  end;
end;

startstate
begin
  for p: port_t do
    ready[p] := false;
    owner[0] := p;
    owner[1] := p;
  end;
  accepted.valid := false;
  undefine accepted.port;
  reserved.valid := false;
  undefine reserved.bank;
  reserved_next.valid := false;
  undefine reserved_next.bank;
  clear_cell(launch);
  clear_cell(station);
  clear_cell(arrival);
  for b: bank_t do
    fifo[b].count := 0;
    undefine fifo[b].watched;
    free_ready[b] := true;
    occupancy[b] := 0;
    predicted[b][0] := 0;
    predicted[b][1] := 0;
    set_read(read_input[b], NONE, 0);
    set_read(read_station[b], NONE, 0);
    set_read(read_bank[b], NONE, 0);
    queue[b].count := 0;
    undefine queue[b].entry;
  end;
  sram := OLD;
  holder := QM_FREE;
  refresh();
end;

ruleset next_owner: port_t; send: boolean; pick: bank_t;
        offer0: choice_t; offer1: boolean; read0: choice_t do
  rule "clock"
    offerable(0, offer0) & (offer1 -> free_ready[1])
    & (send -> any_ready())
    & (any_sure() ? eligible[pick] : pick = 0)
  ==>
  var grant: cell_t;
  var level: array [bank_t] of level_t;
  var refill: array [bank_t] of boolean;
  var choice: reservation_t;
  var taken: 0..PORTS;
  var taker: port_t;
  var offer: choice_t;
  var expected: age_t;
  begin
    expected := newest();

    -- grant of the cell accepted at the last edge
    clear_cell(grant);
    if accepted.valid then
      if owner[0] != accepted.port then
        error "accepted cell on a group its port does not own";
      end;
      if !reserved.valid then
        error "accepted cell without a reserved bank";
      end;
      if fifo[reserved.bank].count = 0 then
        error "accepted cell without a free row";
      end;
      grant.valid := true;
      grant.bank := reserved.bank;
      grant.watched := fifo[reserved.bank].watched[0];
      if grant.watched then
        grant.age := 0;
        if holder != QM_BLOCK then
          error "ownership: granted row is not on the free list";
        end;
      end;
    end;

    -- reservation for two cycles ahead, occupancy and refill
    choice.valid := any_sure();
    if choice.valid then
      choice.bank := pick;
    else
      undefine choice.bank;
    end;
    for b: bank_t do
      level[b] := model_level(b);
      refill[b] := fifo[b].count - grant_now(b) + bit(free_ready[b]) < FIFO_DEPTH;
      if BROKEN = 7 then
        refill[b] := refill[b] & free_ready[b];
      end;
    end;

    -- SRAM edge
    for b: bank_t do
      bank_edge(b);
    end;

    -- write pipeline, the handle leaves with the station load
    arrival := station;
    station := launch;
    launch := grant;
    if is_watched(station) then
      if holder != QM_BLOCK then
        error "ownership: handle for a row the block does not hold";
      end;
      holder := QM_HELD;
    end;

    -- read pipeline
    for b: bank_t do
      read_bank[b] := read_station[b];
      read_station[b] := read_input[b];
      set_read(read_input[b], pick_choice(b, read0, false), expected);
    end;

    -- free-row FIFOs
    if grant.valid then
      for i: 0..FIFO_DEPTH-1 do
        if i + 1 < fifo[grant.bank].count then
          fifo[grant.bank].watched[i] := fifo[grant.bank].watched[i+1];
        end;
      end;
      fifo[grant.bank].count := fifo[grant.bank].count - 1;
      undefine fifo[grant.bank].watched[fifo[grant.bank].count];
    end;
    for b: bank_t do
      offer := pick_choice(b, offer0, offer1);
      if offer != NONE then
        if fifo[b].count = FIFO_DEPTH then
          error "free-row FIFO overflow";
        end;
        fifo[b].watched[fifo[b].count] := offer = WATCHED;
        fifo[b].count := fifo[b].count + 1;
        if offer = WATCHED then
          holder := QM_BLOCK;
          age_watched();
        end;
      end;
    end;

    -- allocator registers
    for b: bank_t do
      predicted[b][0] := predicted[b][1];
      predicted[b][1] := occupancy[b];
      occupancy[b] := level[b];
      free_ready[b] := refill[b];
    end;

    taken := 0;
    for p: port_t do
      if ready[p] & send then
        taken := taken + 1;
        taker := p;
      end;
    end;
    if taken > 1 then
      error "two ports accepted on one group";
    end;
    accepted.valid := taken = 1;
    if taken = 1 then
      accepted.port := taker;
    else
      undefine accepted.port;
    end;

    reserved := reserved_next;
    reserved_next := choice;
    for p: port_t do
      if BROKEN = 4 then
        ready[p] := choice.valid & owner[1] = p;
      else
        ready[p] := choice.valid & next_owner = p;
      end;
    end;
    owner[0] := owner[1];
    owner[1] := next_owner;
    refresh();
  end;
end;

invariant "occupancy model equals the deferral queue"
  forall b: bank_t do predicted[b][0] = queue[b].count endforall;

invariant "ownership: one owner for the watched row"
  owners() = 1;

invariant "ages stay below saturation"
  (is_watched(launch) -> launch.age < OLD)
  & (is_watched(station) -> station.age < OLD)
  & (is_watched(arrival) -> arrival.age < OLD)
  & (forall i: 0..DEFER_DEPTH-1 do
       (i < queue[0].count & queue[0].entry[i].watched) -> queue[0].entry[i].age < OLD
     endforall);

liveness "a bank can always become sure" any_sure();

cover "a watched read is served from the deferral queue"
  BROKEN != 0 | read_bank[0].valid & read_bank[0].watched & watched_deferred() > 0;

cover "two cells of the watched row are deferred"
  BROKEN != 0 | DEFER_DEPTH = 1 | watched_deferred() = 2;

cover "the deferral queue is full"
  BROKEN != 0 | queue[0].count = DEFER_DEPTH;

cover "a read is captured at the edge that offers its row again"
  BROKEN != 0 | read_input[0].valid & read_input[0].watched & read_input[0].age = 1;

cover "an accepted cell takes the last row of its bank"
  BROKEN != 0 | accepted.valid & reserved.valid & fifo[reserved.bank].count = 1;

cover "no bank is sure"
  BROKEN != 0 | !any_sure();
