-- ----------------------------------------------------------------------------
-- credit_messages.m
-- Credit, arrival and departure messages across core reset
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes and revision
-- ----------------------------------------------------------------------------

const
  INPUTS     : 2;
  OUTPUTS    : 2;
  LIMIT      : 2;
  ITERATIONS : 4;
  RESETS     : 2;
  WAIT_LIMIT : 2;
  CHANNEL    : LIMIT + 2;

  -- false for the base revision, true for the ECO revision
  SKIP_HOLDS_POINTERS : false;

  -- false lets a VOQ's wait run on across skipped slots
  SKIP_RESTARTS_WAIT  : true;

type
  Input      : 0..INPUTS-1;
  Output     : 0..OUTPUTS-1;
  Count      : 0..LIMIT;
  Position   : 0..CHANNEL-1;
  Fill       : 0..CHANNEL;
  Waited     : 0..WAIT_LIMIT;
  ReadyMask  : 0..3;
  Message    : enum { CREDIT, READY_LOW, READY_HIGH };

  Descriptor : record
    valid       : boolean;
    output      : Output;
    field_error : boolean;
  end;

  Channel : record
    fill    : Fill;
    message : array[Position] of Message;
  end;

  Match : record
    valid  : boolean;
    output : Output;
  end;

  Grant : record
    valid : boolean;
    input : Input;
  end;

  Connection : record
    enable : boolean;
    input  : Input;
  end;

  LineCard : record
    ready   : boolean;
    credits : Count;
    sent    : boolean;
  end;

  EgressMask  : array[Output] of boolean;
  DequeueList : array[Input] of Match;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- line cards, arrival lanes, cr_credit and cr_ready
  card       : array[Input] of LineCard;
  lane       : array[Input] of Descriptor;
  to_card    : array[Input] of Channel;

  -- block
  ready      : boolean;
  voq        : array[Input] of array[Output] of Count;
  occupancy  : array[Input] of Count;
  owed       : array[Input] of Count;
  snapshot   : array[Input] of array[Output] of boolean;
  dequeue    : DequeueList;
  grant_ptr  : array[Output] of Input;
  accept_ptr : array[Input] of Output;

  -- crossbar configuration and checker state
  config     : array[Output] of Connection;
  waited     : array[Input] of array[Output] of Waited;
  resets     : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

procedure Send(i: Input; m: Message);
begin
  if to_card[i].fill = CHANNEL then
    error "credit channel overflow";
  end;
  to_card[i].message[to_card[i].fill] := m;
  to_card[i].fill := to_card[i].fill + 1;
end;

function InFlight(i: Input; m: Message): Fill;
var
  total : Fill;
begin
  total := 0;
  for p: Position do
    if p < to_card[i].fill then
      if to_card[i].message[p] = m then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function Held(i: Input): Count;
var
  total : 0..LIMIT*OUTPUTS;
begin
  total := 0;
  for j: Output do
    total := total + voq[i][j];
  end;
  if total > LIMIT then
    error "input holds more cells than its credits";
  end;
  return total;
end;

procedure ClearBlock();
begin
  ready := false;
  for i: Input do
    for j: Output do
      voq[i][j] := 0;
      snapshot[i][j] := false;
      waited[i][j] := 0;
    end;
    occupancy[i] := 0;
    owed[i] := 0;
    dequeue[i].valid := false;
    undefine dequeue[i].output;
    accept_ptr[i] := 0;
  end;
  for j: Output do
    grant_ptr[j] := 0;
    config[j].enable := false;
    undefine config[j].input;
  end;
end;

-- ----------------------------------------------------------------------------
-- Request-grant-accept matching
-- ----------------------------------------------------------------------------

procedure MatchSlot(egress: EgressMask; var result: DequeueList);
var
  input_free  : array[Input] of boolean;
  output_free : array[Output] of boolean;
  granted     : array[Output] of Grant;
  next_grant  : array[Output] of Input;
  next_accept : array[Input] of Output;
  chosen      : Match;
  i           : Input;
  j           : Output;
