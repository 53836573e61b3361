-- Checkpoint, release and replay messages between engine, bin FIFO and debinarizer

const
  SLOTS  : 2;   -- checkpoints (the design has 6)
  TUS    : 3;   -- TUs in a substream
  WORD   : 2;   -- records in a FIFO word (the design has 8)
  DEPTH  : 2;   -- FIFO words
  FLIGHT : 2;   -- FIFO reads in flight to the debinarizer
  HOLD   : 2;   -- words held by the debinarizer (the design has 5)
  CTL    : 2;   -- release and replay messages in flight to the engine

  -- Broken variants, selected by make model-faults
  --   1 the packer leaves a word open after a marker
  --   2 the packer leaves a word open after the end record
  --   3 the flush leaves the FIFO reads in flight
  --   4 a mismatch keeps the held word after the marker's word
  --   5 a replay can overtake an earlier release
  --   6 done is reported as soon as the end record is passed
  --   7 a replay drops only the mismatched checkpoint
  --   8 a mismatch drops the held words before the marker's word
  --   9 the debinarizer keeps a word that arrives between its mismatch and the flush
  FAULT  : 0;

type
  Slot   : 0..SLOTS-1;
  Tu     : 0..TUS-1;
  Kind   : enum { BIN_REC, MARK_REC, TERM_REC };

  -- good is a ghost bit, set when the record lies on the path that survives
  Rec : record
    kind  : Kind;
    tu    : Tu;
    slot  : Slot;
    right : boolean;
    good  : boolean;
  end;

  Word : record
    count : 0..WORD;
    rec   : array [0..WORD-1] of Rec;
  end;

  Msg : record
    replay : boolean;
    slot   : Slot;
  end;

  EnginePhase : enum { E_IDLE, E_RUN, E_FINISHED };
  DebinPhase  : enum { D_IDLE, D_RUN, D_DROP, D_PASSED };

var
  -- engine and its checkpoints
  phase    : EnginePhase;
  tu       : 0..TUS;
  at_bin   : boolean;
  needspec : boolean;
  outside  : boolean;
  oldest   : Slot;
  opened   : 0..SLOTS;
  cp       : array [Slot] of record
               open  : boolean;
               tu    : Tu;
               right : boolean;
             end;

  -- packer, FIFO and reads in flight
  pack     : Word;
  fifo     : array [0..DEPTH-1] of Word;
  stored   : 0..DEPTH;
  flight   : array [0..FLIGHT-1] of Word;
  inflight : 0..FLIGHT;

  -- debinarizer: held words, oldest first, the parser in the first
  dphase   : DebinPhase;
  held     : array [0..HOLD-1] of Word;
  nheld    : 0..HOLD;
  pos      : 0..WORD;
  checked  : boolean;
  expect   : 0..TUS;

  -- ghosts: the engine decodes behind a wrong prediction, a mismatch dropped a held word
  offpath  : boolean;
  dropped  : boolean;

  -- messages to the engine
  ctl      : array [0..CTL-1] of Msg;
  pending  : 0..CTL;

-- helpers

procedure clear_word(var w : Word);
begin
  w.count := 0;
  undefine w.rec;
end;

function slot_of(age : 0..SLOTS) : Slot;
begin
  return (oldest + age) % SLOTS;
end;

-- A marker closes its word, and so does the end record.
function pack_closed() : boolean;
var last : Kind;
begin
  if pack.count = 0 then
    return false;
  end;
  last := pack.rec[pack.count - 1].kind;
  return (last = MARK_REC & FAULT != 1) | (last = TERM_REC & FAULT != 2);
end;

function pack_room() : boolean;
begin
  return pack.count < WORD & !pack_closed();
end;

procedure emit(kind : Kind; right : boolean; slot : Slot);
var r : Rec;
begin
  undefine r;
  r.kind := kind;
  r.good := !offpath;
  if kind != TERM_REC then
    r.tu := tu;
  end;
  if kind = MARK_REC then
    r.slot := slot;
    r.right := right;
  end;
  pack.rec[pack.count] := r;
  pack.count := pack.count + 1;
end;

procedure next_tu(spec : boolean; out : boolean);
begin
  at_bin := false;
  if tu < TUS then
    needspec := spec;
    outside := out;
  else
    undefine needspec;
    undefine outside;
  end;
end;

procedure drop_checkpoints();
begin
  for s : Slot do
    undefine cp[s];
    cp[s].open := false;
  end;
  opened := 0;
end;

procedure send(replay : boolean; slot : Slot);
begin
  ctl[pending].replay := replay;
  ctl[pending].slot := slot;
  pending := pending + 1;
end;

procedure take(index : 0..CTL-1);
begin
  for i := 0 to CTL - 2 do
    if i >= index then
      ctl[i] := ctl[i + 1];
    end;
  end;
  undefine ctl[CTL - 1];
  pending := pending - 1;
