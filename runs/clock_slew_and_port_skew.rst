Clock-pin slew and clock-port skew
==================================

Two layout items came out of the first sign-off pass and the second review of the plan: the clock-pin slew at TT, and the skew that the chip may leave between the two clock ports.
Both were judged by ``signoff run --only`` on routed layouts, the second one before and after the fix.

Clock-pin slew
--------------

Run ``signoff-2`` left 57 register clock pins at up to 65.4 ps of slew at TT, against the 60 ps limit.
All of them were on one leaf net (``clknet_leaf_148_core_clk``, 31 debinarizer window registers), and the flow had hung the clock pins of FIFO bank 3's two macros on that same leaf, because its buffer was the nearest one.
A macro clock pin is 25 fF, so the leaf drove about 50 fF more than the tree builder had sized it for.
Setting a slew bound on the tree builder changed nothing (its own aim is 32.6 ps), since the macros are connected only after the tree is built.

The tree step now puts each macro on the net above its nearest leaf through a ``BUFx8`` of its own, so it is clocked one buffer down like the registers beside it and loads no leaf.

.. list-table::
   :header-rows: 1

   * - Layout
     - Worst clock-pin slew
     - Pins over 60 ps at TT
   * - ``signoff-2`` (macros on leaves), estimate after the tree at SS
     - 94 ps
     -
   * - same, routed, sign-off at TT
     - 65.4 ps
     - 57
   * - ``signoff-3`` (macros on own buffers), estimate after the tree at SS
     - 66 ps
     -
   * - same, routed, sign-off at TT
     - 39.4 ps
     - 0

The remaining 66 ps estimate at SS is a leaf of the context table whose buffer stands 30 um from its registers, above the engine region, which has no free row for it.
It reads 39 ps at TT after routing, so it was left.

Clock-port skew
---------------

The two clock ports are fed by separate branches of the chip's tree, so their edges need not meet exactly at the ports.
The specification now allows 50 ps between them, and the constraints of both modes add 50 ps to the setup and hold uncertainty of every path between the clocks.
Run ``skew-check`` timed the routed layout of ``signoff-2`` with these constraints before any repair:

::

   fail hold/func/SS: -0.022125 ns (at least 0), u_core_ctrl.done$_SDFFE_PP0P_/QN to u_cfg.done_copy$_SDFF_PP0_/D; 136 of 20105 endpoints miss
   fail hold/func/FF: -0.043498 ns (at least 0), u_core_ctrl.done$_SDFFE_PP0P_/QN to u_cfg.done_copy$_SDFF_PP0_/D; 186 of 20105 endpoints miss

The failing paths are the status and counter copies that the register file takes from the core, and the parameters that the core reads, all flop to flop.
The hold repair after the tree sees the same constraints, and the next layout (``signoff-3``) passed every slack item.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Setup, func SS
     - Hold, worst corner
     - Clock slew at TT
   * - ``skew-check``
     - ``signoff-2``'s, new constraints
     - +19 ps
     - -43.5 ps (FF)
     - not run
   * - ``signoff-3``
     - new layout, RTL 6a8e357
     - +23 ps
     - +2.1 ps (FF)
     - 39.4 ps

``signoff-3`` ran only slack, electrical and clocks (13, 36 and 17 items, all passed but the stale pending row of the slew).
Its RTL has the coefficient port's pairing fix but not the later aligner and FIFO changes, so the whole sign-off run is made again on the final RTL.
