-- Sorter write and drain pipeline

const
  RING : 4;
  SLOTS : 2;
  CREDITS : 2;
  WINDOW : 1;
  CLOSE_DELAY : 3;
  SPAN : 16;
  LAG : 3;
  BANKS : 2;
  ROWS : RING / BANKS * SLOTS;

  FAULT_DONE_AT_ISSUE : false;
  FAULT_NO_CLOSE_DELAY : false;
  FAULT_EARLY_PAST_RING : false;
  FAULT_NO_EMPTY_SKIP : false;
  FAULT_LEAP_PAST_STOP : false;

type
  Bin : 0..SPAN-1;
  Distance : -SPAN..SPAN;
  Ring : 0..RING-1;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;
  Credit : 0..CREDITS;
  Bank : 0..BANKS-1;
  Row : 0..ROWS-1;

  Write : record
    bank : Bank;
    row : Row;
    bin : Bin;
  end;

  Read : record
    bank : Bank;
    row : Row;
    bin : Bin;
    slot : Slot;
  end;

  Word : record
    bin : Bin;
    slot : Slot;
    data : Bin;
  end;

var
  close : Bin;
  closed : array [1..CLOSE_DELAY] of Bin;
  drain : Bin;
  slot : Slot;
  count : array [Ring] of Count;
  credits : Credit;
  credit_in : boolean;
  outside : Credit;

  w1 : Bin;
  w2 : Bin;
  wr : Write;
  mem : array [Bank] of array [Row] of Bin;

  r0 : Read;
  sram : Word;
  dreg : Word;
  outr : Word;
  done : Bin;

  last : Word;
  quiet : boolean;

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

-- Sorter state

function close_read() : Bin;
begin
  if FAULT_NO_CLOSE_DELAY then
    return close;
  endif;
  return closed[CLOSE_DELAY];
end;

function hit_offset(n : 1..3) : Distance;
begin
  if n = 1 then
    return -1;
  elsif n = 2 then
    return 0;
  endif;
  return WINDOW + 1;
end;

function stored() : boolean;
begin
  return exists r : Ring do count[r] > 0 endexists;
end;

-- Bins from D to the first later bin that holds words or is not closed,
-- at most one turn of the ring less one bin
function reach(d : Bin) : Distance;
begin
  for j : 1..RING-1 do
    if count[offset(d, j) % RING] > 0 | !before(offset(d, j), close_read()) then
      return j;
    endif;
  endfor;
  return RING - 1;
end;

-- D moves by leap bins, or up to the reach when that is nearer
function advance(d : Bin; leap : Distance) : Bin;
var n : Distance;
begin
  n := reach(d);
  if leap < n then
    n := leap;
  elsif FAULT_LEAP_PAST_STOP then
    n := n + 1;
  endif;
  return offset(d, n);
end;

function row_of(r : Ring; s : Slot) : Row;
begin
  return r / BANKS * SLOTS + s;
end;

function in_flight() : Distance;
var n : Distance;
begin
  n := outside;
  if credit_in then n := n + 1; endif;
  if !isundefined(r0.bin) then n := n + 1; endif;
  if !isundefined(sram.bin) then n := n + 1; endif;
  if !isundefined(dreg.bin) then n := n + 1; endif;
  if !isundefined(outr.bin) then n := n + 1; endif;
  return n;
end;

function drained() : boolean;
begin
  return !stored() & isundefined(w1) & isundefined(w2) & isundefined(wr.bin) &
    isundefined(r0.bin) & isundefined(sram.bin) & isundefined(dreg.bin) &
    isundefined(outr.bin) &
    forall b : Bank do forall a : Row do isundefined(mem[b][a]) endforall endforall;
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
begin
  if k != 0 then
    close := offset(close, -k);
    for i : 1..CLOSE_DELAY do
      move(closed[i], k);
    endfor;
    move(drain, k);
    move(done, k);
    move(w1, k);
    move(w2, k);
    move(wr.bin, k);
    for b : Bank do
      for a : Row do
        move(mem[b][a], k);
      endfor;
    endfor;
    move(r0.bin, k);
    move(sram.bin, k);
    move(sram.data, k);
    move(dreg.bin, k);
    move(dreg.data, k);
    move(outr.bin, k);
    move(outr.data, k);
    move(last.bin, k);
    move(last.data, k);
  endif;
