The points that the rtl check leaves to random runs
==================================================

The ``rtl`` check of the sign-off command compares the final netlist with the RTL register by register.
What it cannot prove it judges over 64 random runs of 20,000 cycles, as ``signoff help logic`` says.
In ``signoff-8`` (``runs/signoff_rtl_retry.rst``) it worked for hours without a verdict after its proof steps.
This record reads what the check left in its own folder, to find which points it hands to the random runs and why, and what the ``patience`` setting changes.

Run ``rtl-p32``
---------------

``signoff run signoff/cabac_dec.toml --only rtl --out build/signoff/rtl_p32`` in the clone of ``signoff-8`` (commit c28c7b3, final DEF of the freeze), with ``patience = 32`` instead of 4 in the working copy of ``signoff/cabac_dec.toml`` (not committed), alone on the machine.
The check's folder was read every 20 seconds while it ran; the run was stopped once its last proof step had written its rest, 30 minutes after the start.

.. list-table::
   :header-rows: 1

   * - Proof step (ABC call) of the ``rtl`` check
     - ``signoff-8``, ``patience = 4`` (folder and process log)
     - ``rtl-p32``, ``patience = 32`` (folder)
   * - 1: outputs, AND nodes, conflict limit
     - 110, 23,064, 100: all proved
     - 110, 23,064, 100: all proved, 17 minutes after the start
   * - 2: the whole miter
     - 9,827 outputs, 6.28 M nodes, limit 100; running at 18:02, finished before 18:07
     - 9,827 outputs, 6.28 M nodes, limit 100; 6 minutes
   * - 3: the rest of step 2
     - 338,666 nodes, limit 3,000; rest 16,043 nodes
     - 338,666 nodes, limit 3,000; rest 16,043 nodes, 2 minutes
   * - then
     - one core, 6 to 45 GB, 3 h 35 min without a verdict
     - stopped

The rest files of the two runs are the same but for the time stamp that ABC writes into them.
A thirty-two-fold ``patience`` changes no conflict limit and no step: it lengthens time-outs only.
The record of ``signoff-8`` named two ABC calls; the process log of that run shows the second one above between them, so there were three.

The 13 points
-------------

The rest of step 3 has 9,827 outputs, of which 13 are not constant: these are the points left to the random runs.
The files carry no names.
The inputs of the miter follow the order of the kept registers of the synthesis register record (9,717 registers, sorted by name): each cone reads whole registers, such as ``u_engine/u_loop/range[0]`` to ``[8]``, at those places.
The outputs follow the same order two places later: in 238 of 242 sampled outputs the cone reads the register two places before it in that order and no other near one, as a next state reads its own register.
On that reading the 13 points are these (the cone of ``state_q[101][0]`` reads ``init_values[5]``, since context 101 is initialised in lane 101 mod 8 = 5, and that of ``state_q[32][6]`` reads ``init_values[0]``).

.. list-table::
   :header-rows: 1

   * - Register bits
     - AND nodes in the cone
     - Logic that makes the point hard (cofactor of one register input of the rest)
   * - ``u_engine/u_contexts/state_q``: [101][0], [101][5], [101][6], [102][5], [103][6], [111][6], [118][5], [126][5], [134][5], [154][6], [32][6] (bit 0 is valMps, bits 5 and 6 the top of pStateIdx)
     - 2,282 to 2,394 each
     - the context initialisation: with ``init_write`` at 0 all 11 are proved at the check's limit of 3,000 conflicts. Their cones hold the product of slope and QP of the HEVC context initialisation (``init_state`` in ``rtl/cabac_engine_contexts.sv``), which synthesis builds in its own form.
   * - ``u_engine/state[183]`` (``work.last_y[0]``) and ``u_engine/state[188]`` (``work.last_x[0]``)
     - 9,698 and 9,793
     - the sequencer's step in the phases 48 to 55 (last position, coded sub-block, significance and greater-1 flags) with ``work.count`` at 4; with ``replay_q`` at 1 both are proved. Their cones run through the chain of comparisons and subtractions of range and offset by which the engine decodes several bins in one cycle, 392 levels deep.

ABC's SAT solver on this rest, outside the sign-off command and only as a probe: at the check's limit of 3,000 conflicts all 13 stay undecided (1.3 s); at 10,000 one stays; at 15,000 all 13 are proved unsatisfiable, that is, netlist and RTL agree on them (3.5 s, 6,700 conflicts on average).
This probe is no part of the sign-off and stands in for nothing; the stand-in for the ``rtl`` check stays ``make equivalence CHECK_STAGE=final`` (``signoff/pending``).

Run ``signoff-9``
-----------------

