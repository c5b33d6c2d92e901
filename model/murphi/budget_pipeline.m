-- Budget request pipeline

const
  CAP: 3;
  LENGTH_MAX: 1;
  MOVE_LIMIT: 1;
  TICK_CYCLES: 4;
  STASH: 4;
  W2_PATCH: true;

type
  Address: scalarset(2);
  Budget: 0..CAP;
  Ticks: 0..1;
  Length: 1..LENGTH_MAX;
  Moves: 0..MOVE_LIMIT;
  Slot: 0..3;
  Place: 0..STASH;
  Way: enum {WayA, WayB};
  Kind: enum {InsertValidate, Insert, NeedValid};
  Reply: enum {Pass, OverBudget, NoRoom, NotValidated};
  Action: enum {ReplyOnly, Charge, RefillOnly};
  Source: enum {Stored, OneAhead, TwoAhead};

  -- Slots 0 and 1 are bucket a of way A, slots 2 and 3 bucket b of way B.
  -- A foreign entry belongs to a validated source that sends nothing, so it has no budget.
  -- A stored budget is kept refilled to the current tick. In a request's own words it is the
  -- budget at the tick that the request sampled at cycle 26.
  Entry: record
    occupied: boolean;
    foreign: boolean;
    address: Address;
    validated: boolean;
    budget: Budget;
    home: Way;
    moves: Moves;
  end;

  Table: record
    slot: array [Slot] of Entry;
    stash: Entry;
    next_victim: 0..1;
  end;

  -- since counts the ticks after the request sampled now at cycle 26, step the ticks between
  -- the request one ahead and this one, and claim is the slot that the reference wrote for the
  -- request (STASH for none).
  Stage: record
    valid: boolean;
    address: Address;
    kind: Kind;
    length: Length;
    since: Ticks;
    action: Action;
    reply: Reply;
    expected: Reply;
    place: Place;
    claim: Place;
    entry: Entry;
    source: Source;
    refill: Budget;
    step: Ticks;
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
  Claims: array [Slot] of boolean;

  KickStep: record
    reading: boolean;
    target: Slot;
    swap: boolean;
    entry: Entry;
    displaced: Entry;
  end;

var
  quiet: 0..TICK_CYCLES - 1;
  idle: 0..2;
  table: Table;
  reference: Table;
  in_read: boolean;
  in_compare: boolean;
  in_refill: Stage;
  in_charge: Stage;
  write_one: Stage;
  write_two: Stage;
  kick: KickStep;


-- Entries

function Add(budget: Budget; ticks: 0..CAP): Budget;
begin
  if budget + ticks > CAP then return CAP; end;
  return budget + ticks;
end;

function Later(e: Entry; ticks: Ticks): Entry;
var copy: Entry;
begin
  copy := e;
  if copy.occupied & !copy.foreign then
    copy.budget := Add(copy.budget, ticks);
  end;
  return copy;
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
  if x.foreign != y.foreign | x.validated != y.validated then return false; end;
  if !x.foreign & (x.address != y.address | x.budget != y.budget) then return false; end;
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

procedure Claim(var claimed: Claims; var stage: Stage);
begin
  if stage.valid & stage.claim != STASH then
    claimed[stage.claim] := true;
  end;
end;


-- Reference table, one request at a time

procedure Serve(var t: Table; a: Address; kind: Kind; length: Length; claimed: Claims;
                var reply: Reply; var written: Place);
var
  found: boolean;
  place: Place;
  e: Entry;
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
    if kind = NeedValid & !e.validated then
      reply := NotValidated;
    else
      if e.budget >= length then
        e.budget := e.budget - length;
        reply := Pass;
      else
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

  -- Free slot, then a full unvalidated entry, then a victim
  chosen := false;
  for s: Slot do
    if !chosen & !t.slot[s].occupied then
      chosen := true;
      target := s;
    end;
  end;
  for s: Slot do
    if !chosen & !claimed[s] & !t.slot[s].validated & t.slot[s].budget = CAP then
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

procedure Patch(var image: Image; var stage: Stage; source: Source);
begin
  if !stage.valid then return; end;
  if stage.action != ReplyOnly then
    image[stage.place].entry := stage.entry;
    if source = Stored then
      image[stage.place].entry := Later(stage.entry, stage.since);
    end;
    image[stage.place].source := source;
    image[stage.place].known := true;
    if stage.place != STASH then
      image[stage.place].claimed := true;
    end;
  end;
  if stage.victim then
    image[STASH].entry := Later(stage.displaced, stage.since);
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
  -- The request in W1 wrote an edge after the read. The request in W2 wrote on the read's own
  -- edge, which leaves the macro output undefined, but the stash flops and a row taken from
  -- the lookup one ahead already hold that write.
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

procedure Decide(var next: Stage);
var
  image: Image;
  found: boolean;
  place: Place;
  view: View;
  chosen: boolean;
  target: Slot;
