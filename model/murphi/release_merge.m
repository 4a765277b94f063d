-- Release and merge protocol

const
  PARTS : 2;
  RING : 4;
  SLOTS : 2;
  CREDITS : 2;
  WINDOW : 1;
  SPAN : 16;
  LAG : 3;

  FAULT_DONE_AT_ISSUE : false;
  FAULT_GATED_CREDIT : false;
  FAULT_GATED_POINTERS : false;
  FAULT_SHALLOW_FIFO : false;
  FAULT_MERGE_HEADS_ONLY : false;

type
  Part : scalarset(PARTS);
  Bin : 0..SPAN-1;
  Distance : -SPAN..SPAN;
  Ring : 0..RING-1;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;
  Credit : 0..CREDITS;
  Held : 0..RING*SLOTS+CREDITS;

  Word : record
    bin : Bin;
    slot : Slot;
  end;

  Partition : record
    enable : boolean;
    credits : Credit;
    drain : Bin;
    done : Bin;
    slot : Slot;
    count : array [Ring] of Count;
    stored : array [Ring] of Bin;
    reads : array [0..CREDITS-1] of Word;
    reading : 0..CREDITS;
  end;

  Receiver : record
    stage : Word;
    staged : boolean;
    fifo : array [0..CREDITS-1] of Word;
    held : 0..CREDITS;
    done : Bin;
    returning : Credit;
  end;

  Tally : record
    accepted : Count;
    delivered : Count;
  end;

var
  now : Bin;
  merged : Bin;
  quiet : boolean;
  part : array [Part] of Partition;
  rx : array [Part] of Receiver;
  owed : array [Part] of Held;
  tally : array [Part] of array [Bin] of Tally;

-- Modulo time

function offset(b : Bin; n : Distance) : Bin;
begin
  return (b + n + SPAN) % SPAN;
end;

function diff(a : Bin; b : Bin) : Distance;
var d : Distance;
begin
  d := (a - b + SPAN) % SPAN;
  if d >= SPAN / 2 then
    d := d - SPAN;
  endif;
  return d;
end;

function before(a : Bin; b : Bin) : boolean;
begin
  return diff(a, b) < 0;
end;

function closing() : Bin;
begin
  return offset(now, -WINDOW);
end;

-- Partition state

function stored(p : Part) : boolean;
begin
  return exists r : Ring do part[p].count[r] > 0 endexists;
end;

function holds(p : Part) : boolean;
begin
  return stored(p) | part[p].reading > 0;
end;

function sort_done(p : Part) : Bin;
begin
  if part[p].reading > 0 & !FAULT_DONE_AT_ISSUE then
    return part[p].reads[0].bin;
  endif;
  return part[p].drain;
end;

function held_words(p : Part) : Distance;
var n : Distance;
begin
  n := part[p].reading + rx[p].held - part[p].slot;
  if rx[p].staged then
    n := n + 1;
  endif;
  for r : Ring do
    n := n + part[p].count[r];
  endfor;
  return n;
end;

function credits_home(p : Part) : Distance;
var n : Distance;
begin
  n := part[p].credits + part[p].reading + rx[p].held + rx[p].returning;
  if rx[p].staged then
    n := n + 1;
  endif;
  return n;
end;

-- Merge state

function level(q : Part) : Bin;
begin
  if rx[q].held > 0 then
    return rx[q].fifo[0].bin;
  endif;
  return rx[q].done;
end;

function may_pop(p : Part) : boolean;
begin
  return forall q : Part do
    q = p | !before(level(q), rx[p].fifo[0].bin) |
    (FAULT_MERGE_HEADS_ONLY & rx[q].held = 0)
  endforall;
end;

procedure move(var b : Bin; k : Bin);
begin
  if !isundefined(b) then
    b := offset(b, -k);
  endif;
end;

-- Shift every time in the state back by k, a multiple of the ring, so that
-- states that differ only by whole turns of the ring are stored once.
procedure rebase(k : Bin);
var t : array [Bin] of Tally;
begin
  if k != 0 then
    now := offset(now, -k);
    merged := offset(merged, -k);
    for p : Part do
      move(part[p].drain, k);
      move(part[p].done, k);
      for r : Ring do
        move(part[p].stored[r], k);
      endfor;
      for i : 0..CREDITS-1 do
        move(part[p].reads[i].bin, k);
        move(rx[p].fifo[i].bin, k);
      endfor;
      move(rx[p].stage.bin, k);
      move(rx[p].done, k);

      t := tally[p];
      for b : Bin do
        tally[p][b] := t[offset(b, k)];
      endfor;
    endfor;
  endif;
