-- ----------------------------------------------------------------------------
-- queue_pipeline.m
-- Queue-table and link read-modify-write pipeline, cycle by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  POSITION : 0;
  OUTPUTS  : 2;
  LIMIT    : 4;
  ROWS     : LIMIT + 1;
  WRAP     : 8;
  NONE     : OUTPUTS;

type
  Cycle    : 0..7;
  Stage    : 0..7;
  Output   : 0..OUTPUTS-1;
  Choice   : 0..OUTPUTS;
  Row      : scalarset(ROWS);
  Counter  : 0..WRAP-1;
  Class    : 0..3;
  Count    : 0..LIMIT;
  Pending  : 0..2;

  -- head, tail and head length and flags (a cell is named by its row)
  TableRow : record
    head : Row;
    tail : Row;
    info : Row;
    enq  : Counter;
    deq  : Counter;
  end;

  LinkEntry : record
    next : Row;
    info : Row;
  end;

  Arrival : record
    valid  : boolean;
    output : Output;
    row    : Row;
  end;

  EnqueueOp : record
    valid    : boolean;
    stage    : Stage;
    output   : Output;
    row      : Row;
    info     : Row;
    accepted : boolean;
    data     : TableRow;
    empty    : boolean;
  end;

  DequeueOp : record
    valid  : boolean;
    stage  : Stage;
    output : Output;
    data   : TableRow;
    count  : Counter;
    link   : LinkEntry;
  end;

  Fifo : record
    fill : Count;
    row  : array[0..LIMIT-1] of Row;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  cycle     : Cycle;

  -- SRAMs
  table     : array[Output] of TableRow;
  link      : array[Row] of LinkEntry;

  -- flip-flops
  class     : array[Output] of Class;
  occupancy : Count;
  snapshot  : array[Output] of boolean;
  list      : record valid: boolean; output: Output; end;
  enq       : EnqueueOp;
  deq       : DequeueOp;

  -- checker state
  queue     : array[Output] of Fifo;
  unmatched : array[Output] of Count;
  held      : array[Row] of boolean;
  busy      : array[Output] of boolean;

-- ----------------------------------------------------------------------------
-- Port schedule of the other inputs
-- ----------------------------------------------------------------------------

-- Every other input of the bank (or of the link bank) owns its own port
-- cycles, so an access of this input in one of them is a port collision.

function OtherTableRead(s: Cycle): boolean;
begin
  return exists q: Cycle do
           q != POSITION & q / 4 = POSITION / 4 & (s = q | s = (q + 4) % 8)
         end;
end;

function OtherTableWrite(s: Cycle): boolean;
begin
  return exists q: Cycle do
           q != POSITION & q / 4 = POSITION / 4
             & (s = (q + 3) % 8 | s = (q + 7) % 8)
         end;
end;

function OtherLinkRead(s: Cycle): boolean;
begin
  return exists q: Cycle do q != POSITION & s = (q + 2) % 8 end;
end;

function OtherLinkWrite(s: Cycle): boolean;
begin
  return exists q: Cycle do q != POSITION & s = (q + 6) % 8 end;
end;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function Minimum3(n: 0..LIMIT+1): Class;
begin
  if n > 3 then
    return 3;
  end;
  return n;
end;

procedure ReadRow(j: Output; var data: TableRow; var reads: 0..2);
begin
  if busy[j] then
    error "queue-table row read with a write-back pending";
  end;
  if OtherTableRead(cycle) then
    error "queue-table read in another input's cycle";
  end;
  busy[j] := true;
  data := table[j];
  reads := reads + 1;
end;

procedure WriteRow(j: Output; data: TableRow; var writes: 0..2);
begin
  if OtherTableWrite(cycle) then
    error "queue-table write in another input's cycle";
  end;
  table[j] := data;

  -- The stale head, tail and length of an empty row are made undefined, so
  -- that any later use of them stops the run.
  if data.enq = data.deq then
    undefine table[j].head;
    undefine table[j].tail;
    undefine table[j].info;
  end;
  busy[j] := false;
  writes := writes + 1;
end;

-- ----------------------------------------------------------------------------
-- One clk_core cycle
-- ----------------------------------------------------------------------------

procedure Step(arrival: Arrival; match: Choice);
var
  reads       : 0..2;
  writes      : 0..2;
  pending     : Pending;
  request     : array[Output] of boolean;
  j           : Output;
  bypass      : 0..1;
  departed    : Row;
  launch      : boolean;
