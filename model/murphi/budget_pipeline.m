-- Budget request pipeline

const
  CAP: 3;
  TIME_STEPS: 4;
  LENGTH_MAX: 2;
  MOVE_LIMIT: 2;
  STASH: 4;
  W2_PATCH: true;

type
  Address: scalarset(2);
  Budget: 0..CAP;
  Time: 0..TIME_STEPS - 1;
  Length: 1..LENGTH_MAX;
  Moves: 0..MOVE_LIMIT;
  Slot: 0..3;
  Place: 0..STASH;
  Way: enum {WayA, WayB};
  Kind: enum {InsertValidate, Insert, NeedValid, Plain};
  Reply: enum {Pass, OverBudget, NoRoom, NotValidated};
  Action: enum {ReplyOnly, Charge, RefillOnly};
  Source: enum {Stored, OneAhead, TwoAhead};

  -- Slots 0 and 1 are bucket a of way A, slots 2 and 3 bucket b of way B.
  -- A foreign entry belongs to a source that sends nothing during the run.
  Entry: record
    occupied: boolean;
    foreign: boolean;
    address: Address;
    validated: boolean;
    stamp: Time;
    budget: Budget;
    home: Way;
    moves: Moves;
  end;

  Table: record
    slot: array [Slot] of Entry;
    stash: Entry;
    next_victim: 0..1;
  end;

  Stage: record
    valid: boolean;
    address: Address;
    kind: Kind;
    now: Time;
    action: Action;
    reply: Reply;
    place: Place;
    entry: Entry;
    source: Source;
    base_budget: Budget;
    base_stamp: Time;
    refill: Budget;
    step: Time;
    victim: boolean;
    displaced: Entry;
  end;

  View: record
    entry: Entry;
    source: Source;
    claimed: boolean;
    known: boolean;
  end;

  Image: array [Place] of View;

  -- Slot written by each of the last four requests served, STASH for none
  Recent: array [1..4] of Place;
  Claims: array [Slot] of boolean;

  Kick: record
    reading: boolean;
    target: Slot;
    swap: boolean;
    entry: Entry;
    displaced: Entry;
  end;

var
  now: Time;
  table: Table;
  reference: Table;
  recent: Recent;
  in_read: boolean;
  in_compare: boolean;
  in_refill: Stage;
  in_charge: Stage;
  write_one: Stage;
  write_two: Stage;
  kick: Kick;


-- Arithmetic

function Refill(budget: Budget; stamp: Time; at: Time): Budget;
var total: 0..CAP + TIME_STEPS;
begin
  total := budget + (at + TIME_STEPS - stamp) % TIME_STEPS;
  if total > CAP then return CAP; end;
  return total;
end;

function Holds(e: Entry; a: Address): boolean;
begin
  return e.occupied & !e.foreign & e.address = a;
end;

function BucketOf(s: Slot): Way;
begin
  if s < 2 then return WayA; end;
  return WayB;
end;

function SameEntry(x: Entry; y: Entry; stash: boolean): boolean;
begin
  if x.occupied != y.occupied then return false; end;
  if !x.occupied then return true; end;
  if x.foreign != y.foreign then return false; end;
  if !x.foreign & x.address != y.address then return false; end;
  if x.validated != y.validated | x.stamp != y.stamp | x.budget != y.budget then return false; end;
  if stash & (x.home != y.home | x.moves != y.moves) then return false; end;
  return true;
end;

procedure Free(var e: Entry);
begin
  undefine e;
  e.occupied := false;
end;

function AsSlot(e: Entry): Entry;
var copy: Entry;
begin
  copy := e;
  undefine copy.home;
  undefine copy.moves;
  return copy;
end;

function AsStash(e: Entry; home: Way; moves: Moves): Entry;
var copy: Entry;
begin
  copy := e;
  copy.home := home;
  copy.moves := moves;
  return copy;
end;


-- Reference table, one request at a time

procedure Serve(var t: Table; a: Address; kind: Kind; at: Time; length: Length; claimed: Claims;
                var reply: Reply; var written: Place);
var
  found: boolean;
  place: Place;
  e: Entry;
  refill: Budget;
  chosen: boolean;
  target: Slot;
