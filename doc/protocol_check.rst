Replay protocol model check
===========================

The engine speculates on the scan order of small intra TUs. It writes a marker
record with its prediction into the bin FIFO, saves a checkpoint and goes on
decoding. The debinarizer meets the marker once it has rebuilt the intra mode.
On a match it releases the checkpoint, and on a mismatch it flags a replay, the
FIFO and the debinarizer drop everything behind the marker, and the engine
restores the checkpoint and decodes the TU again with the true scan. Up to six
checkpoints are open, and they resolve in order, so a mismatch always concerns
the oldest one and drops all younger ones.

We checked this protocol with two Murphi models before the RTL was written.
``murphi/replay_messages.m`` holds the messages between engine, FIFO and
debinarizer. ``murphi/fifo_pipeline.m`` holds the FIFO's write packer, banks and
3-cycle read cycle by cycle, including the flush. Both run with
``make model`` (``make -C murphi model`` on its own) in a few seconds each,
outside CI.

Message model
-------------

Each agent is a state machine and each step of it is one rule, so the checker
tries every interleaving and every delay of the messages in flight.

.. list-table::
   :header-rows: 1

   * - Part
     - What it holds
   * - Engine
     - position in the substream, the speculation and saved-set flags of the
       current TU, a ring of checkpoints (oldest pointer and open count), each
       with its TU and whether its prediction is right
   * - Packer
     - the partial word, written when full, when the engine opens a
       speculation, when it stalls and when it is idle after the terminate bin
   * - FIFO
     - words in order, then reads in flight to the debinarizer
   * - Debinarizer
     - current word and position, next TU expected, state (running, dropping,
       past the end record)
   * - Messages to the engine
     - release and replay, in one ordered queue

Records are bins (one per TU), markers (TU, slot, prediction right or wrong)
and the end record. Every record carries a ghost bit that says whether it lies
on the path that survives. A replay reaches the engine, packer, FIFO, reads in
flight and debinarizer in one step, as the replicated request flops do in the
design. The start of the next substream is a rule that fires only after done.

Each TU is chosen freely as speculated or not, with a right or wrong
prediction, and with or without a bin whose context lies outside the saved
sets. A TU decoded again after a replay does not speculate, because its scan is
then known. The engine stalls when it needs a checkpoint and all are open, and
when it needs a context outside the saved sets while any checkpoint is open.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
     - Why it is enough
   * - checkpoints
     - 2
     - 6
     - a replay drops a younger checkpoint, and a release of the older one can
       still be in flight when the younger one mismatches
   * - TUs a substream
     - 3
     - any
     - a third speculated TU finds both checkpoints open, so the engine waits
       for a slot as it does for a seventh in the design
   * - records a word
     - 2
     - 8
     - a marker and the bins behind it share a word
   * - FIFO words, reads in flight
     - 2, 2
     - 1,024, 2
     - a read is in flight while another word waits in the FIFO
   * - messages in flight
     - 2
     - one a cycle
     - a release followed by a replay

The model checks these properties. A failed assertion names the property.

* Ownership: a release or replay names the oldest open checkpoint, an opened
  slot is free, and no release, replay or word is pending when a substream
  starts.
* Data: the debinarizer consumes only records on the surviving path.
* Order and exactly once: records reach the debinarizer in TU order, each
  once, and the end record comes after the last TU.