end;

procedure shift_held();
begin
  for i := 0 to HOLD - 2 do
    held[i] := held[i + 1];
  end;
  clear_word(held[HOLD - 1]);
  nheld := nheld - 1;
  pos := 0;
end;

-- engine stalls

function waits_for_slot() : boolean;
begin
  return phase = E_RUN & tu < TUS & !at_bin & needspec & opened = SLOTS;
end;

-- start of a substream

procedure reset_block();
begin
  phase := E_IDLE;
  tu := 0;
  undefine at_bin;
  undefine needspec;
  undefine outside;
  oldest := 0;
  drop_checkpoints();
  clear_word(pack);
  for i := 0 to DEPTH - 1 do
    clear_word(fifo[i]);
  end;
  stored := 0;
  for i := 0 to FLIGHT - 1 do
    clear_word(flight[i]);
  end;
  inflight := 0;
  dphase := D_IDLE;
  for i := 0 to HOLD - 1 do
    clear_word(held[i]);
  end;
  nheld := 0;
  pos := 0;
  checked := false;
  expect := 0;
  offpath := false;
  dropped := false;
  undefine ctl;
  pending := 0;
end;

startstate "reset"
  reset_block();
end;

ruleset spec : boolean; out : boolean do
  rule "start substream"
    phase = E_IDLE & dphase = D_IDLE
  ==>
  begin
    assert pending = 0 "unexpected message pending at start";
    phase := E_RUN;
    tu := 0;
    next_tu(spec, out);
    dphase := D_RUN;
    expect := 0;
  end;
end;

-- engine

ruleset right : boolean do
  rule "engine opens checkpoint"
    phase = E_RUN & tu < TUS & !at_bin & needspec
    & opened < SLOTS & pack_room()
  ==>
  var slot : Slot;
  begin
    slot := slot_of(opened);
    assert !cp[slot].open "slot reused while its checkpoint is open";
    emit(MARK_REC, right, slot);
    cp[slot].open := true;
    cp[slot].tu := tu;
    cp[slot].right := right;
    opened := opened + 1;
    if !right then
      offpath := true;
    end;
    at_bin := true;
  end;
end;

rule "engine skips speculation"
  phase = E_RUN & tu < TUS & !at_bin & !needspec
==>
begin
  at_bin := true;
end;

ruleset spec : boolean; out : boolean do
  rule "engine decodes bin"
    phase = E_RUN & tu < TUS & at_bin & (!outside | opened = 0)
    & pack_room()
  ==>
  begin
    emit(BIN_REC, false, 0);
    tu := tu + 1;
    next_tu(spec, out);
  end;
end;

rule "engine decodes terminate bin"
  phase = E_RUN & tu = TUS & pack_room()
==>
begin
  emit(TERM_REC, false, 0);
  phase := E_FINISHED;
  undefine at_bin;
end;

-- packer writes a word

-- While the engine runs, any cycle without a record closes the partial word,
-- so a partial write is free to happen at any time in that phase.
rule "packer writes word"
  pack.count > 0 & stored < DEPTH
  & (pack.count = WORD | pack_closed() | phase = E_RUN)
==>
begin
  fifo[stored] := pack;
  stored := stored + 1;
  clear_word(pack);
end;

-- FIFO read

rule "fifo read"
  stored > 0 & inflight < FLIGHT & dphase = D_RUN
==>
begin
  flight[inflight] := fifo[0];
  inflight := inflight + 1;
  for i := 0 to DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  clear_word(fifo[DEPTH - 1]);
  stored := stored - 1;
end;

rule "word reaches debinarizer"
  inflight > 0 & (nheld < HOLD | (dphase = D_DROP & FAULT != 9))
==>
begin
  assert dphase != D_PASSED & dphase != D_IDLE "word arrives after the end record";
  if dphase = D_RUN | FAULT = 9 then
    held[nheld] := flight[0];
    nheld := nheld + 1;
  end;
  for i := 0 to FLIGHT - 2 do
    flight[i] := flight[i + 1];
  end;
  clear_word(flight[FLIGHT - 1]);
  inflight := inflight - 1;
end;

-- debinarizer checks the first marker ahead of the parser, in any held word

