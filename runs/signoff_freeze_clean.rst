Sign-off of the new freeze from a clean clone
=============================================

Run ``signoff-7`` is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone at 9c1b956, with ``build/`` linked to an empty folder.
The commit holds the RTL of the freeze (48b1abc), its outline and an empty pending list.
The flow rebuilt every stage from synthesis to GDS in 3 minutes, with 53,973 cells from synthesis, the same count as the freeze's own synthesis, and a final DEF identical byte for byte to that of run ``freeze-1``.
The machine had 64 GB of swap added to its 48 GB, because the ``rtl`` check had twice been ended by the out-of-memory killer once no register differed (``signoff-6`` and ``rtl-probe-2``).

Checks
------

Every check that finished passed, within 21 minutes of the start of the sign-off command:

.. code-block:: text

   PASS  lock, size, placement, structure, design (14 of 14), grid, bench (16 of 16), macros, crossings,
         equiv, coverage, lvs, electrical, parasitics, corners, slack (36 of 36), gatesim (24 of 24),
         power, drc, ir, mutants, routing, exceptions, constrained, clocks (16 of 16), sdc (21 of 21)
   N/A   frozen (the configuration freezes nothing), rebuilt (no view listed), antenna (the kit has no rules)

The ``rtl`` check then ran alone.
Its first ABC call took the whole miter and had written no result when the run was stopped (``runs/signoff_rtl_retry.rst``), at 13 to 40 GB resident and 20 GB of swap, on one core.
The same call on the same miter took 6 minutes in run ``rtl-p32`` with longer time-outs; its empty log here most likely means that the check's default time-out ended it and the check worked on without it (``runs/rtl_check_points.rst``).
It had not finished when the run was stopped, 3 hours 41 minutes after the sign-off command started, so the run gave no verdict and wrote no record, and the checks that wait for it (``levels``, ``goals``, ``faults``, ``record``) did not run.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup, func, SS, TT, FF
     - +35.1 ps, +305.4 ps, +389.9 ps
     - ``slack``; identical to the ``freeze-1`` read of the same DEF
   * - Hold, func and shift, SS, TT, FF
     - +11.9 ps, +7.8 ps, +1.7 ps
     - ``slack``
   * - Setup, shift, SS
     - +927.6 ps
     - ``slack``
   * - Static IR drop
     - 0.40% (VDD), 0.39% (VSS)
     - ``ir``
   * - Workload bin rate, FIFO read, replay
     - 1.120, 3 cycles, 3 cycles
     - ``bench``
   * - Mutant survivors
     - 3 (103, 104, 107), listed in ``doc/verification.rst``
     - ``mutants``
   * - Clock-pin slew at TT, port registers from the mean arrival
     - 46.8 ps, 13.6 ps (core_clk) and 4.4 ps (cfg_clk)
     - ``clocks`` of the ``freeze-1`` read, on the same DEF

The worst setup path is the sequencer's state loop (``u_engine.state[380]`` to ``u_engine.state[10]``, 48 cells of logic), and the worst hold path at FF a scan connection from the aligner into checkpoint slot 4 behind its clock gate (``u_aligner.read_pos[4]`` to ``slot_payload[37]``, +1.7 ps).

The project's own checks and the unit benches run after the sign-off command in ``make signoff``, so this run did not reach them.
They were run on the release clone, whose final layout is the same file: see ``runs/release_1_0.rst``.

What failed or went unchecked
-----------------------------

- The ``rtl`` check gave no verdict. The register-by-register comparison of the final netlist with the RTL is covered only by the equivalence proof with the registers free (``make equivalence CHECK_STAGE=final``), which is no substitute for the check's pairing by name.
- No record was written, so ``runs/signoff.csv`` still holds the figures of ``signoff-4`` on the old freeze.