begin
  for a: Input do
    input_free[a] := true;
    result[a].valid := false;
    undefine result[a].output;
    next_accept[a] := accept_ptr[a];
  end;
  for b: Output do
    output_free[b] := true;
    next_grant[b] := grant_ptr[b];
  end;

  for iteration := 1 to ITERATIONS do

    -- grant phase
    for b: Output do
      granted[b].valid := false;
      undefine granted[b].input;
      if output_free[b] & egress[b] then
        for k := 0 to INPUTS-1 do
          i := (grant_ptr[b] + k) % INPUTS;
          if !granted[b].valid & input_free[i] & snapshot[i][b] then
            granted[b].valid := true;
            granted[b].input := i;
          end;
        end;
      end;
    end;

    -- accept phase
    for a: Input do
      chosen.valid := false;
      undefine chosen.output;
      if input_free[a] then
        for k := 0 to OUTPUTS-1 do
          j := (accept_ptr[a] + k) % OUTPUTS;
          if !chosen.valid & granted[j].valid & granted[j].input = a then
            chosen.valid := true;
            chosen.output := j;
          end;
        end;
      end;
      if chosen.valid then
        result[a] := chosen;
        input_free[a] := false;
        output_free[chosen.output] := false;
        if iteration = 1 then
          next_accept[a] := (chosen.output + 1) % OUTPUTS;
          next_grant[chosen.output] := (a + 1) % INPUTS;
        end;
      end;
    end;

    -- unaccepted first-iteration grants
    if iteration = 1 then
      for b: Output do
        if granted[b].valid then
          i := granted[b].input;
          if !result[i].valid | result[i].output != b then
            next_grant[b] := i;
          end;
        end;
      end;
    end;
  end;

  for a: Input do
    accept_ptr[a] := next_accept[a];
  end;
  for b: Output do
    grant_ptr[b] := next_grant[b];
  end;
end;

-- ----------------------------------------------------------------------------
-- Power-on
-- ----------------------------------------------------------------------------

startstate "power-on"
begin
  for i: Input do
    card[i].ready := false;
    card[i].credits := 0;
    card[i].sent := false;
    lane[i].valid := false;
    undefine lane[i].output;
    undefine lane[i].field_error;
    to_card[i].fill := 0;
    undefine to_card[i].message;
  end;
  ClearBlock();
  resets := 0;
end;

-- ----------------------------------------------------------------------------
-- Line card
-- ----------------------------------------------------------------------------

ruleset i: Input; j: Output; field_error: boolean do
  rule "line card sends arrival"
    card[i].ready & card[i].credits > 0 & !card[i].sent & !lane[i].valid
  ==>
  begin
    card[i].credits := card[i].credits - 1;
    card[i].sent := true;
    lane[i].valid := true;
    lane[i].output := j;
    lane[i].field_error := field_error;
  end;
end;

ruleset i: Input do
  rule "line card takes cr_credit or cr_ready"
    to_card[i].fill > 0
  ==>
  var
    m : Message;
  begin
    m := to_card[i].message[0];
    for p := 0 to CHANNEL-2 do
      if p + 1 < to_card[i].fill then
        to_card[i].message[p] := to_card[i].message[p+1];
      else
        undefine to_card[i].message[p];
      end;
    end;
    undefine to_card[i].message[CHANNEL-1];
    to_card[i].fill := to_card[i].fill - 1;

    switch m
    case CREDIT:
      if !card[i].ready then
        error "cr_credit pulse while cr_ready is low";
      end;
      if card[i].credits = LIMIT then
        error "line card credits above the limit";
      end;
      card[i].credits := card[i].credits + 1;
    case READY_LOW:
      if !card[i].ready then
        error "cr_ready fell while low";
      end;
      card[i].ready := false;
      card[i].credits := 0;
    case READY_HIGH:
      if card[i].ready then
        error "cr_ready rose while high";
      end;
      card[i].ready := true;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block
-- ----------------------------------------------------------------------------

ruleset i: Input do
  rule "block takes arrival"
    lane[i].valid
  ==>
  var
    j : Output;
  begin
    j := lane[i].output;
    if !ready then
      -- dropped without a credit
    elsif lane[i].field_error then
      if occupancy[i] = LIMIT then
        error "field error arrival without a credit";
      end;
      owed[i] := owed[i] + 1;
    elsif occupancy[i] = LIMIT then
      error "arrival without a credit";
    else
      voq[i][j] := voq[i][j] + 1;
      occupancy[i] := occupancy[i] + 1;
    end;
    lane[i].valid := false;
    undefine lane[i].output;
    undefine lane[i].field_error;
  end;

  rule "block dequeues and departs"
    dequeue[i].valid
  ==>
  var
    j : Output;
  begin
    j := dequeue[i].output;
    if voq[i][j] = 0 then
      error "match of an empty VOQ";
    end;
    if !config[j].enable | config[j].input != i then
      error "departure without its configuration";
    end;
    voq[i][j] := voq[i][j] - 1;
    occupancy[i] := occupancy[i] - 1;
    owed[i] := owed[i] + 1;
    dequeue[i].valid := false;
    undefine dequeue[i].output;
  end;

  rule "block pulses cr_credit"
    owed[i] > 0
  ==>
  begin
    owed[i] := owed[i] - 1;
    Send(i, CREDIT);
  end;