begin
  written := STASH;
  found := false;
  for s: Slot do
    if !found & Holds(t.slot[s], a) then
      found := true;
      place := s;
    end;
  end;
  if !found & Holds(t.stash, a) then
    found := true;
    place := STASH;
  end;

  -- Present
  if found then
    if place = STASH then e := t.stash; else e := t.slot[place]; end;
    refill := Refill(e.budget, e.stamp, at);
    e.stamp := at;
    if kind = NeedValid & !e.validated then
      e.budget := refill;
      reply := NotValidated;
    else
      if refill >= length then
        e.budget := refill - length;
        reply := Pass;
      else
        e.budget := refill;
        reply := OverBudget;
      end;
      e.validated := e.validated | kind = InsertValidate;
    end;
    if place = STASH then t.stash := e; else t.slot[place] := e; end;
    written := place;
    return;
  end;

  -- Absent without insert
  if kind = NeedValid then
    reply := NotValidated;
    return;
  end;
  if kind = Plain then
    reply := Pass;
    return;
  end;

  -- Free slot, then a full unvalidated entry, then a victim
  chosen := false;
  for s: Slot do
    if !chosen & !t.slot[s].occupied then
      chosen := true;
      target := s;
    end;
  end;
  for s: Slot do
    if !chosen & !claimed[s] & !t.slot[s].validated & Refill(t.slot[s].budget, t.slot[s].stamp, at) = CAP then
      chosen := true;
      target := s;
    end;
  end;
  if !chosen & !t.stash.occupied then
    target := t.next_victim;
    if claimed[target] then target := (target + 1) % 2; end;
    if !claimed[target] then
      chosen := true;
      t.next_victim := (target + 1) % 2;
      t.stash := AsStash(t.slot[target], WayA, 0);
    end;
  end;
  if !chosen then
    reply := NoRoom;
    return;
  end;

  -- Charge the new entry
  undefine e;
  e.occupied := true;
  e.foreign := false;
  e.address := a;
  e.validated := kind = InsertValidate;
  e.stamp := at;
  if length <= CAP then
    e.budget := CAP - length;
    reply := Pass;
  else
    e.budget := CAP;
    reply := OverBudget;
  end;
  t.slot[target] := e;
  written := target;
end;


-- Cycle 26: row image, patch and decision

procedure Patch(var image: Image; stage: Stage; source: Source);
begin
  if !stage.valid then return; end;
  if stage.action != ReplyOnly then
    image[stage.place].entry := stage.entry;
    image[stage.place].source := source;
    image[stage.place].known := true;
    if stage.place != STASH then
      image[stage.place].claimed := true;
    end;
  end;
  if stage.victim then
    image[STASH].entry := stage.displaced;
    image[STASH].source := Stored;
    image[STASH].known := true;
  end;
end;

procedure Look(var image: Image);
var bypass: boolean;
begin
  for s: Slot do
    image[s].entry := table.slot[s];
  end;
  image[STASH].entry := table.stash;
  for p: Place do
    image[p].source := Stored;
    image[p].claimed := false;
    image[p].known := true;
  end;

  -- Mark what the read could not see
  -- The write of the request in W1 came an edge after the read. The write of the request in W2
  -- came on the read's own edge, which leaves the macro's output undefined, but the stash flops
  -- and a row taken from the lookup one ahead already hold it.
  bypass := in_refill.valid;
  if write_one.valid & write_one.action != ReplyOnly then
    image[write_one.place].known := false;
  end;
  if write_one.valid & write_one.victim then
    image[STASH].known := false;
  end;
  if !bypass & write_two.valid & write_two.action != ReplyOnly & write_two.place != STASH then
    image[write_two.place].known := false;
  end;

  -- Patch oldest first
  if W2_PATCH then
    Patch(image, write_two, Stored);
  end;
  Patch(image, write_one, Stored);
  Patch(image, in_charge, TwoAhead);
  Patch(image, in_refill, OneAhead);

  for p: Place do
    assert image[p].known "row image holds data the read did not return";
  end;
end;

procedure Decide(a: Address; kind: Kind; var next: Stage);
var
  image: Image;
  found: boolean;
  place: Place;
  view: View;
  chosen: boolean;
  target: Slot;
  other: Slot;
