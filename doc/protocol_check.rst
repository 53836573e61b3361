Replay protocol model check
===========================

The engine speculates on the scan order of small intra TUs.
At the start of such a residual it hands the FIFO a marker record with its prediction, saves a checkpoint and goes on decoding.
The packer closes the FIFO word right after the marker, so the marker is the last record of its word other than padding.
The debinarizer checks the marker as soon as the marker's word is held in its window or input queue and the mode it needs is known.
On a match it releases the checkpoint.
On a mismatch it flags a replay, keeps the words it holds up to the marker's word, because the records before the marker are on the decoded path, and drops every later word along with the reads in flight and the FIFO's contents.
The engine then restores the checkpoint and decodes the TU again with the true scan.
Up to six checkpoints are open and they resolve in order, so a mismatch always concerns the oldest one and drops all younger ones.

Two Murphi models check this protocol.
``murphi/replay_messages.m`` holds the messages between engine, FIFO and debinarizer.
``murphi/fifo_pipeline.m`` holds the FIFO's word buffers, banks and 3-cycle read, and the debinarizer's input queue and window, cycle by cycle, including the flush.
Both were written before the RTL and were later brought to the packer and debinarizer as built (the changes are listed below).
``make model`` (``make -C murphi model`` on its own) runs both in about 15 s, outside CI.

Message model
-------------

Each agent is a state machine and each step of it is one rule, so the checker tries every interleaving and every delay of the messages in flight.

.. list-table::
   :header-rows: 1

   * - Part
     - What it holds
   * - Engine
     - position in the substream, the speculation and saved-set flags of the current TU, and a ring of checkpoints (oldest pointer and open count), each with its TU and whether its prediction is right
   * - Packer
     - the partial word, which a marker or the end record closes and which is written when full or closed, and at any time while the engine runs, as a cycle without records does in the design
   * - FIFO
     - words in order, then reads in flight to the debinarizer
   * - Debinarizer
     - held words with the parser's position in the first, whether the first marker ahead of the parser has been checked, the next TU expected, and its state (running, dropping, past the end record)
   * - Messages to the engine
     - release and replay, in one ordered queue

Records are bins (one per TU), markers (TU, slot, prediction right or wrong) and the end record.
Every record carries a ghost bit that says whether it lies on the path that survives.
The debinarizer checks the first marker ahead of the parser in any held word, and the parser takes a marker only after its check, as the design's ``marker_resolved`` allows.
After a mismatch the debinarizer keeps its held words up to the marker's word and drops every word that arrives until the replay reaches the engine.
That step restores the engine and empties the packer, the FIFO and the reads in flight, and the debinarizer runs again from it.
The start of the next substream is a rule that fires only after done.

Each TU is chosen freely as speculated or not, with a right or wrong prediction, and with or without a bin whose context lies outside the saved sets.
A TU decoded again after a replay does not speculate, because its scan is then known.
The engine stalls when it needs a checkpoint and all are open, and when it needs a context outside the saved sets while any checkpoint is open.

.. list-table::
   :header-rows: 1

   * - Size
     - Model
     - Design
     - Why it is enough
   * - checkpoints
     - 2
     - 6
     - a replay drops a younger checkpoint, and a release of the older one can still be in flight when the younger one mismatches
   * - TUs a substream
     - 3
     - any
     - a third speculated TU finds both checkpoints open, so the engine waits for a slot as it does for a seventh in the design
   * - records a word
     - 2
     - 8
     - a bin shares its word with the marker behind it
   * - words held by the debinarizer
     - 2
     - 5
     - a marker is checked while the parser is still in the word before, and a word after the marker's word is held when it mismatches
   * - FIFO words, reads in flight
     - 2, 2
     - 1,024, 3
     - a read is in flight while another word waits in the FIFO
   * - messages in flight
     - 2
     - one a cycle
     - a release followed by a replay

The model checks these properties, and a failed assertion names the property.