end;

procedure advance_merge();
var m : Bin;
var first : boolean;
begin
  first := true;
  for q : Part do
    if first then
      m := level(q);
      first := false;
    elsif before(level(q), m) then
      m := level(q);
    endif;
  endfor;
  assert !before(m, merged) "merge pointer moved backward";
  merged := m;
  rebase(merged - merged % RING);
end;

-- Update the sort_done register. While no word waits in the stage to the
-- top, the new value reaches the receiver with the next beat.
procedure update_done(p : Part);
var b : Bin;
begin
  b := sort_done(p);
  assert !before(b, part[p].done) "sort_done moved backward";
  part[p].done := b;

  if !rx[p].staged & rx[p].done != b then
    assert !before(b, rx[p].done) "sort_done moved backward at the receiver";
    rx[p].done := b;
    advance_merge();
  endif;
end;

function drained() : boolean;
begin
  return forall p : Part do
    !holds(p) & !rx[p].staged & rx[p].held = 0 & rx[p].returning = 0 & owed[p] = 0
  endforall;
end;

startstate "time valid, all empty"
begin
  now := 2;
  merged := closing();
  quiet := false;
  for p : Part do
    undefine part[p];
    part[p].enable := false;
    part[p].credits := CREDITS;
    part[p].drain := closing();
    part[p].done := closing();
    part[p].slot := 0;
    part[p].reading := 0;
    for r : Ring do
      part[p].count[r] := 0;
    endfor;

    undefine rx[p];
    rx[p].staged := false;
    rx[p].held := 0;
    rx[p].done := closing();
    rx[p].returning := 0;

    owed[p] := 0;
    undefine tally[p];
  endfor;
end;

-- Environment

rule "time advances"
  diff(now, merged) < LAG
==>
begin
  now := offset(now, 1);
end;

rule "hits stop"
  !quiet
==>
begin
  quiet := true;
end;

-- Hits arrive one bin late or in the window
ruleset p : Part; n : 0..2 do
  rule "sorter checks a hit"
    !quiet
  ==>
  var b : Bin;
  var r : Ring;
  begin
    part[p].enable := true;
    b := offset(now, n - 2);
    r := b % RING;

    if before(b, closing()) | before(b, part[p].drain) then
      -- late
    elsif diff(b, part[p].drain) >= RING then
      -- early
    elsif part[p].count[r] = SLOTS then
      -- full
    else
      if part[p].count[r] = 0 then
        part[p].stored[r] := b;
      else
        assert part[p].stored[r] = b "ring entry holds another bin";
      endif;
      part[p].count[r] := part[p].count[r] + 1;

      owed[p] := owed[p] + 1;
      if isundefined(tally[p][b].accepted) then
        tally[p][b].accepted := 1;
        tally[p][b].delivered := 0;
      else
        tally[p][b].accepted := tally[p][b].accepted + 1;
      endif;
    endif;
  end;
end;

-- Partition