begin
  Look(image);
  undefine next;
  next.valid := true;
  next.address := a;
  next.kind := kind;
  next.now := now;
  next.victim := false;

  found := false;
  for p: Place do
    if Holds(image[p].entry, a) then
      assert !found "address stored twice in the row image";
      found := true;
      place := p;
    end;
  end;

  -- Present
  if found then
    view := image[place];
    next.place := place;
    next.entry := view.entry;
    next.entry.stamp := now;
    undefine next.entry.budget;
    next.source := view.source;
    if view.source = Stored then
      next.base_budget := view.entry.budget;
      next.base_stamp := view.entry.stamp;
    end;
    if kind = NeedValid & !view.entry.validated then
      next.action := RefillOnly;
    else
      next.action := Charge;
      next.entry.validated := view.entry.validated | kind = InsertValidate;
    end;
    cover "hit one ahead" view.source = OneAhead;
    cover "hit two ahead" view.source = TwoAhead;
    cover "hit in stash" place = STASH;
    return;
  end;

  -- Absent without insert
  if kind = NeedValid | kind = Plain then
    next.action := ReplyOnly;
    if kind = NeedValid then next.reply := NotValidated; else next.reply := Pass; end;
    return;
  end;

  -- Free slot
  chosen := false;
  for s: Slot do
    if !chosen & !image[s].entry.occupied then
      chosen := true;
      target := s;
    end;
  end;

  -- Full unvalidated entry, never one that a request ahead claimed
  for s: Slot do
    if !chosen & !image[s].claimed & !image[s].entry.validated
       & Refill(image[s].entry.budget, image[s].entry.stamp, now) = CAP then
      chosen := true;
      target := s;
      cover "replace full unvalidated entry" true;
    end;
  end;

  -- Victim to the stash, skipping claimed slots
  if !chosen & !image[STASH].entry.occupied then
    target := table.next_victim;
    other := (target + 1) % 2;
    if image[target].claimed then
      target := other;
    end;
    if !image[target].claimed then
      chosen := true;
      table.next_victim := (target + 1) % 2;
      next.victim := true;
      next.displaced := AsStash(image[target].entry, WayA, 0);
      cover "victim to stash" true;
    end;
  end;

  if !chosen then
    next.action := ReplyOnly;
    next.reply := NoRoom;
    cover "no room" true;
    return;
  end;

  -- New entry at the cap, charged at cycle 28
  next.action := Charge;
  next.place := target;
  next.entry.occupied := true;
  next.entry.foreign := false;
  next.entry.address := a;
  next.entry.validated := kind = InsertValidate;
  next.entry.stamp := now;
  next.source := Stored;
  next.base_budget := CAP;
  next.base_stamp := now;
end;


-- Cycle 27: refill

procedure Refilled(var next: Stage);
begin
  next := in_refill;
  if next.action = ReplyOnly then return; end;

  switch next.source
  case Stored:
    next.refill := Refill(next.base_budget, next.base_stamp, next.now);
  case TwoAhead:
    assert write_one.valid & write_one.action != ReplyOnly & write_one.place = next.place
      "budget forwarded from the wrong request";
    next.refill := Refill(write_one.entry.budget, write_one.entry.stamp, next.now);
  case OneAhead:
    assert in_charge.valid & in_charge.action != ReplyOnly & in_charge.place = next.place
      "charge loop follows the wrong request";
    next.step := (next.now + TIME_STEPS - in_charge.now) % TIME_STEPS;
  end;
  undefine next.base_budget;
  undefine next.base_stamp;
end;


-- Cycle 28: charge and reply

procedure Charged(length: Length; var next: Stage);
var
  refill: Budget;
  expected: Reply;
  claimed: Claims;
  written: Place;
begin
  next := in_charge;

  if next.action != ReplyOnly then
    if next.source = OneAhead then
      assert write_one.valid & write_one.place = next.place "charge loop lost its predecessor";
      refill := Refill(write_one.entry.budget, 0, next.step);
    else
      refill := next.refill;
    end;
    if next.action = RefillOnly then
      next.entry.budget := refill;
      next.reply := NotValidated;
    elsif refill >= length then
      next.entry.budget := refill - length;
      next.reply := Pass;
    else
      next.entry.budget := refill;
      next.reply := OverBudget;
    end;
  end;
  undefine next.refill;
  undefine next.step;

  -- Serve the reference with the slots of the four requests before
  for s: Slot do
    claimed[s] := exists i: 1..4 do recent[i] = s end;
  end;
  Serve(reference, next.address, next.kind, next.now, length, claimed, expected, written);
  recent[1] := written;
  assert next.reply = expected "reply differs from the reference";

  -- Keep only the write
  undefine next.address;
  undefine next.kind;
  undefine next.now;
  undefine next.reply;
  undefine next.source;
end;


-- Background kick-out

procedure KickRead(choice: Slot);
var
  way: Way;
  chosen: boolean;
begin
  undefine kick;
  kick.reading := true;
  kick.entry := table.stash;
  if table.stash.home = WayA then way := WayB; else way := WayA; end;
  chosen := false;
  for s: Slot do
    if !chosen & BucketOf(s) = way & !table.slot[s].occupied then
      chosen := true;
      kick.target := s;
    end;
  end;
  kick.swap := !chosen;
  if !chosen then
    kick.target := choice;
    kick.displaced := table.slot[choice];
  end;
end;

procedure Move(var t: Table; target: Slot; entry: Entry; displaced: Entry);
begin
  if displaced.occupied then
    t.stash := AsStash(displaced, BucketOf(target), entry.moves + 1);
  else
    Free(t.stash);
  end;
  t.slot[target] := AsSlot(entry);
end;

procedure KickWrite();
var
  target: Slot;
  chosen: boolean;
  empty: Entry;