begin
  Look(image);
  next.victim := false;

  found := false;
  for p: Place do
    if Holds(image[p].entry, next.address) then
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
    undefine next.entry.budget;
    next.source := view.source;
    if view.source = Stored then
      next.refill := view.entry.budget;
    end;
    if next.kind = NeedValid & !view.entry.validated then
      next.action := RefillOnly;
    else
      next.action := Charge;
      next.entry.validated := view.entry.validated | next.kind = InsertValidate;
    end;
    cover "hit one ahead" view.source = OneAhead;
    cover "hit two ahead" view.source = TwoAhead;
    cover "hit in stash" place = STASH;
    return;
  end;

  -- Absent without insert
  if next.kind = NeedValid then
    next.action := ReplyOnly;
    next.reply := NotValidated;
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

  -- Full unvalidated entry that no request ahead claimed
  for s: Slot do
    if !chosen & !image[s].claimed & !image[s].entry.validated & image[s].entry.budget = CAP then
      chosen := true;
      target := s;
      cover "replace full unvalidated entry" true;
    end;
  end;

  -- Victim to the stash, skipping claimed slots
  if !chosen & !image[STASH].entry.occupied then
    target := table.next_victim;
    if image[target].claimed then
      target := (target + 1) % 2;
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
  next.entry.address := next.address;
  next.entry.validated := next.kind = InsertValidate;
  next.source := Stored;
  next.refill := CAP;
end;

procedure Compare(a: Address; kind: Kind; length: Length; var next: Stage);
var claimed: Claims;
begin
  undefine next;
  next.valid := true;
  next.address := a;
  next.kind := kind;
  next.length := length;
  next.since := 0;

  -- Serve the reference, which skips the slots of the four requests ahead
  for s: Slot do
    claimed[s] := false;
  end;
  Claim(claimed, in_refill);
  Claim(claimed, in_charge);
  Claim(claimed, write_one);
  Claim(claimed, write_two);
  Serve(reference, a, kind, length, claimed, next.expected, next.claim);

  Decide(next);
  undefine next.address;
  undefine next.kind;
end;


-- Cycle 27: refill

procedure Refilled(var next: Stage);
begin
  next := in_refill;
  if next.action = ReplyOnly then return; end;

  switch next.source
  case Stored:
  case TwoAhead:
    assert write_one.valid & write_one.action != ReplyOnly & write_one.place = next.place
      "budget forwarded from the wrong request";
    next.refill := Add(write_one.entry.budget, write_one.since - next.since);
  case OneAhead:
    assert in_charge.valid & in_charge.action != ReplyOnly & in_charge.place = next.place
      "charge loop follows the wrong request";
    next.step := in_charge.since - next.since;
  end;
end;


-- Cycle 28: charge and reply

procedure Charged(var next: Stage);
begin
  next := in_charge;

  if next.action != ReplyOnly then
    if next.source = OneAhead then
      assert write_one.valid & write_one.place = next.place "charge loop lost its predecessor";
      next.refill := Add(write_one.entry.budget, next.step);
    end;
    if next.action = RefillOnly then
      next.entry.budget := next.refill;
      next.reply := NotValidated;
    elsif next.refill >= next.length then
      next.entry.budget := next.refill - next.length;
      next.reply := Pass;
    else
      next.entry.budget := next.refill;
      next.reply := OverBudget;
    end;
  end;
  assert next.reply = next.expected "reply differs from the reference";

  -- Keep only the write
  undefine next.length;
  undefine next.reply;
  undefine next.expected;
  undefine next.source;
  undefine next.refill;
  undefine next.step;
end;


-- Background kick-out

procedure KickRead(choice: 1..2);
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
    if way = WayA then kick.target := choice - 1; else kick.target := choice + 1; end;
    kick.displaced := table.slot[kick.target];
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

function KickStarts(enter: boolean): boolean;
begin
  if kick.reading | !table.stash.occupied then return false; end;
  if table.stash.moves = MOVE_LIMIT then return false; end;

  -- The request that enters cycle 25 without a bypass holds the bank's read port
  return !(enter & !in_read);
end;

function OtherBucketFull(): boolean;
var way: Way;
begin
  if table.stash.home = WayA then way := WayB; else way := WayA; end;
  return forall s: Slot do BucketOf(s) != way | table.slot[s].occupied end;
end;


-- Ticks

-- Ticks come at least TICK_CYCLES edges apart, so a request sees at most one of them.
procedure Tick(var t: Table);
begin
  for s: Slot do
    t.slot[s] := Later(t.slot[s], 1);
  end;
  t.stash := Later(t.stash, 1);
end;

procedure Age(var stage: Stage);
begin
  if stage.valid then
    assert stage.since = 0 "two ticks inside the pipeline";
    stage.since := 1;
  end;
end;


