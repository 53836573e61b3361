Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it: ordinary operation, limits, errors and mode changes, and the budgets across boundaries and corners.
Each finding below held, and the plan was changed where a fix was possible.
The last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - ``coef_ready`` high in cycle n-1 and low in cycle n while group A is on the pins: with a registered ready the packer loads B over A at edge n+1, and the reverse pattern sends A twice. AXI B and R responses fail alike.
     - high
     - Data and valid stay registered, and each ready input drives its output register's and skid buffer's load enables in the same cycle (about 710 ps on the north edge, 1.325 ns on AXI).
     - Every bench run takes the outputs with random and bursty ready, one-cycle drops included, and counts each transfer; the ``regs`` run holds ``bready`` and ``rready`` low and tied high; setup timing of the ready-to-enable paths at SS in sign-off.
   * - DR2
     - An intra 8x8 luma TU with its last position in sub-block 3 and greater-than-one flags of 1 in sub-blocks 3, 2 and 1 touches 35 to 37 contexts, more than the 30 that a checkpoint holds.
     - high
     - The 8x8 kind saves the 27 contexts that the non-DC sub-blocks reach, and the DC sub-block's greater-than-one flags stall only while the checkpoint is open. The 4x4 kinds save all their contexts.
     - ``mispredict`` run (a mispredicted 8x8 TU reaching greater-than-one set 3), the RTL assertion that every context written under an open checkpoint lies in its saved set, and the saved sets checked against the reference model's context use.
   * - DR3
     - With 32x32 CTBs, CTUs 2w and 2w+1 share line-buffer word w. CTU 2w's write waits behind a speculated TU, CTU 2w+1 reads the old word, and its write-back restores CTU 2w's old columns.
     - high
     - A CTU-start read whose address matches the held write takes the held word, and a write-back changes only its own CTU's columns.
     - ``ctb32`` and ``ctb16`` runs over three CTU rows, with a speculated TU ending an even CTU.
   * - DR4
     - A substream ends on a speculated TU whose records fill six slots of a word that is never written, so the checkpoint never resolves and the block hangs.
     - high
     - The packer writes a partial word in every cycle without records and after a marker or end record; done is reported only after the end record has passed with no checkpoint open, and a start is refused until then.
     - ``mispredict`` run (the substream ends on a mispredicted TU and reaches its end word and ``DONE``); ``regs`` run (a start before done is refused).
   * - DR5
     - A dependent slice segment starting mid-row re-initialized all 186 contexts, so its first regular bin decoded with the wrong state; availability across the segments was also wrong.
     - high
     - A start mode for dependent segments keeps the context table, and ``SLICE_ADDR`` gives availability across the segments of one slice.
     - ``dependent`` run, compared word for word with the reference model.
   * - DR6
     - A group header has left on ``syn_`` while its coefficient word waits; a core reset drops the word and the neighbour pairs the next coefficient word with the old header. A word held on ``bs_`` through the reset would be taken as the next substream's first.
     - medium
     - A core reset aborts the substream, ``bs_ready`` stays low until the next start, the first syntax word after it is an abort word, and the host flushes the stream channel before the next start.
     - Reset runs: ``CTRL.CORE_RESET`` and ``rst_n`` each alone between a header and its coefficient word with ``bs_valid`` held high, then an access on every port in the first cycle after the reset.
   * - DR7
     - A counter kept in ``cfg_clk`` sees every other core cycle, so latencies resolve in steps of two and a 5-cycle replay can pass as 4.
     - medium
     - Counters and latency monitors count in ``core_clk``, are cleared only by ``rst_n``, and the configuration unit reads a registered copy.
     - Every run compares ``PERF_BINS`` and ``PERF_REPLAYS`` with the model's counts, replays falling on both core phases.
   * - DR8
     - A risk, not shown to fail: one regular bin a cycle leaves a ceiling near 1.2 bins a cycle, and a right prediction still costs a release round trip when the next bins fall outside the saved sets.
     - medium
     - The rate is budgeted from the workload's bin statistics before the RTL, and the packer's word may bypass the banks when the FIFO is empty. The budget meets the target without that bypass, and it is not built (specification, Bin FIFO section).
     - ``workload`` run's ``FIGURE bin_rate``, with stall and replay counts beside it; the rate budget.
   * - DR9
     - Sign-off feeds the supply over the block's M9 pins and adds the stated macro power to the macros' own Liberty power, about 3.7 mW a FIFO macro in all.
     - medium
     - No change to the 3% limit: the M9 straps are the supply pins that the chip's grid continues, and the drop above them belongs to the chip. The added power makes the check conservative. Gating idle bank clocks stays an option.
     - Sign-off ``ir`` at the workload's power, with the drop under the FIFO row reported.
   * - DR10
     - Nothing marks where a substream starts and ends on the 128-bit stream. An aligner that reads ahead takes the next substream's first word before the terminate bin, and one that waits for a full window never releases the last bins when nothing follows.
     - high
     - Each substream starts at byte 0 of a new word, and its length stands in ``SUBSTREAM_BYTES``. The block takes exactly ``ceil(SUBSTREAM_BYTES / 16)`` words, shows the last bits once all have arrived, and takes and drops the words after the decoded end before it sends the end word. The last part was missing from the RTL, so a substream with a padding word was reported done with a word still due, and the RTL was changed.
     - ``boundary`` run (next substream's first word held right behind the last one), ``padding`` run (whole padding words, early and late), ``trailing`` run.
   * - DR11
     - ``syn_ready`` low and ``coef_ready`` high: group G's coefficient word leaves while its header waits in the syntax packer, and a core reset then drops the header. The neighbour pairs the next substream's first header with G's coefficients and stays one group off.
     - high
     - ``coef_valid`` rises for a group's word only after its header has transferred on ``syn_``, so the items left unpaired by a reset are always headers, which the abort word drops. Stated in the interface, and the coefficient port changed.
     - Pairing monitor in every bench run, ``pairing`` run (core reset while headers wait), output unit bench. Before the change every run failed the monitor.
   * - DR12
     - The two clock ports are fed by separate branches of the chip's tree, so their edges can be 30 ps or more apart. A crossing closed at 0 ps hold slack inside the block then fails on the chip, and block sign-off cannot show it.
     - medium
     - The interface bounds the skew between the clock ports to 50 ps, and both modes' constraints add it to the setup and hold uncertainty of every path between the clocks. On the routed layout of run signoff-2 this showed 136 hold misses at SS (worst -22 ps) and 186 at FF (-43.5 ps), which the next layout repairs.
     - Sign-off ``slack`` in both modes at SS, TT and FF (run ``skew-check`` before the fix, then the whole sign-off run).
   * - DR13
     - With CTBs of 32 or 16 several CTUs share a line-buffer word. A replay into a CTU's last TU after the engine has already ended that CTU and read the next word would leave the next word in the flops, and the re-decoded CTU would write wrong columns.
     - high
     - No change needed: a checkpoint saves the sequencer's whole position state, which includes the above-row flags read from the line buffer, so a replay restores the word as the CTU had it. The waiting write is dropped on the replay and made again.
     - ``ctb32_replay`` and ``ctb16_replay`` cases: the engine unit bench counts replays that restore into a CTU already ended after the next CTU's read (33 and 50 with slow releases) and checks every line-buffer write, and two bench runs decode both cases with random output traffic.
   * - DR14
     - The plan does not say who removes emulation prevention bytes. If the stream channel passes NAL bytes, every bin after a 0x03 is wrong, and tests written by the project's own encoder cannot show it.
     - medium
     - The interface states that the host removes them and that the block takes every byte as slice data.
     - Aligner unit bench with 00 00 03 sequences at every byte offset.
   * - DR15
     - The plan sets ``LANES`` to come nearest 50,000 placed cells once synthesis gives the area. At eight lanes the block synthesized to 56,230 cells and had 69,373 after routing, about 2,000 cells further from the plan than at four lanes.
     - medium
     - ``LANES`` is 4 (53,973 cells from synthesis and 58,423 after placement at the new freeze), the rate target at four lanes is 1.0 bins a cycle, and the outline was derived again at a new RTL freeze. The sizing table of the specification gives all three counts.
     - ``make bench-rate`` at 4, 8 and 16 lanes (1.120, 1.131, 1.132), the workload run in every sign-off, runs ``sizing-4``, ``sizing-8`` and ``sizing-16``.