begin
  Free(empty);
  if kick.swap then
    Move(table, kick.target, kick.entry, kick.displaced);
  else
    Move(table, kick.target, kick.entry, empty);
  end;

  -- Apply the same move to the reference, choosing its own free slot
  assert SameEntry(reference.stash, kick.entry, true) "kick-out moved an entry the reference does not hold";
  chosen := false;
  for s: Slot do
    if !chosen & BucketOf(s) = BucketOf(kick.target) & !reference.slot[s].occupied then
      chosen := true;
      target := s;
    end;
  end;
  if !chosen then target := kick.target; end;
  Move(reference, target, reference.stash, reference.slot[target]);
end;


-- Start state: bucket a has one free slot, foreign sources hold the rest

ruleset unvalidated: boolean do
startstate "fill"
begin
  now := 0;
  undefine table;
  Free(table.slot[0]);
  for s: Slot do
    if s != 0 then
      Free(table.slot[s]);
      table.slot[s].occupied := true;
      table.slot[s].foreign := true;
      table.slot[s].validated := !(s = 1 & unvalidated);
      table.slot[s].stamp := 0;
      table.slot[s].budget := 0;
    end;
  end;
  Free(table.stash);
  table.next_victim := 0;
  reference := table;
  for i: 1..4 do recent[i] := STASH; end;

  in_read := false;
  in_compare := false;
  undefine in_refill;
  in_refill.valid := false;
  undefine in_charge;
  in_charge.valid := false;
  undefine write_one;
  write_one.valid := false;
  undefine write_two;
  write_two.valid := false;
  undefine kick;
  kick.reading := false;
end;
end;


-- One clock edge

ruleset
  enter: boolean;
  a: Address;
  kind: Kind;
  length: Length;
  tick: boolean;
  kick_start: boolean;
  kick_choice: Slot
do
rule "clock"
  (in_compare | kind = Plain)
  & (in_charge.valid | length = 1)
  & (kick_start | kick_choice = 0)
  & (!kick_start | (!kick.reading & table.stash.occupied & table.stash.moves < MOVE_LIMIT
                    & BucketOf(kick_choice) != table.stash.home & !(enter & !in_read)))
==>
var
  next_refill: Stage;
  next_charge: Stage;
  next_write: Stage;
  busy: boolean;
begin
  -- Evaluate the stages
  for i := 4 to 2 by -1 do
    recent[i] := recent[i - 1];
  end;
  recent[1] := STASH;
  undefine next_write;
  next_write.valid := false;
  if in_charge.valid then Charged(length, next_write); end;
  undefine next_charge;
  next_charge.valid := false;
  if in_refill.valid then Refilled(next_charge); end;
  undefine next_refill;
  next_refill.valid := false;
  if in_compare then Decide(a, kind, next_refill); end;

  -- Write the table
  if next_write.valid & next_write.action != ReplyOnly then
    if next_write.place = STASH then
      table.stash := next_write.entry;
    else
      table.slot[next_write.place] := next_write.entry;
    end;
    if next_write.victim then
      table.stash := next_write.displaced;
    end;
  end;

  -- Advance the pipeline
  write_two := write_one;
  write_one := next_write;
  in_charge := next_charge;
  in_refill := next_refill;
  in_compare := in_read;
  in_read := enter;

  -- Finish or drop the kick-out step
  busy := in_read | in_compare | in_refill.valid | in_charge.valid | write_one.valid | write_two.valid;
  if kick.reading then
    if busy then
      cover "kick-out dropped" true;
    else
      KickWrite();
      cover "kick-out moved" true;
    end;
    undefine kick;
    kick.reading := false;
  elsif kick_start then
    KickRead(kick_choice);
  end;

  if tick then now := (now + 1) % TIME_STEPS; end;
end;
end;


-- Properties

invariant "address stored at most once"
  forall a: Address do
    (Holds(table.stash, a) ? 1 : 0) + (Holds(table.slot[0], a) ? 1 : 0) + (Holds(table.slot[1], a) ? 1 : 0)
      + (Holds(table.slot[2], a) ? 1 : 0) + (Holds(table.slot[3], a) ? 1 : 0) <= 1
  end;

invariant "table equals the reference once the requests have written"
  (in_read | in_compare | in_refill.valid | in_charge.valid)
  | (forall s: Slot do SameEntry(table.slot[s], reference.slot[s], false) end
     & SameEntry(table.stash, reference.stash, true)
     & table.next_victim = reference.next_victim);

liveness "pipeline drains"
  !in_read & !in_compare & !in_refill.valid & !in_charge.valid & !write_one.valid & !write_two.valid;

liveness "kick-out empties the stash or reaches its move limit"
  !table.stash.occupied | table.stash.moves = MOVE_LIMIT;

cover "write two ahead patched after a bypassed read"
  in_compare & in_refill.valid & write_two.valid & write_two.action != ReplyOnly;