end;

-- The dequeue reads of a slot's list all fall inside the next slot, so a
-- slot ends only once the previous list has been dequeued.

ruleset skip: boolean; ready_mask: ReadyMask do
  rule "slot end"
    forall i: Input do !dequeue[i].valid end
  ==>
  var
    egress      : EgressMask;
    matched     : DequeueList;
    held_grant  : array[Output] of Input;
    held_accept : array[Input] of Output;
  begin
    if ready then
      egress[0] := ready_mask % 2 = 1;
      egress[1] := ready_mask / 2 = 1;

      held_grant := grant_ptr;
      held_accept := accept_ptr;
      MatchSlot(egress, matched);
      if skip & SKIP_HOLDS_POINTERS then
        grant_ptr := held_grant;
        accept_ptr := held_accept;
      end;

      -- turns taken and lost
      for i: Input do
        for j: Output do
          if skip then
            if SKIP_RESTARTS_WAIT then
              waited[i][j] := 0;
            end;
          elsif snapshot[i][j] & egress[j] then
            if matched[i].valid & matched[i].output = j then
              waited[i][j] := 0;
            elsif waited[i][j] = WAIT_LIMIT then
              error "backlogged VOQ with a ready output not served";
            else
              waited[i][j] := waited[i][j] + 1;
            end;
          end;
        end;
      end;

      -- dequeue list and configuration
      if !skip | !SKIP_HOLDS_POINTERS then
        for j: Output do
          config[j].enable := false;
          undefine config[j].input;
        end;
      end;
      for i: Input do
        if skip | !matched[i].valid then
          dequeue[i].valid := false;
          undefine dequeue[i].output;
        else
          dequeue[i] := matched[i];
          config[matched[i].output].enable := true;
          config[matched[i].output].input := i;
        end;
      end;

      -- request snapshot
      for i: Input do
        for j: Output do
          if dequeue[i].valid & dequeue[i].output = j then
            snapshot[i][j] := voq[i][j] > 1;
          else
            snapshot[i][j] := voq[i][j] > 0;
          end;
          if !snapshot[i][j] then
            waited[i][j] := 0;
          end;
        end;
      end;
    end;

    for i: Input do
      card[i].sent := false;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Core reset and initialization sweep
-- ----------------------------------------------------------------------------

rule "core reset"
  resets < RESETS
==>
begin
  if ready then
    for i: Input do
      Send(i, READY_LOW);
    end;
  end;
  ClearBlock();
  resets := resets + 1;
end;

-- The sweep takes 128 cycles, longer than a line card takes to see cr_ready
-- low and stop, so its end is modelled after both and after the lane empties.

rule "sweep ends, ready flag set"
  !ready
    & forall i: Input do InFlight(i, READY_LOW) = 0 & !lane[i].valid end
==>
begin
  ready := true;
  for i: Input do
    if owed[i] != 0 then
      error "credits owed before the ready flag";
    end;
    owed[i] := LIMIT;
    Send(i, READY_HIGH);
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "credit conservation per input"
  ready ->
    forall i: Input do
      card[i].credits + InFlight(i, CREDIT) + (lane[i].valid ? 1 : 0)
        + occupancy[i] + owed[i] = LIMIT
    end;

invariant "occupancy counts the cells held"
  forall i: Input do occupancy[i] = Held(i) end;

invariant "line card holds no credit while cr_ready is low"
  forall i: Input do !card[i].ready -> card[i].credits = 0 end;

invariant "no credit owed while not ready"
  !ready -> forall i: Input do owed[i] = 0 end;

liveness "cells can drain"
  forall i: Input do occupancy[i] = 0 & owed[i] = 0 end;

cover "core reset meets a line card holding credits"
  exists i: Input do
    card[i].ready & card[i].credits > 0 & InFlight(i, READY_LOW) > 0
  end;

cover "cr_credit pulses ahead of cr_ready low"
  exists i: Input do
    InFlight(i, CREDIT) > 0 & InFlight(i, READY_LOW) > 0
  end;

cover "arrival in flight across core reset"
  !ready & exists i: Input do lane[i].valid end;

cover "field error arrival returns a credit"
  ready & exists i: Input do lane[i].valid & lane[i].field_error end;

cover "two inputs request one output"
  exists j: Output do snapshot[0][j] & snapshot[1][j] end;