ruleset at_word : 0..HOLD-1; at_record : 0..WORD-1 do
  rule "debinarizer checks marker"
    dphase = D_RUN & !checked & pending < CTL & at_word < nheld
    & at_record < held[at_word].count & (at_word > 0 | at_record >= pos)
    & held[at_word].rec[at_record].kind = MARK_REC
    & forall w : 0..HOLD-1 do
        forall i : 0..WORD-1 do
          ((w < at_word | (w = at_word & i < at_record)) & w < nheld
           & i < held[w].count & (w > 0 | i >= pos))
          -> held[w].rec[i].kind != MARK_REC
        end
      end
  ==>
  var
    r    : Rec;
    keep : 0..HOLD;
  begin
    r := held[at_word].rec[at_record];
    assert r.good "record of a dropped path consumed";
    checked := true;
    send(!r.right, r.slot);

    -- keep the held words up to the marker's own word
    if !r.right then
      dphase := D_DROP;
      keep := at_word + 1;
      if FAULT = 8 then
        for i := 1 to HOLD - 1 do
          if i <= at_word then
            shift_held();
          end;
        end;
        keep := 1;
      end;
      if FAULT = 4 & keep < nheld then
        keep := keep + 1;
      end;
      if keep < nheld then
        for i := 0 to HOLD - 1 do
          if i >= keep then
            clear_word(held[i]);
          end;
        end;
        nheld := keep;
        dropped := true;
      end;
    end;
  end;
end;

-- debinarizer consumes one record

rule "debinarizer consumes record"
  dphase = D_RUN & nheld > 0 & pos < held[0].count
  & (held[0].rec[pos].kind != MARK_REC | checked)
==>
var r : Rec;
begin
  r := held[0].rec[pos];
  assert r.good "record of a dropped path consumed";
  undefine held[0].rec[pos];
  pos := pos + 1;

  switch r.kind
  case BIN_REC:
    assert r.tu = expect "record out of order, lost or twice";
    expect := expect + 1;

  case MARK_REC:
    assert r.tu = expect "record out of order, lost or twice";
    checked := false;

  case TERM_REC:
    assert expect = TUS "end record before the last TU";
    dphase := D_PASSED;
  end;

  if pos = held[0].count then
    shift_held();
  end;
end;

-- engine receives a release or a replay

ruleset index : 0..CTL-1 do
  rule "engine receives message"
    index < pending & (index = 0 | FAULT = 5)
  ==>
  var m : Msg;
  begin
    m := ctl[index];
    take(index);
    assert phase != E_IDLE "message arrives at an idle engine";
    assert cp[m.slot].open "checkpoint released or restored when not open";
    assert m.slot = oldest "checkpoint resolved out of order";

    if !m.replay then
      undefine cp[m.slot];
      cp[m.slot].open := false;
      oldest := (oldest + 1) % SLOTS;
      opened := opened - 1;
    else
      -- restore, then flush packer, FIFO and reads in flight
      phase := E_RUN;
      tu := cp[m.slot].tu;
      at_bin := false;
      needspec := false;
      outside := false;
      offpath := false;
      if FAULT = 7 then
        undefine cp[m.slot];
        cp[m.slot].open := false;
        oldest := (oldest + 1) % SLOTS;
        opened := opened - 1;
      else
        drop_checkpoints();
      end;
      clear_word(pack);
      for i := 0 to DEPTH - 1 do
        clear_word(fifo[i]);
      end;
      stored := 0;
      if FAULT != 3 then
        for i := 0 to FLIGHT - 1 do
          clear_word(flight[i]);
        end;
        inflight := 0;
      end;
      dphase := D_RUN;
      dropped := false;
    end;
  end;
end;

-- done

rule "done"
  dphase = D_PASSED & ((pending = 0 & opened = 0) | FAULT = 6)
==>
begin
  assert pack.count = 0 & stored = 0 & inflight = 0 & nheld = 0 "records left at done";
  phase := E_IDLE;
  undefine at_bin;
  undefine needspec;
  undefine outside;
  tu := 0;
  dphase := D_IDLE;
  expect := 0;
  if FAULT != 6 then
    oldest := 0;
  end;
end;

-- properties

invariant "open count matches the checkpoint ring"
  forall age : 0..SLOTS-1 do
    (age < opened) = cp[slot_of(age)].open
  end;

liveness "substream reaches done"
  phase = E_IDLE & dphase = D_IDLE;

-- collisions the search must reach

cover "release in flight while the engine waits for a free slot"
  pending > 0 & !ctl[0].replay & waits_for_slot();

cover "release and replay in flight together"
  pending = 2 & !ctl[0].replay & ctl[1].replay;

cover "replay in flight while a younger checkpoint fills the last slot"
  pending > 0 & ctl[pending - 1].replay & opened = SLOTS;

cover "replay in flight after the wrong path wrote its end record"
  pending > 0 & ctl[pending - 1].replay & phase = E_FINISHED;

cover "word arrives between mismatch and flush"
  dphase = D_DROP & inflight > 0;

cover "mismatch keeps a word before the marker's word"
  dphase = D_DROP & nheld = HOLD;

cover "mismatch drops a held word after the marker's word"
  dphase = D_DROP & dropped;

cover "end record waiting in the packer with a checkpoint open"
  phase = E_FINISHED & opened > 0 & pack.count > 0;
