First full sign-off pass
========================

The frozen RTL (191e9e8) was taken through every stage with ``make final`` into ``build/flow`` and judged by one whole ``signoff run signoff/cabac_dec.toml`` (run ``signoff-1``, 40 minutes on a shared machine).
The verdict was SIGNOFF FAIL: 21 checks passed, 8 failed and 5 had nothing to judge.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - bench, gatesim, coverage, mutants
     - pass
     - bin rate 1.131, FIFO read 3 cycles, replay 3 cycles; lines 98.5%, branches 97.6%; mutants 90% and 70%
   * - equiv, size, placement, grid, macros, routing, drc, lvs
     - pass
     - 0 router markers, 0 DRC violations in the rules that stock blocks keep, die 200.34 by 134.46 um
   * - power, ir
     - pass
     - 45.8 mW on the workload (33.4 mW of it the macros' stated power), static drop 0.39%
   * - sdc, constrained, exceptions, corners, parasitics
     - pass
     - 6 exceptions on 8 endpoints
   * - slack
     - fail
     - setup +33 ps at SS; hold -23 ps at SS, ``bs_data[43]`` to ``u_aligner.pin_word[83]``, 69 endpoints (123 at FF)
   * - clocks
     - fail
     - clock-pin slew 82.6 ps at TT against 60 ps, 19 of 9,717 pins (``u_debin.window``)
   * - electrical
     - fail
     - 176 ports meet logic with no buffer between
   * - structure
     - fail
     - ``s_axi_bresp`` and ``s_axi_rresp`` are constant, and ten AXI inputs are unread
   * - crossings
     - fail
     - 4,560 paths between ``cfg_clk`` and ``core_clk`` counted as crossings
   * - rtl
     - error
     - the reader of the RTL was killed by the out-of-memory killer at 11.7 GB
   * - goals, record
     - fail
     - a stale pending row for the bin rate; no row in ``runs/signoff.csv``

Causes and fixes
----------------

The structure and crossing items follow the specification rather than the design: every AXI response is OKAY, registers sit at word addresses and ignore WSTRB and bits 30 and 31, and the two clocks come from one source at a fixed 2:1 phase.
The configuration now allows the constant responses and the unread inputs with those reasons and names the two clocks as related.

The hold misses all sit on input ports into their pin registers, where the data arrives at 0 ps against the registers' mean clock arrival and a register clocked a few picoseconds late misses its hold time.
The ports had no buffer of their own (the electrical item), so placement now puts a buffer on every switching port before repair, which also starts each of those paths with a cell delay.
A second pass with that change (``build/flow2``) is recorded below.

The clock-pin slew misses are on the debinarizer's window registers behind one clock gate, where the tree builder left long leaf wires.
The tree stage needs a slew bound on the builder, which has not been tried.

The rtl check ran while the CI rehearsal and a second flow shared the machine, and its RTL reader was killed by the kernel's out-of-memory killer.
It was not rerun alone.
The netlist's equivalence with the RTL (``make equivalence`` in CI, ``equiv`` here) and the bench on both netlists (``gatesim``) passed.

Second pass
-----------

With the port buffers, the flow was run again into ``build/flow2`` and judged by ``signoff run ... -D flow=build/flow2 --only slack,electrical,clocks`` (run ``signoff-2``), and the structure and crossing items by ``--only structure,crossings`` on the new configuration.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1
     - signoff-2
   * - hold, worst at SS
     - -23 ps, 69 endpoints
     - met, 36 of 36 slack items
   * - ports without a buffer
     - 176
     - 0, 13 of 13 electrical items
   * - structure, crossings
     - fail
     - pass
   * - setup and hold, worst
     - +33 ps, -23 ps
     - +32 ps, +2.6 ps
   * - clock-pin slew at TT
     - 82.6 ps on 19 pins
     - 65.4 ps on 57 pins, still over 60 ps

The whole run was not repeated after these fixes, so ``runs/signoff.csv`` holds no recorded figures yet.
