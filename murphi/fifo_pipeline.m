-- Bin FIFO word buffers, banks and 3-cycle read into the debinarizer's queue and window, one rule firing per core_clk cycle

const
  BANKS   : 4;
  ROWS    : 2;    -- the design has 256
  WORDS   : BANKS * ROWS;
  BUFFERS : 2;    -- packer word buffers
  QUEUE   : 3;    -- debinarizer input queue
  WINDOW  : 2;    -- debinarizer window
  HELD    : QUEUE + WINDOW;
  LATENCY : 3;
  SEQ     : 20;   -- ghost word numbers, above the 17 words that buffers, banks, reads and debinarizer hold

  -- Broken variants, selected by make model-faults
  --   1 a write that meets a read on one bank wins, and the read waits
  --   2 a write that loses to a read is dropped instead of held
  --   3 the kept count ignores a word that the parser finishes in the compare cycle
  --   4 the flush leaves the bank reads in flight
  --   5 the flush returns no credit for the reads it drops
  --   6 the request test ignores the request registered in the cycle before
  --   7 the flush leaves the packer's word buffers
  --   8 a mismatch keeps one word after the marker's word
  --   9 a mismatch keeps only the words before the marker's word
  --  10 the request counts the words that close in the same cycle
  FAULT   : 0;

type
  Addr  : 0..WORDS-1;
  Slot  : 0..BUFFERS-1;
  Seq   : 0..SEQ;
  Mark  : -1..SEQ;
  Age   : 0..LATENCY+2;

  -- Word numbers count from the next word that the parser finishes, so a
  -- correct pipeline adds no states for them. stale is set by a flush on
  -- every word behind the mismatched marker's word.
  Entry : record
    full  : boolean;
    seq   : Seq;
    stale : boolean;
  end;

  Stage : record
    valid  : boolean;
    word   : Entry;
    age    : Age;
  end;

var
  -- word buffers by address bit 0, then the banks
  slot     : array [Slot] of Entry;
  rptr     : Addr;
  banked   : 0..WORDS;
  buffered : 0..BUFFERS;
  mem      : array [Addr] of Entry;
  wseq     : Seq;

  -- read pipeline: request, macro address, read register
  req      : Stage;
  macro    : Stage;
  rdreg    : Stage;

  -- debinarizer
  queue    : array [0..QUEUE-1] of Entry;
  queued   : 0..QUEUE;
  window   : array [0..WINDOW-1] of Entry;
  windowed : 0..WINDOW;
  outstanding : 0..QUEUE;

  -- replay: spec_replay and the kept count, registered together
  mismatch : boolean;
  keep     : 0..HELD;

  -- ghosts: the number of the last mismatched marker's word while it is held,
  -- a mismatch that met a finished word, and a request made in the cycle in
  -- which its word went to its bank
  mark     : Mark;
  shifted  : boolean;
  close_request : boolean;

procedure empty_entry(var e : Entry);
begin
  undefine e;
  e.full := false;
end;

