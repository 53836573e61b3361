Sign-off from a clean clone
===========================

Run ``signoff-4`` is the first ``make signoff`` in a fresh clone, with ``build/`` linked to an empty folder and ``SIGNOFF_ARGS=--record``.
It built every stage from the committed files at 8 threads and then ran the whole sign-off, the project's own checks and the unit benches.

The first attempt (at e4ce7f2) stopped in the ECO stage.
Routing left one setup end at -1.8 ps, which the ECO mended by resizing two cells, but the hold repair that followed found no miss and still padded 602 narrow ends with 337 buffers.
The router could not close the 1,230 nets that this touched (31 markers), and extraction stopped on the shorts.
The ECO now repairs each kind only where it misses, with the hold margin just under 0, and then touched 7 nets and left no marker.
The clone was brought to bf80d5a, which changed only that script, the bench and documents, and ``make signoff`` went on from the ECO stage, since the earlier stages' inputs had not changed.

Verdict
-------

``SIGNOFF FAIL``: 26 checks passed, 2 failed and 1 stayed open on its pending row, 5 had nothing to judge (frozen, antenna, rebuilt, levels, faults).
The whole sign-off took 59 minutes and 31 GB at its peak.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - design
     - fail
     - ``bench/runs: 17 runs (at most 12)``
   * - record
     - fail
     - the pending row for the record had nothing left to fail once the run wrote ``runs/signoff.csv``
   * - rtl
     - open
     - ``2 of 9719 registers' next states differ from the RTL: u_debin.syn_word[42], u_debin.syn_word[43]``, and 629 of 674 macro inputs undecided behind them
   * - slack
     - pass
     - setup +14.7 ps (func, SS), hold +3.2 ps (FF)
   * - clocks
     - pass
     - clock-pin slew 50.3 ps at TT, skew 72.6 ps, port registers within 11.6 ps of the mean arrival
   * - electrical, sdc, constrained, exceptions, corners, parasitics
     - pass
     - 6 exceptions on 8 endpoints
   * - bench, gatesim, coverage, mutants
     - pass
     - bin rate 1.131, FIFO read 3 cycles, replay 3 cycles; lines 98.5%, branches 97.6%
   * - equiv, structure, crossings, size, placement, grid, macros
     - pass
     - utilization 59.2% after routing
   * - routing, drc, lvs
     - pass
     - 0 router markers, 0 DRC violations in the rules that stock blocks keep
   * - power, ir
     - pass
     - 45.6 mW on the workload (33.4 mW of it the macros' stated power), static drop 0.40%

The project's own checks passed on the final netlist: the scan flush through chains of 3,116, 3,116, 3,114 and 371 flops, the four-state reset run (8 control outputs, none unknown from core cycle 7), and the SLVT share (9,459 of 69,373 standard cells, 13.6%).
The 23 unit runs passed.

Causes and fixes
----------------

The design check allows twelve bench runs.
The bench had grown to seventeen with the pairing, boundary, padding and replay-case runs, so the ``ctb`` run now decodes the replay cases too and ``stream_ends`` runs the four stream procedures in one process.

The rtl check ran to its end for the first time (run alone earlier it stopped on an unmapped memory cell, since mended in the RTL).
The two differing registers are bits of the debinarizer's syntax word register.
A differential run of the debinarizer as the sign-off reader reads it, beside the RTL in the unit bench with the same inputs, showed no difference on all ten cases, and the equivalence check and the gate-level runs pass on the same netlist.
So the difference lies in register states that no case reaches, or in how the reader and synthesis take one construct, and its cause was not found in this pass.
It stays in ``signoff/pending`` with its figure.

Second and third pass
---------------------

With the bench at twelve runs, the same clone was brought to 62e716d and ``make signoff`` was started again (``signoff-5``).
Synthesis ran again because its inputs' list had changed, wrote a byte-identical netlist, and every later stage was kept.
That run was stopped early, to list the two registers under ``[[retimed]]`` first.

Run ``signoff-6`` (82f8bb2, the two registers listed under ``[[retimed]]``, no pending row) passed every check that finished: design (now 14 of 14 with twelve runs), bench, gatesim, coverage, mutants, equiv, slack, clocks, electrical, drc, lvs, routing, power, ir and the rest.
The rtl check then grew to 49 GB, the whole machine, and the out-of-memory killer ended the sign-off process after 72 minutes, so the run gave no verdict and wrote no record.
The own checks and the 23 unit runs passed after it.

::

   Out of memory: Killed process 23192 (python3) total-vm:55164240kB, anon-rss:48948368kB

The listing was taken back, so that the rtl check ends as it did in ``signoff-4``, and the item stays in ``signoff/pending`` with the figure of that run.
The project's equivalence step was then run on the final netlist of that clone (``make equivalence CHECK_STAGE=final``, 564 s at 12 threads): it proved the netlist equal to the RTL with the registers left free rather than paired one to one, which agrees with synthesis having used values held from reset on.

What was not run
----------------

No whole sign-off at the last commit has given a verdict: ``signoff-4`` is the last one that did, on seventeen bench runs.
The rtl check has not been run alone without ``[[retimed]]`` on the twelve-run bench.