end;

startstate "time valid, all empty"
begin
  undefine close;
  close := 1;
  for i : 1..CLOSE_DELAY do
    closed[i] := close;
  endfor;
  drain := close;
  slot := 0;
  for r : Ring do
    count[r] := 0;
  endfor;
  credits := CREDITS;
  credit_in := false;
  outside := 0;

  undefine w1;
  undefine w2;
  undefine wr;
  undefine mem;
  undefine r0;
  undefine sram;
  undefine dreg;
  undefine outr;
  done := close;
  undefine last;
  quiet := false;
end;

rule "hits stop"
  !quiet
==>
begin
  quiet := true;
end;

-- One clock edge. A hit may come from the arbiter, one bin late, in the
-- closing bin or one bin ahead of time, time may advance and the top may
-- return a credit. A move of D past empty closed bins goes up to leap bins,
-- which covers a look-ahead that is some cycles old.
ruleset hit : 0..3; tick : boolean; credit : boolean; leap : 1..RING-1 do
  rule "edge"
    (hit = 0 | !quiet) & (!tick | diff(close, done) < LAG) & (!credit | outside > 0)
  ==>
  var next_w2 : Bin;
  var next_wr : Write;
  var next_r0 : Read;
  var next_sram : Word;
  var next_drain : Bin;
  var next_slot : Slot;
  var next_count : array [Ring] of Count;
  var next_credits : Distance;
  var next_done : Bin;
  var next_mem : array [Bank] of array [Row] of Bin;
  var r : Ring;
  var n : Count;
  var wrote : boolean;
  var written : Ring;
  var cleared : boolean;
  begin
    next_count := count;
    next_mem := mem;
    next_drain := drain;
    next_slot := slot;
    next_credits := credits;
    undefine next_w2;
    undefine next_wr;
    undefine next_r0;
    undefine next_sram;
    wrote := false;
    cleared := false;

    -- check the hit in W1
    if !isundefined(w1) then
      if before(w1, close) | before(w1, drain) then
        -- late
      elsif diff(w1, drain) >= RING + (FAULT_EARLY_PAST_RING ? 1 : 0) then
        -- early
      else
        next_w2 := w1;
      endif;
    endif;

    -- count the hit in W2 and register its write
    if !isundefined(w2) then
      r := w2 % RING;
      n := count[r];
      if n < SLOTS then
        next_count[r] := n + 1;
        next_wr.bank := r % BANKS;
        next_wr.row := row_of(r, n);
        next_wr.bin := w2;
        wrote := true;
        written := r;
      endif;
    endif;

    -- write the SRAM
    if !isundefined(wr.bin) then
      if !isundefined(r0.bin) then
        assert !(r0.bank = wr.bank & r0.row = wr.row) "read and write of one SRAM address in one cycle";
      endif;
      assert isundefined(mem[wr.bank][wr.row]) "write over a word not yet read";
      next_mem[wr.bank][wr.row] := wr.bin;
    endif;

    -- sample the read address
    if !isundefined(r0.bin) then
      assert !isundefined(mem[r0.bank][r0.row]) "read of an address that holds no word";
      next_sram.bin := r0.bin;
      next_sram.slot := r0.slot;
      next_sram.data := mem[r0.bank][r0.row];
      undefine next_mem[r0.bank][r0.row];
    endif;

    -- run the read engine
    r := drain % RING;
    if !stored() & isundefined(w1) & isundefined(w2) then
      if before(drain, close_read()) then
        next_drain := close_read();
      endif;
    elsif before(drain, close_read()) & count[r] = 0 & !FAULT_NO_EMPTY_SKIP then
      next_drain := advance(drain, leap);
    elsif before(drain, close_read()) & slot < count[r] & (credits > 0 | credit_in) then
      next_r0.bank := r % BANKS;
      next_r0.row := row_of(r, slot);
      next_r0.bin := drain;
      next_r0.slot := slot;
      next_credits := next_credits - 1;
      if slot + 1 = count[r] then
        next_count[r] := 0;
        cleared := true;
        next_slot := 0;
        next_drain := advance(drain, leap);
      else
        next_slot := slot + 1;
      endif;
    endif;
    if wrote & cleared then
      assert written != r "bin count cleared and counted in one cycle";
    endif;

    -- form sort_done
    if FAULT_DONE_AT_ISSUE then
      next_done := drain;
    elsif !isundefined(dreg.bin) then
      next_done := dreg.bin;
    elsif !isundefined(sram.bin) then
      next_done := sram.bin;
    elsif !isundefined(r0.bin) then
      next_done := r0.bin;
    else
      next_done := drain;
    endif;
    assert !before(next_done, done) "sort_done moved backward";

    -- load the output register
    if !isundefined(dreg.bin) then
      assert dreg.data = dreg.bin "word read from another bin";
      if !isundefined(last.bin) & dreg.bin = last.bin then
        assert dreg.slot = last.slot + 1 "word out of slot order";
      else
        assert dreg.slot = 0 "bin starts past its first slot";
        if !isundefined(last.bin) then
          assert before(last.bin, dreg.bin) "word out of bin order";
        endif;
      endif;
      last := dreg;
    endif;

    -- pass credits
    if credit_in then
      next_credits := next_credits + 1;
    endif;
    if credit then
      outside := outside - 1;
    endif;
    if !isundefined(outr.bin) then
      outside := outside + 1;
    endif;

    -- clock every register
    for i := CLOSE_DELAY to 2 by -1 do
      closed[i] := closed[i - 1];
    endfor;
    closed[1] := close;
    if tick then
      close := offset(close, 1);
    endif;

    if hit = 0 then
      undefine w1;
    else
      w1 := offset(close, hit_offset(hit));
    endif;
    if isundefined(next_w2) then
      undefine w2;
    else
      w2 := next_w2;
    endif;
    wr := next_wr;
    mem := next_mem;
    count := next_count;
    r0 := next_r0;
    outr := dreg;
    dreg := sram;
    sram := next_sram;
    drain := next_drain;
    slot := next_slot;
    credits := next_credits;
    credit_in := credit;
    done := next_done;

    if !isundefined(last.bin) then
      if before(last.bin, done) then
        undefine last;
      endif;
    endif;
    rebase(done - done % RING);
  end;