ruleset p : Part do

  rule "gate closes"
    part[p].enable & !holds(p)
  ==>
  begin
    part[p].enable := false;
  end;

  rule "read engine issues a read"
    part[p].enable & before(part[p].drain, closing()) &
    part[p].count[part[p].drain % RING] > 0 & part[p].credits > 0
  ==>
  var r : Ring;
  var n : 0..CREDITS;
  begin
    r := part[p].drain % RING;
    assert part[p].stored[r] = part[p].drain "read of a ring entry that holds another bin";

    n := part[p].reading;
    assert n < CREDITS "read pipeline overflow";
    part[p].reads[n].bin := part[p].drain;
    part[p].reads[n].slot := part[p].slot;
    part[p].reading := n + 1;
    part[p].credits := part[p].credits - 1;

    if part[p].slot + 1 = part[p].count[r] then
      part[p].count[r] := 0;
      undefine part[p].stored[r];
      part[p].slot := 0;
      part[p].drain := offset(part[p].drain, 1);
    else
      part[p].slot := part[p].slot + 1;
    endif;
    update_done(p);
  end;

  rule "read engine skips an empty bin"
    part[p].enable & stored(p) & before(part[p].drain, closing()) &
    part[p].count[part[p].drain % RING] = 0
  ==>
  begin
    part[p].drain := offset(part[p].drain, 1);
    update_done(p);
  end;

  rule "idle drain pointer follows closing"
    !stored(p) & before(part[p].drain, closing()) &
    (part[p].enable | !FAULT_GATED_POINTERS)
  ==>
  begin
    part[p].drain := closing();
    update_done(p);
  end;

  rule "output register sends a word"
    part[p].enable & part[p].reading > 0 & !rx[p].staged
  ==>
  var w : Word;
  begin
    w := part[p].reads[0];
    for i : 0..CREDITS-2 do
      part[p].reads[i] := part[p].reads[i + 1];
    endfor;
    undefine part[p].reads[CREDITS - 1];
    part[p].reading := part[p].reading - 1;

    assert !before(w.bin, part[p].done) "sort_done moved backward";
    rx[p].stage := w;
    rx[p].staged := true;
    update_done(p);
  end;

  rule "credit reaches the partition"
    rx[p].returning > 0
  ==>
  begin
    rx[p].returning := rx[p].returning - 1;
    if FAULT_GATED_CREDIT & !part[p].enable then
      -- lost behind the stopped clock
    else
      assert part[p].credits < CREDITS "credit arrives at a full counter";
      part[p].credits := part[p].credits + 1;
    endif;
  end;

end;

-- Top

ruleset p : Part do

  rule "receiver takes a word"
    rx[p].staged
  ==>
  var w : Word;
  begin
    w := rx[p].stage;
    undefine rx[p].stage;
    rx[p].staged := false;

    assert !before(w.bin, rx[p].done) "word behind sort_done";
    if FAULT_SHALLOW_FIFO then
      assert rx[p].held < CREDITS - 1 "word arrives at a full receive FIFO";
    else
      assert rx[p].held < CREDITS "word arrives at a full receive FIFO";
    endif;
    rx[p].fifo[rx[p].held] := w;
    rx[p].held := rx[p].held + 1;

    assert !before(part[p].done, w.bin) "sort_done behind the word it follows";
    rx[p].done := part[p].done;
    advance_merge();
  end;

  rule "merge pops a word"
    rx[p].held > 0 & may_pop(p)
  ==>
  var w : Word;
  begin
    w := rx[p].fifo[0];
    for i : 0..CREDITS-2 do
      rx[p].fifo[i] := rx[p].fifo[i + 1];
    endfor;
    undefine rx[p].fifo[CREDITS - 1];
    rx[p].held := rx[p].held - 1;

    assert w.bin = merged "merge output bin out of order";

    assert !isundefined(tally[p][w.bin].accepted) "word delivered that was never accepted";
    assert w.slot = tally[p][w.bin].delivered "word duplicated or out of slot order";
    tally[p][w.bin].delivered := tally[p][w.bin].delivered + 1;
    if tally[p][w.bin].delivered = tally[p][w.bin].accepted then
      undefine tally[p][w.bin];
    endif;
    owed[p] := owed[p] - 1;

    assert rx[p].returning < CREDITS "credit return overflow";
    rx[p].returning := rx[p].returning + 1;
    advance_merge();
  end;

end;

-- Checks

invariant "credits conserved"
  forall p : Part do credits_home(p) = CREDITS endforall;

invariant "every accepted word held exactly once"
  forall p : Part do held_words(p) = owed[p] endforall;

invariant "drain pointer never passes closing"
  forall p : Part do !before(closing(), part[p].drain) endforall;

invariant "sort_done never past a word still to leave"
  forall p : Part do
    !before(part[p].drain, part[p].done) &
    (part[p].reading = 0 | !before(part[p].reads[0].bin, part[p].done))
  endforall;


cover "hits stopped and all drained"
  quiet & drained();

cover "hit would be dropped as full"
  !quiet & exists p : Part do exists r : Ring do
    part[p].count[r] = SLOTS & !before(part[p].stored[r], closing())
  endexists endexists;

cover "credit returns to a gated partition"
  exists p : Part do !part[p].enable & rx[p].returning > 0 endexists;

cover "merge holds a word for the other partition"
  exists p : Part do
    rx[p].held > 0 &
    exists q : Part do q != p & before(level(q), rx[p].fifo[0].bin) endexists
  endexists;