* Deadlock: no state without a move (Murphi's deadlock check), and from every
  state the block can reach done and idle (a liveness property).

Six cover properties prove that the collisions happen in the search: a release
in flight while the engine waits for a slot, a release and a replay in flight
together, a replay in flight while a younger checkpoint fills the last slot, a
replay in flight after the wrong path wrote its end record, a replay with a
read in flight, and an end record held in the packer with a checkpoint open.
A cover that is never reached fails the run.

FIFO read pipeline model
------------------------

This model steps once per ``core_clk`` cycle. Its inputs in each cycle are a
new word from the packer, the debinarizer finishing its working word, and a
mismatch on a marker in that word. Words carry ghost sequence numbers.

.. list-table::
   :header-rows: 1

   * - Register or table
     - Model
   * - Packer word buffers
     - 2, written in order
   * - Banks
     - 4 banks of 2 rows, bank = word address mod 4, with a ghost bit for a
       word written and not yet read
   * - Pointers and count
     - write pointer, read pointer and words stored (full at 8, empty at 0)
   * - Read pipeline
     - request (edge 0), macro address and chip enable (edge 1), read register
       after the 4:1 mux (edge 2), debinarizer input register (edge 3)
   * - Debinarizer
     - working word, credit of 2 words, next sequence number expected
   * - Replay
     - mismatch register (edge 0), replay request at the FIFO (edge 1), flush
       at the end of that cycle (edge 2)

A read and a write that meet on one bank go to the read, and the packer keeps
the word for the next cycle. When the FIFO is empty, no bank read is in flight
and the input register is free, the packer's oldest word goes straight into the
debinarizer's input register in one cycle. The model has no other stall or
bypass.

Two rows is the smallest size at which a read and a write meet on one bank
while the FIFO is neither empty nor full, because the write address must be
four words ahead of the read address. A credit of two (input register and
working word) is the smallest at which a bank read is in flight while the
packer could take the bypass. Sixteen sequence numbers exceed the twelve words
that the packer, banks and debinarizer can hold, so a stale word cannot alias a
good one.

The model checks that every word is consumed once and in order (which also
catches a word lost to a bank conflict or to the bypass), that no bank read
meets an empty entry, that the bypass and a bank read never land together, that
no word lands on a full input register, that a read takes at most 3 cycles, and
that the pipeline can always drain (liveness and Murphi's deadlock check).
Covers show a read and a write meeting on one bank, both packer buffers full
behind a held write, a flush with a bank read in flight and a held write, an
empty FIFO with a read landing and a packer word waiting, and a full FIFO.

Results
-------

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Check time
     - Result
   * - ``replay_messages``
     - 3,222
     - 7,849
     - below 1 s
     - no error, all covers reached
   * - ``fifo_pipeline``
     - 99,584
     - 303,360
     - 2 s
     - no error, all covers reached

Both verifiers run on two threads, and ``make model`` takes about 16 s with
the C compilation. We also ran larger sizes once by hand, with no error: the
message model with 3 checkpoints and 4 TUs (16,496 states), and with 3
checkpoints, 5 TUs, 3 records a word and 3 FIFO words (46,239 states), and the
pipeline model with 3 rows and 32 sequence numbers (431,616 states, 9 s).

Counterexamples
---------------

Each model has a constant ``FAULT`` that selects one broken variant.
``make -C murphi model-faults`` builds all fourteen and passes only if each one
ends in its own counterexample (about two minutes, mostly compilation), so it
shows that every property bites. The
table gives the short trace that the checker found and the rule that the
design must keep as a result.

.. list-table::
   :header-rows: 1

   * - Variant
     - Fails
     - Trace
     - Rule for the design
   * - messages 1, packer keeps its partial word while the engine stalls
     - deadlock
     - the first TU opens a checkpoint and its next bin needs a context outside
       the saved set, so the engine stalls with the marker alone in the packer,
       and the marker never reaches the debinarizer
     - the packer writes its partial word in every cycle the engine stalls
   * - messages 2, packer keeps the word after the terminate bin
     - deadlock
     - the end record of a substream stays in the packer (DR4)
     - the packer writes its partial word after the terminate bin and when the
       engine is idle
   * - messages 3, flush leaves the reads in flight
     - data
     - a younger marker's word is in flight when the replay lands and is
       consumed afterwards
     - the flush drops every read in flight
   * - messages 4, debinarizer keeps the rest of its word
     - data
     - the mispredicted TU's bin, in the marker's word, is consumed after the
       replay
     - after a mismatch the debinarizer drops the rest of the marker's word
   * - messages 5, a replay overtakes an earlier release
     - ownership
     - the older checkpoint is released, the younger one mismatches, and the
       replay reaches the engine first
     - release and replay reach the engine in the order they were sent
   * - messages 6, done as soon as the end record is passed
     - ownership
     - the last TU's release is still in flight when done is reported and the
       next substream starts
     - done waits until no release is in flight and no checkpoint is open
   * - messages 7, a replay drops only the mismatched checkpoint
     - deadlock
     - a younger checkpoint stays open after a replay, never resolves, and
       done is never reached
     - a replay closes every open checkpoint
   * - pipeline 1, a write that meets a read wins
     - latency
     - the read waits a cycle and lands after 4 cycles
     - on a bank conflict the read wins
   * - pipeline 2, a write that loses is dropped
     - order
     - after the FIFO wraps, a write four words ahead of the read loses its
       bank and the word is missing downstream
     - the packer holds the losing word and writes it in a later cycle
   * - pipeline 3, bypass with a bank read in flight
     - order
     - the FIFO becomes empty with a read in flight, the packer's next word
       takes the bypass and meets the bank word at the input register
     - the bypass waits until no bank read is in flight
   * - pipeline 4, flush leaves the bank reads in flight
     - data
     - a request registered in the cycle of the mismatch lands after the
       flush and is consumed
     - the flush clears the request, macro stage and read register
   * - pipeline 5, flush gives back no credit for dropped reads
     - deadlock
     - each replay with reads in flight loses credit until the debinarizer
       can no longer request
     - the flush restores the debinarizer's full credit
   * - pipeline 6, empty test ignores the pending request
     - data
     - with one word stored, two requests in consecutive cycles read an
       empty entry
     - a request needs more words stored than requests pending
   * - pipeline 7, flush keeps the packer's words
     - data
     - a wrong-path word waiting in the packer is written after the flush and
       consumed
     - the flush empties both packer buffers, a held word included

Decisions the plan left open
----------------------------

The plan does not say these, so we decided them, and the models hold the
design to them.

* A marker is always the first record of its word, because the packer closes
  its partial word before it. After a mismatch the debinarizer can therefore
  drop the whole rest of the marker's word, and nothing before the marker is
  lost.
* A release and a new marker can meet in one cycle. The marker takes the slot
  after the youngest open checkpoint and the release frees the oldest, so they
  touch different slots. When all six are open, the full test uses the
  registered open count, so the slot that a release frees at one edge is
  allocated from the next edge on. That costs one cycle in a rare case and
  avoids a path from the release into the allocation.
* After a replay the ring's oldest pointer stays on the restored slot, and the
  next marker reuses it.
* Release and replay share one path to the engine with the same latency. The
  replay request flops are replicated by context group, but all copies are fed
  from the same message register as the release.
* Done is reported only when the debinarizer has passed the end record, no
  release is in flight and the engine holds no open checkpoint.
* In the cycle in which the replay request is set, the packer writes nothing
  to the banks and empties both word buffers, including a word held by a bank
  conflict. Anything the engine presents in that cycle is dropped as well.
* The flush sets the read pointer to the write pointer and clears the count,
  the request, the macro stage, the read register, the debinarizer's input
  register and its working word, and gives back the full credit. From its
  mismatch edge until the flush, the debinarizer drops every word that lands.
* The debinarizer's request logic looks at its registered mismatch only, so a
  request can still be made in the cycle of the compare. The flush kills it in
  the read register at edge 2.
* The bypass cannot race a bank read. It is taken only when the FIFO is empty,
  no request, macro read or read register is valid, and the input register is
  free at the next edge. A bypassed word reaches the input register one cycle
  after it leaves the packer.
* The debinarizer owes at most two words (input register and working word),
  so at most two reads are in flight, and it requests a word only when the
  stored count exceeds its own pending request. Even one read at a time gives
  a word every 3 cycles, above the word in about 7 cycles that 1.1 bins a
  cycle needs.

What the models leave out
-------------------------

* Context values and the saved sets themselves. A TU only says whether one of
  its bins needs a context outside the sets, so the set contents of DR2 are
  left to the specification's own check and the RTL assertion.
* The aligner and its history stall. It waits on the same releases as the
  seventh checkpoint, so it adds no new case to the message model.
* Timing in the message model. Messages take any time, so the model covers
  every latency but cannot check the 4-cycle replay bound. The pipeline model
  checks the FIFO side of the replay cycle by cycle. The engine's restore
  timing is not modelled.
* Bypass bins, terminate bins other than the last, PCM raw records, the line
  buffer's held write, and the core reset.
* In the pipeline model, record contents and the debinarizer's decoding rate
  (finishing a word is a free input), and a second mismatch before the flush
  of the first, which the debinarizer cannot flag without a re-decoded word.
* Liveness in Murphi means that a drained state stays reachable. A starvation
  that needs a particular input pattern forever would not show.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case to add
   * - messages 1
     - An intra 8x8 luma TU, speculated, whose DC sub-block reaches its first
       greater-than-one flag with the checkpoint open, and a run of seven
       speculated 4x4 TUs so the engine waits for a seventh checkpoint. Both
       must finish, with every word matching the model.
   * - messages 2
     - A substream that ends on a speculated TU, once right and once
       mispredicted, with the end record in a partial word. Done must follow
       the last output transfer (DR4).
   * - messages 3, pipeline 4
     - A mispredicted TU followed by enough bins that two words sit in the
       FIFO and a read is requested in the cycle of the compare. No wrong-path
       syntax or coefficient word may leave, and the RTL asserts that no word
       is consumed while the mismatch or replay request is set.
   * - messages 4
     - A mispredicted TU whose marker word also holds seven of the TU's bins.
   * - messages 5
     - Two speculated TUs back to back, the first right and the second wrong,
       so that the release and the replay are sent in consecutive cycles.
   * - messages 6
     - A substream that ends on a correctly predicted TU, with the start of the
       next substream written in the first cycle after done and once before
       done (refused).
   * - messages 7
     - Three open checkpoints with the oldest mispredicted, then further
       speculations that reuse the slots. The RTL asserts that an allocated
       slot is free and that a release or replay names the oldest open slot.
   * - pipeline 1, 2
     - A stream that fills the FIFO past four words so reads and writes meet
       on one bank, with the debinarizer's ready held off and released in
       bursts. ``FIGURE fifo_read_cycles`` stays at 3 and every word arrives.
   * - pipeline 3
     - The FIFO runs empty while a bank read is in flight and the packer
       closes a word in the same cycle.
   * - pipeline 5
     - Twenty replays, each with reads in flight, then a stretch at full rate.
       The bin rate after the replays equals the rate before.
   * - pipeline 6
     - One word stored and the debinarizer asking in two consecutive cycles.
   * - pipeline 7
     - A mismatch while the packer holds a word lost to a bank conflict and
       its second buffer is full.