begin
  reads := 0;
  writes := 0;

  -- request snapshot from the values before this edge
  if cycle = 7 then
    for b: Output do
      pending := 0;
      if match = b then
        pending := pending + 1;
      end;
      if POSITION >= 5 & list.valid & list.output = b then
        pending := pending + 1;
      end;
      request[b] := class[b] > pending;
      if request[b] != (unmatched[b] > (match = b ? 1 : 0)) then
        error "snapshot request differs from the unmatched cells";
      end;
    end;
  end;

  -- dequeue read
  launch := cycle = POSITION & list.valid;
  if launch then
    j := list.output;
    ReadRow(j, deq.data, reads);
    deq.output := j;
  end;

  -- enqueue read
  if enq.valid & enq.stage = 4 then
    ReadRow(enq.output, enq.data, reads);
  end;

  -- dequeue count, link read, departure and class reload
  if deq.valid & deq.stage = 1 then
    deq.count := (deq.data.enq + WRAP - deq.data.deq) % WRAP;
    if deq.count = 0 then
      error "match of an empty VOQ";
    end;
    if deq.count > LIMIT then
      error "queue count above the limit";
    end;
  end;

  if deq.valid & deq.stage = 2 then
    j := deq.output;
    if deq.count > 1 then
      if OtherLinkRead(cycle) then
        error "link read in another input's cycle";
      end;
      if isundefined(link[deq.data.head].next) then
        error "link entry read before it was written";
      end;
      deq.link := link[deq.data.head];
    end;

    departed := deq.data.head;
    if queue[j].fill = 0 | departed != queue[j].row[0] then
      error "departure out of order";
    end;
    if deq.data.info != departed then
      error "departure carries another cell's length and flags";
    end;
    for p := 0 to LIMIT-2 do
      if p + 1 < queue[j].fill then
        queue[j].row[p] := queue[j].row[p+1];
      else
        undefine queue[j].row[p];
      end;
    end;
    undefine queue[j].row[LIMIT-1];
    queue[j].fill := queue[j].fill - 1;
    held[departed] := false;
    undefine link[departed];
    occupancy := occupancy - 1;

    -- same-slot arrival of this VOQ, the only bypass
    bypass := 0;
    if enq.valid & enq.stage = 2 & enq.accepted & enq.output = j then
      bypass := 1;
    end;
    class[j] := Minimum3(deq.count - 1 + bypass);
  end;

  -- arrival checks
  if enq.valid & enq.stage = 1 then
    j := enq.output;
    if occupancy < LIMIT then
      enq.accepted := true;
      class[j] := Minimum3(class[j] + 1);
      occupancy := occupancy + 1;
      queue[j].row[queue[j].fill] := enq.row;
      queue[j].fill := queue[j].fill + 1;
      unmatched[j] := unmatched[j] + 1;
    else
      held[enq.row] := false;
      undefine enq;
      enq.valid := false;
    end;
  end;

  if enq.valid & enq.stage = 5 then
    enq.empty := enq.data.enq = enq.data.deq;
    if (enq.data.enq + WRAP - enq.data.deq) % WRAP >= LIMIT then
      error "queue count above the limit";
    end;
  end;

  -- link write at the old tail
  if enq.valid & enq.stage = 6 & !enq.empty then
    if OtherLinkWrite(cycle) then
      error "link write in another input's cycle";
    end;
    if !isundefined(link[enq.data.tail].next) then
      error "link entry overwritten while in use";
    end;
    link[enq.data.tail].next := enq.row;
    link[enq.data.tail].info := enq.info;
  end;

  -- enqueue write-back
  if enq.valid & enq.stage = 7 then
    if enq.empty then
      enq.data.head := enq.row;
      enq.data.info := enq.info;
    end;
    enq.data.tail := enq.row;
    enq.data.enq := (enq.data.enq + 1) % WRAP;
    WriteRow(enq.output, enq.data, writes);
  end;

  -- dequeue write-back
  if deq.valid & deq.stage = 3 then
    if deq.count > 1 then
      deq.data.head := deq.link.next;
      deq.data.info := deq.link.info;
    end;
    deq.data.deq := (deq.data.deq + 1) % WRAP;
    WriteRow(deq.output, deq.data, writes);
  end;

  if reads > 1 | writes > 1 then
    error "two accesses on one queue-table port in a cycle";
  end;

  -- dequeue list and snapshot at the slot end
  if cycle = 7 then
    if match = NONE then
      list.valid := false;
      undefine list.output;
    else
      if unmatched[match] = 0 then
        error "match of a VOQ with no unmatched cell";
      end;
      unmatched[match] := unmatched[match] - 1;
      list.valid := true;
      list.output := match;
    end;
    for b: Output do
      snapshot[b] := request[b];
    end;
  end;

  -- pipeline advance
  if enq.valid then
    if enq.stage = 7 then
      undefine enq;
      enq.valid := false;
    else
      enq.stage := enq.stage + 1;
    end;
  end;

  if deq.valid then
    if deq.stage = 3 then
      undefine deq;
      deq.valid := false;
    else
      deq.stage := deq.stage + 1;
    end;
  end;

  if launch then
    deq.valid := true;
    deq.stage := 1;
  end;

  if arrival.valid then
    assert !enq.valid "two arrivals in the enqueue pipeline";
    enq.valid := true;
    enq.stage := 1;
    enq.output := arrival.output;
    enq.row := arrival.row;
    enq.info := arrival.row;
    enq.accepted := false;
    held[arrival.row] := true;
  end;

  cycle := (cycle + 1) % 8;