procedure empty_stage(var s : Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure make_stale(var e : Entry);
begin
  if e.full then
    e.stale := true;
    undefine e.seq;
  end;
end;

procedure renumber(var e : Entry);
begin
  if e.full & !e.stale then
    assert e.seq > 0 "word consumed out of order, twice or after a flush";
    e.seq := e.seq - 1;
  end;
end;

function bank(a : Addr) : 0..BANKS-1;
begin
  return a % BANKS;
end;

function head() : Addr;
begin
  return (rptr + banked) % WORDS;
end;

function free_slots() : 0..BUFFERS;
var n : 0..BUFFERS;
begin
  n := 0;
  for s : Slot do
    if !slot[s].full then
      n := n + 1;
    end;
  end;
  return n;
end;

-- held words: the window first, then the queue
function held_stale(index : 0..HELD-1) : boolean;
begin
  if index < windowed then
    return window[index].stale;
  end;
  return queue[index - windowed].stale;
end;

function held_seq(index : 0..HELD-1) : Seq;
begin
  if index < windowed then
    return window[index].seq;
  end;
  return queue[index - windowed].seq;
end;

function in_flight() : 0..QUEUE;
var n : 0..QUEUE;
begin
  n := 0;
  if req.valid then n := n + 1; end;
  if macro.valid then n := n + 1; end;
  if rdreg.valid then n := n + 1; end;
  return n;
end;

function drained() : boolean;
begin
  return buffered = 0 & free_slots() = BUFFERS & banked = 0 & in_flight() = 0
         & queued = 0 & windowed = 0 & outstanding = 0 & !mismatch;
end;

startstate "reset"
  for s : Slot do
    empty_entry(slot[s]);
  end;
  rptr := 0;
  banked := 0;
  buffered := 0;
  for a : Addr do
    empty_entry(mem[a]);
  end;
  wseq := 0;
  empty_stage(req);
  empty_stage(macro);
  empty_stage(rdreg);
  for i := 0 to QUEUE - 1 do
    empty_entry(queue[i]);
  end;
  queued := 0;
  for i := 0 to WINDOW - 1 do
    empty_entry(window[i]);
  end;
  windowed := 0;
  outstanding := 0;
  mismatch := false;
  undefine keep;
  mark := -1;
  shifted := false;
  close_request := false;
end;

-- One core_clk cycle. Inputs: words the packer closes, the parser finishing
-- the first window word, and a mismatch on a marker in held word marker
-- (window first, then queue; HELD means none).

ruleset closes : 0..BUFFERS; finish : boolean; marker : 0..HELD do
  rule "cycle"
    closes <= free_slots()
    & (!finish | (windowed > 0 & !mismatch))
    & (marker = HELD
       | (!mismatch & marker < windowed + queued
          & !held_stale(marker) & held_seq(marker) > mark))
  ==>
  var
    flush       : boolean;
    start_head  : Addr;
    start_fill  : Addr;
    conflict    : boolean;
    read_issue  : boolean;
    write       : boolean;
    lose        : boolean;
    request     : boolean;
    landing     : boolean;
    count       : 0..HELD;
    next_req    : Stage;
    next_macro  : Stage;
    next_rdreg  : Stage;
  begin
    flush := mismatch;
    start_head := head();
    start_fill := (start_head + buffered) % WORDS;

    -- bank port, read first
    conflict := req.valid & !flush & banked > 0 & buffered > 0 & banked < WORDS
                & bank(rptr) = bank(start_head);
    read_issue := req.valid & !flush & !(conflict & FAULT = 1);
    write := buffered > 0 & !flush & banked < WORDS
             & !(read_issue & bank(rptr) = bank(start_head));
    lose := conflict & FAULT = 2;

    -- debinarizer request, against words closed before this cycle and not yet read
    if FAULT = 6 then
      request := banked + buffered > 0;
    elsif FAULT = 10 then
      request := banked + buffered + closes > (req.valid ? 1 : 0);
    else
      request := banked + buffered > (req.valid ? 1 : 0);
    end;
    request := request & !mismatch & queued + outstanding < QUEUE
               & (!req.valid | read_issue);

    -- read register
    empty_stage(next_rdreg);
    if macro.valid then
      next_rdreg := macro;
      next_rdreg.age := macro.age + 1;
    end;

    -- macro stage, from the banks alone
    empty_stage(next_macro);
    if read_issue then
      assert mem[rptr].full "read with no word stored";
      next_macro.valid := true;
      next_macro.word := mem[rptr];
      next_macro.age := req.age + 1;
      empty_entry(mem[rptr]);
    end;

    empty_stage(next_req);
    if request then
      next_req.valid := true;
      next_req.age := 0;
    elsif req.valid & !read_issue & !flush then
      next_req := req;
      next_req.age := req.age + 1;
    end;

    -- packer closes words into free buffers
    for i := 0 to BUFFERS - 1 do
      if i < closes then
        assert !slot[(start_fill + i) % BUFFERS].full "word closed into a full buffer";
        slot[(start_fill + i) % BUFFERS].full := true;
        slot[(start_fill + i) % BUFFERS].seq := wseq;
        slot[(start_fill + i) % BUFFERS].stale := false;
        wseq := wseq + 1;
      end;
    end;

    -- bank write; a lost write still moves the head
    if write then
      assert !mem[start_head].full "write over a word not yet read";
      mem[start_head] := slot[start_head % BUFFERS];
    end;
    if write | lose then
      empty_entry(slot[start_head % BUFFERS]);
    end;

    rptr := (rptr + (read_issue ? 1 : 0)) % WORDS;
    banked := banked + (write | lose ? 1 : 0) - (read_issue ? 1 : 0);
    buffered := buffered + closes - (write | lose ? 1 : 0);
    close_request := request & write & banked = 1;

    -- word landing from the read register
    landing := rdreg.valid & !mismatch;
    if rdreg.valid then
      assert rdreg.age + 1 <= LATENCY "FIFO read takes more than 3 cycles";
    end;
    if landing then
      assert outstanding > 0 "word from the FIFO that was not requested";
      assert queued < QUEUE "input queue overrun";
    end;

    -- compare register: kept words up to the marker's, less one if the window shifts now
    if marker < HELD then
      count := marker + 1;
      if finish & FAULT != 3 then
        count := count - 1;
      end;
      if FAULT = 8 & count < windowed + queued then
        count := count + 1;
      end;
      if FAULT = 9 & count > 0 then
        count := count - 1;
      end;
      keep := count;
      mark := held_seq(marker);
      shifted := finish;
    end;

    -- parser takes the first window word, then one queue word moves up
    if finish then
      assert !window[0].stale & window[0].seq = 0 "word consumed out of order, twice or after a flush";
      for i := 0 to WINDOW - 2 do
        window[i] := window[i + 1];
      end;
      empty_entry(window[WINDOW - 1]);
      windowed := windowed - 1;
    end;
    if !mismatch & queued > 0 & windowed < WINDOW then
      window[windowed] := queue[0];
      windowed := windowed + 1;
      for i := 0 to QUEUE - 2 do
        queue[i] := queue[i + 1];
      end;
      empty_entry(queue[QUEUE - 1]);
      queued := queued - 1;
    end;
    if landing then
      queue[queued] := rdreg.word;
      queued := queued + 1;
    end;
    outstanding := outstanding + (request ? 1 : 0) - (landing ? 1 : 0);

    req := next_req;
    macro := next_macro;
    rdreg := next_rdreg;

    -- flush at the edge after spec_replay rises
    if mismatch then
      for s : Slot do
        make_stale(slot[s]);
      end;
      for a : Addr do
        make_stale(mem[a]);
      end;
      if macro.valid then
        make_stale(macro.word);
      end;
      if rdreg.valid then
        make_stale(rdreg.word);
      end;
      for i := 0 to WINDOW - 1 do
        if i < windowed & !window[i].stale & window[i].seq > mark then
          make_stale(window[i]);
        end;
      end;
      for i := 0 to QUEUE - 1 do
        if i < queued & !queue[i].stale & queue[i].seq > mark then
          make_stale(queue[i]);
        end;
      end;
      wseq := mark + 1;

      if FAULT = 7 then
        rptr := head();
      else
        for s : Slot do
          empty_entry(slot[s]);
        end;
        buffered := 0;
        rptr := 0;
      end;
      banked := 0;
      for a : Addr do
        empty_entry(mem[a]);
      end;
      empty_stage(req);
      if FAULT != 4 then
        empty_stage(macro);
        empty_stage(rdreg);
      end;
      if FAULT != 5 then
        outstanding := 0;
      end;

      if keep < windowed then
        for i := 0 to WINDOW - 1 do
          if i >= keep then
            empty_entry(window[i]);
          end;
        end;
        windowed := keep;
      end;
      if keep < windowed + queued then
        for i := 0 to QUEUE - 1 do
          if i >= keep - windowed then
            empty_entry(queue[i]);
          end;
        end;
        queued := keep - windowed;
      end;
      undefine keep;
      mismatch := false;
      shifted := false;
    elsif marker < HELD then
      mismatch := true;
    end;

    -- renumber after the parser finished a word
    if finish then
      for s : Slot do
        renumber(slot[s]);
      end;
      for a : Addr do
        renumber(mem[a]);
      end;
      if macro.valid then
        renumber(macro.word);
      end;
      if rdreg.valid then
        renumber(rdreg.word);
      end;
      for i := 0 to QUEUE - 1 do
        renumber(queue[i]);
      end;
      for i := 0 to WINDOW - 1 do
        renumber(window[i]);
      end;
      wseq := wseq - 1;
      if mark >= 0 then
        mark := mark - 1;
      end;
    end;
  end;
end;

-- properties

-- The head word is the oldest one still in a buffer, so a read of the head
-- address would take a bank entry that has not been written.
invariant "read of a word still in its word buffer"
  !(req.valid & !mismatch & banked = 0 & buffered > 0);

liveness "pipeline drains"
  drained();

-- collisions the search must reach

cover "read and write meet on one bank"
  req.valid & !mismatch & banked > 0 & buffered > 0 & banked < WORDS
  & bank(rptr) = bank(head());

cover "both buffers full while a write is held"
  buffered = BUFFERS & req.valid & banked > 0 & bank(rptr) = bank(head());

cover "flush with a read in flight and a word in the buffers"
  mismatch & in_flight() > 0 & buffered > 0;

cover "mismatch keeps words before the marker's word and drops one after it"
  mismatch & mark >= 1 & exists i : 0..HELD-1 do
    i < windowed + queued & !held_stale(i) & held_seq(i) > mark
  end;

cover "mismatch in the cycle the parser finishes a word, with a later word held"
  mismatch & shifted & exists i : 0..HELD-1 do
    i < windowed + queued & !held_stale(i) & held_seq(i) > mark
  end;

cover "request made in the cycle in which its word goes to its bank"
  close_request;

cover "three reads in flight"
  outstanding = QUEUE;

cover "FIFO full"
  banked = WORDS;
