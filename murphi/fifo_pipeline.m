-- Bin FIFO write packer, banks and 3-cycle read, one rule firing per core_clk cycle

const
  BANKS  : 4;
  ROWS   : 2;    -- the design has 256
  WORDS  : BANKS * ROWS;
  BUFFERS: 2;    -- packer word buffers
  CREDIT : 2;    -- words the debinarizer may have requested but not finished
  SEQ    : 16;   -- ghost word numbers, more than the words the pipeline can hold
  LATENCY: 3;

  -- Broken variants, selected by the make targets ending in _fault
  --   1 a write that meets a read on one bank wins, and the read waits
  --   2 a write that loses to a read is dropped instead of held
  --   3 the bypass is taken with bank reads still in flight
  --   4 the flush leaves the bank reads in flight
  --   5 the flush returns no credit for reads it drops
  --   6 the debinarizer's empty test ignores its own pending request
  --   7 the flush leaves the packer's held words
  FAULT  : 0;

type
  Addr : 0..WORDS-1;
  Seq  : 0..SEQ-1;
  Age  : 0..LATENCY+2;

  Stage : record
    valid : boolean;
    seq   : Seq;
    age   : Age;
  end;

var
  -- packer
  buf     : array [0..BUFFERS-1] of Stage;
  held    : 0..BUFFERS;
  wseq    : Seq;

  -- banks, with a ghost bit for a written word not yet read
  mem     : array [Addr] of record
              full : boolean;
              seq  : Seq;
            end;
  wptr    : Addr;
  rptr    : Addr;
  count   : 0..WORDS;

  -- read pipeline: request, macro address, read register, input register
  req     : Stage;
  macro   : Stage;
  rdreg   : Stage;
  din     : Stage;

  -- debinarizer
  work    : Stage;
  credit  : 0..CREDIT;
  rseq    : Seq;

  -- replay: mismatch in the debinarizer, then the request at the FIFO
  mismatch: boolean;
  flush   : boolean;

