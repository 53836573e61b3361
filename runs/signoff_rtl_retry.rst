Sign-off of the freeze with longer time-outs
============================================

Run ``signoff-8`` is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone at c28c7b3, with ``build/`` linked to an empty folder.
The commit holds the RTL of the freeze (48b1abc), an empty pending list and ``patience = 4`` in ``signoff/cabac_dec.toml``, so that every time-out of the sign-off command is four times its default.
The flow rebuilt every stage from synthesis to GDS, and the final DEF is identical byte for byte to those of ``signoff-7``, ``freeze-1`` and the release clone.
The machine again had 64 GB of swap beside its 48 GB.

Checks
------

Every check other than ``rtl`` passed within 23 minutes of the start of the sign-off command, the same 26 passes and 3 N/A as in ``signoff-7``:

.. code-block:: text

   PASS  lock, size, structure, placement, design (14 of 14), grid, bench (16 of 16), crossings, macros,
         equiv (6 of 6), coverage, lvs, electrical, parasitics, corners, slack (36 of 36), gatesim (24 of 24),
         power, drc, exceptions, constrained, clocks (16 of 16), sdc (21 of 21), mutants, ir, routing
   N/A   rebuilt (no view listed), frozen (the configuration freezes nothing), antenna (the kit has no rules)

The ``rtl`` check took a different course from ``signoff-7``.
Its first call of ABC, 23 minutes after it started, held 110 outputs (23,064 AND nodes) and proved them all, where ``signoff-7`` handed ABC the whole miter (9,827 outputs, 6.28 million AND nodes), and that call wrote neither its rest nor the end line of its counterexample file in the three hours that followed.
The record of ``signoff-7`` took the empty counterexample file for a finished step with no counterexample, but that call had not finished.
A second call ten minutes later, with a conflict limit of 3,000, took a 1.3 MB miter and left a 65 kB rest.
The check then worked alone on one core, between 6 and 45 GB resident with up to 26 GB of swap, and wrote nothing more to its folder.
It had not finished 4 hours 8 minutes after it started (4 hours 9 minutes into the sign-off command), when the run was stopped so that the results could be written down before the end of the session.
No verdict was given and no record written, and ``levels``, ``goals``, ``faults`` and ``record`` did not run.

.. list-table::
   :header-rows: 1

   * - Step of the ``rtl`` check
     - ``signoff-7`` (default time-outs)
     - ``signoff-8`` (``patience = 4``)
   * - from the check's start to its first ABC call
     - 23 minutes
     - 23 minutes
   * - first ABC call
     - 9,827 outputs, 6.28 M nodes, unfinished after 3 hours
     - 110 outputs, 23,064 nodes, all proved within a minute
   * - second ABC call
     - not reached
     - 1.3 MB miter, 65 kB left, within a minute
   * - verdict
     - none, stopped 3 h 41 min into the sign-off command
     - none, stopped 4 h 9 min into the sign-off command

The figures of the other checks equal those of ``signoff-7`` (``runs/signoff_freeze_clean.rst``), since the layout is the same file.

Correction after run ``rtl-p32``
--------------------------------

``runs/rtl_check_points.rst`` reads the check's folder step by step and the process log of this run.
The check made three ABC calls here, not two: between the two above, a call on the whole miter (9,827 outputs, 6.28 million AND nodes, conflict limit 100) was running five minutes before the call with the limit of 3,000 started, and the 1.3 MB miter of that call is its rest.
The same whole-miter call took 6 minutes in ``rtl-p32``.
In ``signoff-7`` it left an empty log, which ABC writes only at its end; the likely reading is that the check's time-out at the default ``patience`` ended it and the check went on without it, not that ABC ran for three hours.
What took the hours in ``signoff-8`` is the check's random runs over the 13 points that its proof left undecided.

What failed or went unchecked
-----------------------------

- The ``rtl`` check again gave no verdict, so the block is not signed off and ``runs/signoff.csv`` still holds the figures of ``signoff-4``.
- The project's own checks and the unit benches, which ``make signoff`` runs after the sign-off command, did not run. They were last run on this layout in the release clone (``runs/release_1_0.rst``).

Function checks with the new case
---------------------------------

Run ``function-103`` is ``signoff run signoff/cabac_dec.toml -j 4 --only lock,design,bench,coverage,mutants`` at de1faa6, the commit that adds the case ``intra_chroma`` to the ``intra`` run, made beside the ``rtl`` check of ``signoff-8``.
It passed all five checks (SIGNOFF PARTIAL, as with every ``--only`` run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench before the case (survivors from ``signoff-8``, percentages from the CI rehearsal at 55b68be, same RTL and bench)
     - ``function-103`` at de1faa6
   * - Mutant survivors
     - 103, 104, 107
     - 104, 107
   * - Mutants killed, all and control
     - 100%, 85%
     - 100%, 90%
   * - Lines and branches covered
     - 98.8%, 97.97%
     - 98.86%, 98.04%
   * - Workload bin rate, FIFO read, replay
     - 1.120, 3, 3
     - 1.120, 3, 3

CI rehearsal
------------

``.ci/run`` in a fresh clone at b378939 with an empty HOME and ``CI_THREADS=14``, with nothing else running, printed "ci: 7 passed, 0 failed" after 11 minutes 21 seconds.
The function step, which runs the new case, took 676 s of that.