end;

-- Checks

invariant "credits conserved"
  credits + in_flight() = CREDITS;

invariant "drain pointer never passes closing"
  !before(close_read(), drain) & !before(close, close_read());

invariant "sort_done equals the bin of the word on the port"
  isundefined(outr.bin) | outr.bin = done;

invariant "sort_done never past a word still to leave"
  !before(drain, done) &
  (isundefined(r0.bin) | !before(r0.bin, done)) &
  (isundefined(sram.bin) | !before(sram.bin, done)) &
  (isundefined(dreg.bin) | !before(dreg.bin, done)) &
  (isundefined(w2) | !before(w2, done));

invariant "stored words lie in their own bin"
  forall b : Bank do forall a : Row do
    isundefined(mem[b][a]) |
    (mem[b][a] % RING = b + a / SLOTS * BANKS &
     ((!before(mem[b][a], drain) & diff(mem[b][a], drain) < RING) |
      (!isundefined(r0.bin) & r0.bank = b & r0.row = a)))
  endforall endforall;


cover "hit waits in W1 for a bin that is early"
  !isundefined(w1) & !before(w1, close) & !before(w1, drain) & diff(w1, drain) >= RING;

cover "hit waits in W2 for a full bin"
  !isundefined(w2) & count[w2 % RING] = SLOTS;

cover "read and write in one bank in one cycle"
  !isundefined(wr.bin) & !isundefined(r0.bin) & wr.bank = r0.bank;

cover "hits stopped and all drained"
  quiet & drained();

cover "words on the port back to back"
  !isundefined(outr.bin) & !isundefined(dreg.bin);