procedure empty(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

function bank(a : Addr) : 0..BANKS-1;
begin
  return a % BANKS;
end;

function occupancy() : 0..5;
var n : 0..5;
begin
  n := 0;
  if req.valid then n := n + 1; end;
  if macro.valid then n := n + 1; end;
  if rdreg.valid then n := n + 1; end;
  if din.valid then n := n + 1; end;
  if work.valid then n := n + 1; end;
  return n;
end;

function drained() : boolean;
begin
  return held = 0 & count = 0 & occupancy() = 0 & credit = CREDIT
         & !mismatch & !flush;
end;

startstate "reset"
  for i := 0 to BUFFERS - 1 do
    empty(buf[i]);
  end;
  held := 0;
  wseq := 0;
  for a : Addr do
    undefine mem[a];
    mem[a].full := false;
  end;
  wptr := 0;
  rptr := 0;
  count := 0;
  empty(req);
  empty(macro);
  empty(rdreg);
  empty(din);
  empty(work);
  credit := CREDIT;
  rseq := 0;
  mismatch := false;
  flush := false;
end;

-- one core_clk cycle; inputs are the engine's new word, the debinarizer
-- finishing its word and a mismatch on a marker in that word

ruleset engine_word : boolean; finish : boolean; wrong : boolean do
  rule "cycle"
    (!engine_word | held < BUFFERS)
    & (!finish | (work.valid & !mismatch & !flush))
    & (!wrong | (work.valid & !finish & !mismatch & !flush))
  ==>
  var
    dropping   : boolean;
    conflict   : boolean;
    read_issue : boolean;
    bypass     : boolean;
    write      : boolean;
    request    : boolean;
    din_free   : boolean;
    in_flight  : boolean;
    landing    : Stage;
    next_req   : Stage;
    next_macro : Stage;
    next_rdreg : Stage;
    next_din   : Stage;
    next_work  : Stage;
  begin
    dropping := mismatch | flush;

    -- bank port arbitration, read first
    read_issue := req.valid;
    conflict := req.valid & held > 0 & bank(rptr) = bank(wptr) & count < WORDS & !flush;
    if conflict & FAULT = 1 then
      read_issue := false;
    end;

    -- bypass around the banks into the input register
    din_free := !din.valid | (!dropping & (!work.valid | finish));
    in_flight := req.valid | macro.valid | rdreg.valid;
    if FAULT = 3 then
      in_flight := false;
    end;
    bypass := held > 0 & count = 0 & credit > 0 & !in_flight & din_free
              & !dropping;

    write := held > 0 & !bypass & count < WORDS & !flush
             & !(read_issue & bank(rptr) = bank(wptr));

    -- debinarizer request, only for a word known to be in the banks
    if FAULT = 6 then
      request := count > 0;
    else
      request := count > (req.valid ? 1 : 0);
    end;
    request := request & credit > 0 & !dropping & (!req.valid | read_issue);

    -- read pipeline
    empty(next_req);
    if request then
      next_req.valid := true;
      next_req.age := 0;
    elsif req.valid & !read_issue then
      next_req := req;
      next_req.age := req.age + 1;
    end;

    empty(next_macro);
    if read_issue then
      assert mem[rptr].full "read of a bank entry that holds no word";
      next_macro.valid := true;
      next_macro.seq := mem[rptr].seq;
      next_macro.age := req.age + 1;
      undefine mem[rptr];
      mem[rptr].full := false;
      rptr := (rptr + 1) % WORDS;
      count := count - 1;
    end;

    empty(next_rdreg);
    if macro.valid then
      next_rdreg := macro;
      next_rdreg.age := macro.age + 1;
    end;

    -- input register and working word
    empty(landing);
    if rdreg.valid then
      landing := rdreg;
      landing.age := rdreg.age + 1;
      assert landing.age <= LATENCY "FIFO read takes more than 3 cycles";
    end;
    if bypass then
      assert !landing.valid "bypass and bank read land together";
      landing := buf[0];
      landing.age := 1;
    end;

    next_work := work;
    if finish then
      empty(next_work);
      credit := credit + 1;
    end;
    next_din := din;
    if !dropping & !next_work.valid & din.valid then
      assert din.seq = rseq "word consumed out of order, twice or after a flush";
      next_work := din;
      rseq := (rseq + 1) % SEQ;
      empty(next_din);
    end;
    if landing.valid & !dropping then
      assert !next_din.valid "word lands on a full input register";
      next_din := landing;
    end;

    -- packer
    if write then
      assert !mem[wptr].full "write over a word not yet read";
      mem[wptr].full := true;
      mem[wptr].seq := buf[0].seq;
      wptr := (wptr + 1) % WORDS;
      count := count + 1;
    end;
    if write | bypass | (conflict & FAULT = 2) then
      for i := 0 to BUFFERS - 2 do
        buf[i] := buf[i + 1];
      end;
      empty(buf[BUFFERS - 1]);
      held := held - 1;
    end;
    if engine_word then
      buf[held].valid := true;
      buf[held].seq := wseq;
      buf[held].age := 0;
      held := held + 1;
      wseq := (wseq + 1) % SEQ;
    end;
    if request | bypass then
      credit := credit - 1;
    end;

    req := next_req;
    macro := next_macro;
    rdreg := next_rdreg;
    din := next_din;
    work := next_work;

    -- flush at the end of the cycle in which the replay request is seen
    if flush then
      if FAULT != 7 then
        for i := 0 to BUFFERS - 1 do
          empty(buf[i]);
        end;
        held := 0;
      end;
      for a : Addr do
        undefine mem[a];
        mem[a].full := false;
      end;
      rptr := wptr;
      count := 0;
      empty(req);
      if FAULT != 4 then
        empty(macro);
        empty(rdreg);
      end;
      if FAULT = 5 then
        credit := credit + (din.valid ? 1 : 0) + (work.valid ? 1 : 0);
      else
        credit := CREDIT;
      end;
      empty(din);
      empty(work);
      rseq := wseq;
    end;

    flush := mismatch;
    mismatch := wrong;
  end;
end;

-- properties

liveness "pipeline drains"
  drained();

-- collisions the search must reach

cover "read and write meet on one bank"
  req.valid & held > 0 & bank(rptr) = bank(wptr) & count > 0 & count < WORDS;

cover "both packer buffers full while a write is held"
  held = BUFFERS & req.valid & bank(rptr) = bank(wptr) & count > 0;

cover "flush with a bank read and a held write"
  flush & (macro.valid | rdreg.valid) & held > 0;

cover "bypass possible with a read landing"
  held > 0 & count = 0 & rdreg.valid & !din.valid;

cover "FIFO full"
  count = WORDS;