end;

-- ----------------------------------------------------------------------------
-- Start after the initialization sweep
-- ----------------------------------------------------------------------------

startstate "sweep done"
begin
  cycle := 0;
  for j: Output do
    undefine table[j];
    table[j].enq := 0;
    table[j].deq := 0;
    class[j] := 0;
    snapshot[j] := false;
    queue[j].fill := 0;
    undefine queue[j].row;
    unmatched[j] := 0;
    busy[j] := false;
  end;
  for r: Row do
    undefine link[r];
    held[r] := false;
  end;
  occupancy := 0;
  list.valid := false;
  undefine list.output;
  undefine enq;
  enq.valid := false;
  undefine deq;
  deq.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Line card and matcher choices
-- ----------------------------------------------------------------------------

-- A match stands for any outcome of the four iterations for this input, and
-- no match also covers a lost contention, a not-ready output and a skip.

ruleset match: Choice do
  rule "cycle without arrival"
    (cycle != 7 -> match = NONE) & (match != NONE -> snapshot[match])
  ==>
  var
    none : Arrival;
  begin
    undefine none;
    none.valid := false;
    Step(none, match);
  end;

  ruleset j: Output; r: Row do
    rule "cycle with arrival"
      cycle = POSITION & !held[r]
        & (cycle != 7 -> match = NONE) & (match != NONE -> snapshot[match])
    ==>
    var
      cell : Arrival;
    begin
      cell.valid := true;
      cell.output := j;
      cell.row := r;
      Step(cell, match);
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "class equals the cells of the VOQ, up to 3"
  forall j: Output do class[j] = Minimum3(queue[j].fill) end;

invariant "occupancy counts the cells of the input"
  occupancy = queue[0].fill + queue[1].fill;

invariant "unmatched cells are cells"
  forall j: Output do unmatched[j] <= queue[j].fill end;

invariant "idle rows hold no link entry"
  forall r: Row do !held[r] -> isundefined(link[r].next) end;

liveness "queues can drain"
  forall j: Output do queue[j].fill = 0 end;

cover "one-cell dequeue meets an arrival of the same VOQ"
  deq.valid & deq.stage = 2 & deq.count = 1
    & enq.valid & enq.stage = 2 & enq.accepted & enq.output = deq.output;

cover "dequeue reads a link entry"
  deq.valid & deq.stage = 2 & deq.count > 1;

cover "enqueue writes a link entry"
  enq.valid & enq.stage = 6 & !enq.empty;

cover "VOQ requested again while its match is pending"
  exists j: Output do list.valid & list.output = j & snapshot[j] end;

cover "full VOQ with its class saturated"
  exists j: Output do queue[j].fill = LIMIT & class[j] = 3 end;

cover "enqueue and dequeue counts wrap"
  exists j: Output do table[j].enq < table[j].deq end;

cover "arrival dropped without a credit"
  enq.valid & enq.stage = 1 & occupancy = LIMIT;
