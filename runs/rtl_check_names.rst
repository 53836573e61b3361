The rtl check and the one-bit unpacked array
============================================

Since ``signoff-4`` the sign-off ``rtl`` check had failed on two bits of the debinarizer's syntax word register, ``u_debin.syn_word[42]`` and ``[43]``, while the equivalence proof of the final netlist (registers free) passed.
The pending row took the cause to be synthesis using values held from reset on.
That was wrong: synthesis kept every register, and the check paired two registers crosswise.

What the check and synthesis showed
-----------------------------------

Run ``rtl-probe-1`` is ``signoff run --only rtl`` alone, at 7bc9547, on a copy of the configuration whose layout is the global placement (the check compares the netlist of the layout, and the cells there are those of synthesis with the scan flops swapped in).
It took 39 minutes.

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 2319 s
           fail registers: 2 of 9719 registers' next states differ from the RTL: u_debin.syn_word[42], u_debin.syn_word[43]
           error macros: 545 of 674 macro inputs are undecided, with differences elsewhere: ...

   points.txt:  differs registers u_debin.syn_word[42]
                differs registers u_debin.syn_word[43]
                9714 undecided registers, 545 undecided macros

The check's counterexamples (its ``abc.cases``, 264 of them over 148 unnamed inputs of the miter) do not name their inputs, so the cause was found from the two netlists instead.

The synthesis register record lists all 9,719 registers as ``kept`` and 156 bits as ``removed, unused``, none as constant or merged, so no value held from reset was used.
The registers that each bit's next state reads were then compared, in the netlist of synthesis and in the RTL as the check's reader builds it (the same read script, flattened to gates).
For the neighbouring bits 41 and 44 the two sets differ only where the reader keeps constant-zero operands of the position sums (``ctb_y[1:0]``, the residual mask).
Bits 42 and 43 also read ``pu_mvp`` with the index swapped: the netlist's bit 42 reads ``u_debin.pu_mvp[1]`` where the reader's reads ``u_debin.pu_mvp[0]``, and bit 43 the other way round.

Cause
-----

In the inter PU word, bit 43 carries ``mvp_l0_flag`` and bit 42 ``mvp_l1_flag``, which the RTL held as ``logic pu_mvp [2]``, a one-bit unpacked array and the only one in the design.
Synthesis names each element by its index (``pu_mvp[0]`` is element 0).
The check's reader flattens the array into a 2-bit wire whose bit 0 is element 1, and names the register bits by that wire.
The pairing by name therefore crossed the two flags, and bits 42 and 43 of the syntax word, which take them through a plain multiplexer, became different (the flags' own next states were among the undecided registers and rested on the random runs).
Arrays with wider elements (``pu_ref [2]``, ``sao_offset [4]``) carry two indexes in the netlist's names, which the check maps onto the reader's flattened bits in the right order, so bit 44 (``pu_ref``) passed.

Fix
---

The two flags are now a packed ``logic [1:0] pu_mvp`` (RTL 48b1abc), whose bit numbers mean the same to both tools.
Behaviour is unchanged: the unit benches (27 runs) and the twelve bench runs pass with the same cycle counts.

Run ``rtl-probe-2`` repeated the check at 48b1abc.
Its first proof step wrote no counterexample at all, where ``rtl-probe-1`` had written 264, but the check then grew to 46 GB and the machine's out-of-memory killer ended it after 34 minutes, so it gave no verdict.
The same growth ended ``signoff-6``, the only other run in which no register differed.
The whole sign-off that follows the freeze runs with 64 GB of swap added to the machine's 48 GB, so that this check can finish.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Registers differing
     - Counterexamples of the first proof step
     - Verdict
   * - ``rtl-probe-1``
     - 7bc9547
     - 2 (``syn_word[42]``, ``[43]``)
     - 264
     - FAIL, 39 minutes
   * - ``rtl-probe-2``
     - 48b1abc
     - none found before the end
     - 0
     - none, killed at 46 GB after 34 minutes