-- Start states: bucket a has one free slot, foreign sources hold the rest
-- A foreign entry that has used up its moves keeps the stash full.

ruleset stash_full: boolean do
startstate "one free slot"
begin
  quiet := TICK_CYCLES - 1;
  idle := 2;
  undefine table;
  for s: Slot do
    Free(table.slot[s]);
    if s != 0 then
      table.slot[s].occupied := true;
      table.slot[s].foreign := true;
      table.slot[s].validated := true;
    end;
  end;
  Free(table.stash);
  if stash_full then
    table.stash.occupied := true;
    table.stash.foreign := true;
    table.stash.validated := true;
    table.stash.home := WayA;
    table.stash.moves := MOVE_LIMIT;
  end;
  table.next_victim := 0;
  reference := table;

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

procedure Clock(var next_refill: Stage; enter: boolean; tick: boolean; choice: 1..2);
var
  next_charge: Stage;
  next_write: Stage;
  starts: boolean;
  busy: boolean;
begin
  -- Evaluate cycles 27 and 28
  starts := KickStarts(enter);
  undefine next_write;
  next_write.valid := false;
  if in_charge.valid then Charged(next_write); end;
  undefine next_charge;
  next_charge.valid := false;
  if in_refill.valid then Refilled(next_charge); end;

  -- Write the table
  if next_write.valid & next_write.action != ReplyOnly then
    if next_write.place = STASH then
      table.stash := Later(next_write.entry, next_write.since);
    else
      table.slot[next_write.place] := Later(next_write.entry, next_write.since);
    end;
    if next_write.victim then
      table.stash := Later(next_write.displaced, next_write.since);
    end;
  end;

  -- Advance the pipeline
  write_two := write_one;
  write_one := next_write;
  in_charge := next_charge;
  in_refill := next_refill;
  in_compare := in_read;
  in_read := enter;

  -- Finish or drop the kick-out step, or start one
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
  elsif starts then
    KickRead(choice);
  end;

  -- Advance time
  if tick then
    quiet := 0;
    Tick(table);
    Tick(reference);
    if kick.reading then
      kick.entry := Later(kick.entry, 1);
      kick.displaced := Later(kick.displaced, 1);
    end;
    Age(in_refill);
    Age(in_charge);
    Age(write_one);
    Age(write_two);
  elsif quiet < TICK_CYCLES - 1 then
    quiet := quiet + 1;
  end;

  -- Let ticks come freely while no request holds a sampled time, to avoid states that differ
  -- only in the tick counter
  if !(in_refill.valid | in_charge.valid | write_one.valid | write_two.valid) then
    quiet := TICK_CYCLES - 1;
  end;

  -- Count the edges since the traffic stopped
  if busy then
    idle := 0;
  elsif idle < 2 then
    idle := idle + 1;
  end;
end;

-- A victim choice is made only when a kick-out starts on a full bucket
function Chooses(enter: boolean; choice: 1..2): boolean;
begin
  return choice = 1 | (KickStarts(enter) & OtherBucketFull());
end;

ruleset a: Address; kind: Kind; length: Length; enter: boolean; tick: boolean; choice: 1..2 do
rule "request at cycle 26"
  in_compare & (!tick | quiet = TICK_CYCLES - 1) & Chooses(enter, choice)
==>
var next: Stage;
begin
  Compare(a, kind, length, next);
  Clock(next, enter, tick, choice);
end;
end;

ruleset enter: boolean; tick: boolean; choice: 1..2 do
rule "no request at cycle 26"
  !in_compare & (!tick | quiet = TICK_CYCLES - 1) & Chooses(enter, choice)
==>
var next: Stage;
begin
  undefine next;
  next.valid := false;
  Clock(next, enter, tick, choice);
end;
end;


-- Properties

invariant "address stored at most once"
  forall a: Address do
    (Holds(table.stash, a) ? 1 : 0) + (Holds(table.slot[0], a) ? 1 : 0) + (Holds(table.slot[1], a) ? 1 : 0)
      + (Holds(table.slot[2], a) ? 1 : 0) + (Holds(table.slot[3], a) ? 1 : 0) <= 1
  end;

invariant "table equals the reference once the served requests have written"
  in_refill.valid | in_charge.valid
  | (forall s: Slot do SameEntry(table.slot[s], reference.slot[s], false) end
     & SameEntry(table.stash, reference.stash, true)
     & table.next_victim = reference.next_victim);

invariant "kick-out settles the stash two edges after the traffic stops"
  idle < 2 | !table.stash.occupied | table.stash.moves = MOVE_LIMIT;

cover "write two ahead patched after a bypassed read"
  in_compare & in_refill.valid & write_two.valid & write_two.action != ReplyOnly;

cover "read of the row written on the same edge"
  in_compare & !in_refill.valid & write_two.valid & write_two.action != ReplyOnly & write_two.place != STASH;