``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone at 962af79 (the freeze's RTL, ``patience = 4``, an empty pending list), with ``build/`` linked to an empty folder and 64 GB of swap beside the machine's 48 GB, started at the beginning of a session to give the random runs more time than ``signoff-8`` had.
The flow rebuilt every stage; the final DEF is byte for byte that of ``signoff-8``.
Every check but ``rtl`` passed within 21 minutes of the sign-off command's start, as in ``signoff-7`` and ``signoff-8``: 26 PASS (``gatesim`` now with the ``intra_chroma`` case in the ``intra`` run, 24 of 24) and 3 N/A (``rebuilt``, ``frozen``, ``antenna``).
The mutant check's survivors were 104 and 107, as in ``function-103``.

The ``rtl`` check took the three proof steps of the table above at the same sizes and limits, and wrote the same rest of 16,043 nodes 31 minutes after the sign-off command started (23:10 to 23:41).
Its random runs then worked on one core, at 14 to 47 GB resident with 14 GB of swap, and wrote nothing to the check's folder.
They had not finished 3 h 58 min after the rest was written (4 h 29 min into the sign-off command, at 03:39), when the run was stopped to land the session.
No verdict, no record; ``levels``, ``goals``, ``faults`` and ``record`` did not run, nor did the own checks and unit benches that ``make signoff`` runs after the sign-off command.

What follows
------------

- The check's proof ends about 31 minutes into a whole run; what takes the hours after it is the step that judges the 13 points over random runs (64 runs of 20,000 cycles, by the check's description), on one core in one process.
  How that step's time depends on the number of points was not measured.
- The proof's conflict limits do not follow ``patience``, so no setting of the configuration moves these 13 points into the proof.
- Rewriting RTL for the sake of the check's conflict limit was not done at signoff-9: the RTL is frozen, and the two sequencer points lie on the engine's bin decoding, the block's critical logic.
  The 11 context points alone would not remove the random runs.
  The probes below found the cause of each point and changed the RTL after the freeze.

Probes after the freeze: RTL that the proof decides
---------------------------------------------------

The points left to the random runs were read by cofactoring the rest of the check's last proof step outside the sign-off command: one register input of the rest set to 0 or 1, then ABC's ``&sat -C 3000`` on the outputs, as in the check's own call.
For ``last_x[0]`` and ``last_y[0]`` the rest is decided once the sequencer's ``work.count`` is at most 3; with the phase and the count both fixed, only ``PH_LAST_X_SUFFIX`` and ``PH_LAST_Y_SUFFIX`` with a count of 4 stay undecided.
A last-position suffix has at most three bins (its prefix is at most 9), so that state is never reached, but the bypass step took a fourth bin there and ran the suffix through four chained bypass decodes.

Each probe below is ``signoff run signoff/cabac_dec.toml --only rtl`` with its own ``--out`` and ``-D flow=`` pointing at a folder whose ``final/cabac_dec.def`` is the global-placement DEF of ``make global_place`` on the RTL of that probe (as for ``rtl-probe-1``), with 64 GB of swap on the machine; the first two were stopped once the last proof step had written its rest.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Points, undecided after the proof
     - Result
   * - ``rtl-probe-3``
     - working tree on 7f14d55: the context states in a register of their own; no fourth bypass bin for a last-position suffix
     - 9,886, 6: ``init_states_q[0][2]``, ``[0][3]``, ``[0][4]``, ``[1][2]``, ``[2][4]``, ``[5][2]`` (the product of slope and QP, the offset, the clipping and the mapping in one cone of 15 register bits)
     - stopped at its random runs; ``last_x[0]``, ``last_y[0]`` and the 11 context-table bits proved
   * - ``rtl-probe-4``
     - as ``rtl-probe-3`` with the product of slope and QP in a register of its own (a cone of 10 bits) and the state in the next stage
     - 9,997, 1: ``u_engine/state[378]``, ``ctu_addr[15]``, undecided in the phases ``PH_MERGE_IDX``, ``PH_SIGN`` and ``PH_REM_PREFIX``, where no step changes the address
     - stopped at its random runs
   * - ``rtl-probe-5``
     - commit 996e1b1: as ``rtl-probe-4`` with the CTU address counted in the engine's sequencer register and passed through the step copies
     - 9,998, none (empty ``points.txt``)
     - ``PASS  rtl          6 of 6 items passed, 1593 s``

Run ``function-p5`` (``--only lock,design,bench,coverage,mutants,gatesim``, ``-D flow=`` at the build of ``rtl-probe-5``, working tree equal to 996e1b1) passed all six checks; the mutant check left survivors 104, 107 and 110 (``doc/verification.rst``).
The whole run ``signoff-10`` at 24274e7 then gave ``SIGNOFF PASS`` (``runs/signoff_pass.rst``).

CI rehearsal
------------

``.ci/run`` in a fresh clone at 45ab84f with an empty HOME and ``CI_THREADS=14``, with nothing else running: "ci: 7 passed, 0 failed" in 11 min 31 s (the function step 685 s; its mutant check left survivors 104 and 107; bin rate 1.12, FIFO read 3, replay 3).