* Ownership: a release or replay names the oldest open checkpoint, an opened slot is free, and no release, replay or word is pending when a substream starts.
* Data: the debinarizer checks and consumes only records on the surviving path.
* Order and exactly once: records reach the parser in TU order, each once and none lost, and the end record comes after the last TU.
* Deadlock: no state without a move (Murphi's deadlock check), and from every state the block can reach done and idle (a liveness property).

Eight cover properties show that the collisions happen in the search: a release in flight while the engine waits for a slot, a release and a replay in flight together, a replay in flight while a younger checkpoint fills the last slot, a replay in flight after the wrong path wrote its end record, a word arriving between mismatch and flush, a mismatch that keeps a word before the marker's word, a mismatch that drops a held word after it, and an end record waiting in the packer with a checkpoint open.
A cover that is never reached fails the run.

FIFO read pipeline model
------------------------

This model steps once per ``core_clk`` cycle.
Its inputs in each cycle are the words that the packer closes (none, one or two, at most as many as buffers are free at the start of the cycle, which is what ``rec_ready`` allows), the parser finishing its first window word, and a mismatch on a marker in one of the held words.

.. list-table::
   :header-rows: 1

   * - Register or table
     - Model
   * - Word buffers
     - 2, chosen by bit 0 of the word address, free again at the edge after their word is written to its bank or read
   * - Banks
     - 4 banks of 2 rows, bank = word address mod 4
   * - Addresses
     - read address, words in the banks and words in the buffers, which stand for the design's read, head and fill addresses
   * - Read pipeline
     - request (edge 0), bank address (edge 1), read register after the 4:1 mux (edge 2), input queue (edge 3)
   * - Debinarizer
     - input queue of 3 words, window of 2 words and the count of reads owed
   * - Replay
     - ``spec_replay`` and the kept count, registered together (edge 0), and the flush of FIFO and debinarizer at the next edge (edge 1)

A read and a write that meet on one bank go to the read, and the word stays in its buffer for the next cycle.
The debinarizer requests a word when the FIFO has more words closed and not yet read than the request registered in the cycle before, and the queue and the reads owed hold fewer than 3 words.
The window is outside that count.
Reads take the banks alone, as in the design.
A pending request whose word is still in its buffer (no word in the banks, one in a buffer) is an error state, because the bank entry it would read has not been written.
The kept count is the number of held words up to the marker's word, less one when the parser finishes a word in the compare cycle.
While ``spec_replay`` is high the parser holds and a landing word is dropped.
At the next edge the FIFO empties its buffers and banks, sets its addresses to zero and clears the request, macro and read-register stages, and the debinarizer keeps as many held words as the kept count, window first, and clears its reads owed.
The model has no other stall or bypass.

Every word carries a ghost number counted from the next word that the parser finishes.
In a correct pipeline the number follows from the word's place, so it adds no states.
When the mismatch is registered, the model notes the number of the marker's word, and at the flush edge it marks every word behind that one as stale, in the FIFO or held, whatever the design's logic keeps.
A wrong kept count therefore shows as a stale or misnumbered word reaching the parser.
A later mismatch is taken only on a word after the last mismatched marker's word, because the parser must take a checked marker before the next check and the marker is the last record of its word.

Two rows is the smallest size at which a read and a write meet on one bank while the FIFO is neither empty nor full, because the write address must be four words ahead of the read address.
The queue and window are the design's own sizes, so three reads can be owed when a flush comes.

The model checks that every word is finished once and in order and none is stale, that no request meets a word still in its buffer, that no read meets an empty bank entry, that no word closes into a full buffer or overwrites an unread bank entry, that no word lands unrequested or on a full queue, that a read takes at most 3 cycles, and that the pipeline can always drain (liveness and Murphi's deadlock check).
Covers show a read and a write meeting on one bank, a request made in the cycle in which its word goes to its bank, both buffers full behind a held write, a flush with a read in flight and a word in the buffers, a mismatch that keeps words before the marker's word and drops one after it, a mismatch in the cycle in which the parser finishes a word, three reads owed, and a full FIFO.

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
     - 27,090
     - 82,944
     - below 1 s
     - no error, all covers reached
   * - ``fifo_pipeline``
     - 27,839
     - 130,012
     - 1 to 2 s
     - no error, all covers reached

Both verifiers run on two threads, and ``make model`` takes about 15 s with the C compilation.
The pipeline model had 99,584 states before the ghost numbers became relative, although it now holds a larger debinarizer.
The ghost flag behind the cover of a request made in the cycle of its bank write adds about a thousand states.
Larger sizes were also run once outside ``make model``, on four threads, with no error.

.. list-table::
   :header-rows: 1

   * - Model
     - Sizes changed
     - States
     - Time
   * - ``replay_messages``
     - 3 checkpoints, 4 TUs
     - 192,050
     - 3 s
   * - ``replay_messages``
     - 3 records a word, 3 held words
     - 34,693
     - below 1 s
   * - ``replay_messages``
     - 3 checkpoints, 5 TUs, 3 held words, 3 FIFO words
     - 1,399,321
     - 40 s
   * - ``fifo_pipeline``
     - 3 rows
     - 59,851
     - 2 s

Changes from the first models
-----------------------------

The first models were written from the plan, and the RTL differs from them in these points.
The models now follow the RTL.

* The packer closed its word before a marker, so the marker was the first record of its word, and a mismatch dropped the rest of that word. It now closes the word after the marker, and a mismatch keeps the held words up to the marker's word.
* The debinarizer checked a marker when the parser reached it and held one word. It now checks the first marker in any held word and holds two words in the message model, and a queue of three and a window of two in the pipeline model.
* The packer wrote a partial word only when the engine stalled, opened a speculation or was idle. The design closes it in every cycle without a record, which the message model now allows at any time while the engine runs.
* The packer closed one word a cycle. It can close two, one when the partial word fills and one after a marker among the remaining records.
* The pipeline model had a bypass straight into the debinarizer's input register, which was not built. The design then read a word that was still in its buffer into the read register on the normal edges. That read was never reached and has been removed, so reads take the banks alone and a request for a word in a buffer is an error state. The request counts the words in the buffers as well as those in the banks.
* The debinarizer's credit was two words (input register and working word). The design counts its queue and its reads owed against three and keeps the window outside the count.
* The flush came at edge 2 and set the read pointer to the write pointer. In the design the FIFO's flush input is ``spec_replay`` itself, so the flush comes at edge 1, and the addresses return to zero.
* The kept count less a word finished in the compare cycle is new.

Two results of the new models change what the design depends on.
With the marker closing its own word, the protocol no longer needs the packer to write its partial word while the engine stalls, because every marker that a stall waits for is already in a closed word.
A message model whose packer writes only full or closed words reaches done from every state (5,259 states, no error), so a partial write on a record-free cycle now serves latency only.
The first model's broken variant for it no longer fails, and variant 1 now tests the close after the marker instead.
Also, the read from a word buffer was never reached.
A word is counted as available one edge after it closes, so the earliest request for it issues two cycles after the close, and the FIFO writes the word to its bank in the cycle between.
That write loses only to a read of the same bank, which is four or more words older, so the read address cannot reach the head address (the specification's Bin FIFO section gives the full argument).
The search hit no buffer read, and the FIFO unit bench counted none in about 60,000 cycles with 200 flushes, so the buffer read was removed from the RTL and from the model.
The model now holds the rule as an invariant, and variant 10 shows that it fails as soon as the request counts a word that closes in the same cycle.

Counterexamples
---------------

Each model has a constant ``FAULT`` that selects one broken variant.
``make -C murphi model-faults`` builds all nineteen and passes only if each one ends in its own counterexample, which takes about a minute, mostly for compilation.
The table gives the short trace that the checker found and the rule that the design must keep as a result.
The state counts are those of one run and vary a little between runs, because two threads search.

.. list-table::
   :header-rows: 1

   * - Variant
     - Fails (states)
     - Trace
     - Rule for the design
   * - messages 1, the packer leaves a word open after a marker
     - data (3,929)
     - a mispredicted marker and the wrong-path bin behind it share a word, the debinarizer keeps the marker's word and parses the bin after the replay
     - the packer closes the word right after a marker
   * - messages 2, the packer leaves a word open after the end record
     - deadlock (3,306)
     - the end record of a substream stays in the packer (DR4)
     - the packer closes the word right after the end record
   * - messages 3, the flush leaves the reads in flight
     - data (1,246)
     - a wrong-path word is in flight when the replay lands and is parsed afterwards
     - the flush drops every read in flight
   * - messages 4, a mismatch keeps the held word after the marker's word
     - data (3,884)
     - the wrong-path bin's word is held behind the mismatched marker's word and is parsed after the replay
     - after a mismatch the debinarizer drops every held word after the marker's word
   * - messages 5, a replay overtakes an earlier release
     - ownership (772)
     - the older checkpoint is released, the younger one mismatches, and the replay reaches the engine first
     - release and replay reach the engine in the order they were sent
   * - messages 6, done as soon as the end record is passed
     - ownership (4,285)
     - the last TU's release is still in flight when done is reported and the next substream starts
     - done waits until no release is in flight and no checkpoint is open
   * - messages 7, a replay drops only the mismatched checkpoint
     - deadlock (11,170)
     - a younger checkpoint stays open after a replay, the re-decoded TU needs a context outside its set, and the engine waits forever
     - a replay closes every open checkpoint
   * - messages 8, a mismatch drops the held words before the marker's word
     - order (3,218)
     - the marker is checked in the second held word while the parser is still in the first, and the first TU's bin is lost
     - after a mismatch the debinarizer keeps every held word up to the marker's word
   * - messages 9, the debinarizer keeps a word that arrives between its mismatch and the flush
     - data (5,971)
     - a wrong-path word lands after the mismatch and before the replay reaches the engine, and is parsed
     - from its mismatch edge until the flush the debinarizer drops every word that arrives
   * - pipeline 1, a write that meets a read wins
     - latency (9,024)
     - a read meets the write of a word four addresses ahead, waits a cycle and lands after 4 cycles
     - on a bank conflict the read wins
   * - pipeline 2, a write that loses is dropped
     - data (37,803)
     - the head moves on without the write, and a later read finds the entry empty
     - the packer keeps the losing word and writes it in a later cycle
   * - pipeline 3, the kept count ignores a word finished in the compare cycle
     - data (414)
     - the marker's word is the first window word and the parser finishes it in the compare cycle, so the next word, on the wrong path, is kept and parsed
     - the kept count is one less when the window shifts in the compare cycle
   * - pipeline 4, the flush leaves the bank reads in flight
     - data (127)
     - a read in the macro stage at the flush lands afterwards, with no read owed
     - the flush clears the request, macro and read-register stages
   * - pipeline 5, the flush gives back no credit for dropped reads
     - deadlock (24,858)
     - a flush drops three reads owed and the count keeps them, so the debinarizer never requests again
     - the flush clears the count of reads owed
   * - pipeline 6, the request ignores the one pending
     - data (6)
     - with one word stored, the debinarizer requests in two consecutive cycles, and the second request is for a word that closes in that cycle and is still in its buffer when the read issues (with no word closing, the read would meet an empty entry)
     - a request needs more words stored than requests pending
   * - pipeline 7, the flush leaves the word buffers
     - data (3,408)
     - a wrong-path word closed in the ``spec_replay`` cycle stays in its buffer and is parsed after the flush
     - the flush empties both word buffers, a held word included
   * - pipeline 8, a mismatch keeps one word after the marker's word
     - data (1,638)
     - the window word behind the marker's word is kept and parsed
     - the kept count ends at the marker's word
   * - pipeline 9, a mismatch keeps only the words before the marker's word
     - order (5,869)
     - the marker's word is dropped with its records before the marker, and the re-decoded word comes first
     - the kept count includes the marker's word
   * - pipeline 10, the request counts the words that close in the same cycle
     - data (1)
     - a word closes in an empty FIFO and is requested in the same cycle, so the read issues while the word is still in its buffer
     - the available count covers only the words closed before the current cycle, and the request is registered

Decisions the plan left open
----------------------------

The plan did not say these, so they were decided here, and the models hold the design to them.

* The packer closes a word right after a marker, so the debinarizer can keep its held words up to the marker's word and drop every later one, and no record on the decoded path is lost.
* The kept count is registered with ``spec_replay``. It counts the held words up to the marker's word as they stand after the compare edge, so it is one less when the window shifts in the compare cycle.
* At most one checked marker can be ahead of the parser, and the next check waits until the parser has taken it. A second mismatch therefore always lies in a word after the first one's kept words.
* A release and a new marker can meet in one cycle. The marker takes the slot after the youngest open checkpoint and the release frees the oldest, so they touch different slots. When all six are open, the full test uses the registered open count, so the slot that a release frees at one edge is allocated from the next edge on. That costs one cycle in a rare case and avoids a path from the release into the allocation.
* After a replay the ring's oldest pointer stays on the restored slot, and the next marker reuses it.
* Release and replay share one path to the engine with the same latency.
* Done is reported only when the debinarizer has passed the end record, no release is in flight and the engine holds no open checkpoint.
* The FIFO takes ``spec_replay`` as its flush input. In that cycle it writes nothing to the banks and issues no read, and at the next edge it empties both word buffers and the partial word, sets its addresses to zero and clears the read stages. The engine hands no records in that cycle.
* The debinarizer's request logic looks at ``spec_replay`` only, so a request can still be made in the compare cycle. The FIFO never issues it, because it sees ``spec_replay`` in the next cycle.
* The debinarizer owes at most three words, counted over its queue and its reads owed, and it requests a word only when the FIFO has more words than the request pending. Even one read at a time gives a word every 3 cycles, above the word in about 7 cycles that 1.1 bins a cycle needs.

The models themselves let messages take any time, let the packer write a partial word at any time while the engine runs, and let it fill every free buffer in a cycle. Each of these allows more than the design does.

What the models leave out
-------------------------

* Context values and the saved sets themselves. A TU only says whether one of its bins needs a context outside the sets, so the set contents of DR2 are left to the specification's own check and the RTL assertion.
* The mode that a marker check waits for. The message model may check a marker at any moment after its word is held, which includes every moment that the design can choose.
* The aligner and its history stall. It waits on the same releases as the seventh checkpoint, so it adds no new case to the message model.
* Timing in the message model. Messages take any time, so the model covers every latency but cannot check the 4-cycle replay bound. The pipeline model checks the FIFO side of the replay cycle by cycle. The engine's restore timing is not modelled.
* Bypass bins, terminate bins other than the last, PCM raw records, the line buffer's held write, and the core reset.
* In the pipeline model, record contents, releases, the debinarizer's decoding rate (finishing a word is a free input) and the finer part of ``rec_ready``, which lets two words close only when both buffers are free at the start of the cycle. The model also lets the packer close words in the two cycles of a replay, in which the engine hands none.
* Liveness in Murphi means that a drained state stays reachable. A starvation that needs a particular input pattern forever would not show.

Testbench cases
---------------

.. list-table::
   :header-rows: 1

   * - Counterexample
     - Testbench case
   * - messages 1
     - A mispredicted TU whose marker falls in the middle of a word, behind records of the previous TU. No record may follow the marker in its word, and no wrong-path syntax or coefficient word may leave.
   * - messages 2
     - A substream that ends on a speculated TU, once right and once mispredicted, with the end record in a partial word. Done must follow the last output transfer (DR4).
   * - messages 3, pipeline 4
     - A mispredicted TU followed by enough bins that two words sit in the FIFO and a read is requested in the cycle of the compare. No wrong-path word may leave, and the RTL asserts that no word lands unrequested or after a flush.
   * - messages 4 and 8, pipeline 3, 8 and 9
     - A mismatch checked while the parser is still in the word before the marker's word and a word after it is held, and once with the parser finishing a word in the compare cycle. Every record before the marker must be parsed, and nothing after it. The RTL asserts that the kept count is at most the words held.
   * - messages 5
     - Two speculated TUs back to back, the first right and the second wrong, so that the release and the replay are sent in consecutive cycles.
   * - messages 6
     - A substream that ends on a correctly predicted TU, with the start of the next substream written in the first cycle after done and once before done (refused).
   * - messages 7
     - Three open checkpoints with the oldest mispredicted, then further speculations that reuse the slots. The RTL asserts that an allocated slot is free and that a release or replay names the oldest open slot.
   * - messages 9
     - A word that lands in the cycle in which ``spec_replay`` is high.
   * - pipeline 1, 2
     - A stream that fills the FIFO past four words so reads and writes meet on one bank, with the debinarizer's ready held off and released in bursts. ``FIGURE fifo_read_cycles`` stays at 3 and every word arrives.
   * - pipeline 5
     - Twenty replays, each with three reads owed, then a stretch at full rate. The bin rate after the replays equals the rate before.
   * - pipeline 6
     - One word stored and the debinarizer asking in two consecutive cycles.
   * - pipeline 10
     - The FIFO unit bench once with requests counted a cycle early (``+early_request=1``). It must stop on the FIFO's assertion that no request meets a word still in its buffer. Its normal run counts the reads that follow their word's bank write by one cycle, the closest that a legal request comes.
   * - pipeline 7
     - A mismatch in a cycle in which the packer closes a word while its other buffer is full.
