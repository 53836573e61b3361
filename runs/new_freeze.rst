New freeze at four lanes
========================

The RTL change set of the second freeze (four lanes, two pieces of unreachable logic removed, the coefficient batch held during a mode derivation, the ``mvp_l`` pair packed) was synthesized at 48b1abc, the outline was derived again by ``make outline`` and the frozen design was laid out in both modes.
These runs decided the lane count, the engine region and the outline.

Sizing
------

Runs ``sizing-4``, ``sizing-8`` and ``sizing-16`` are ``make place`` at 48b1abc with ``LANES`` 4, 8 and 16, each on the frozen outline, and runs ``rate-4``, ``rate-8`` and ``rate-16`` are ``make bench-rate`` at the same RTL.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Synthesized cells
     - Cells after placement
     - Setup at SS, placed
     - SLVT
     - Workload bin rate
   * - 4
     - 53,973
     - 58,423
     - +53.3 ps
     - 18.5%
     - 1.120
   * - 8
     - 55,745
     - 60,473
     - +30.2 ps
     - 20.7%
     - 1.131
   * - 16
     - 58,460
     - 63,225
     - +39.2 ps
     - 22.9%
     - 1.132

Every run read the FIFO in 3 cycles and replayed in 3.
Four lanes come nearest the planned 50,000 placed cells and keep the rate above the 1.0 that the specification sets for them.
The placed figures are the flow's own estimates before the clock tree, with hold not yet repaired.

Engine region
-------------

Run ``region-cap`` is the whole flow at 7bc9547 on the first freeze's outline with the old rule, which sized the engine region at 0.6 but stopped it at the middle of the core.
The region came out 80.2 um by 64.4 um (5,165 um2) for 3,935 um2 of synthesized engine cells, so it held them at 0.76, and after the ECO it was 93.8% full (82.6% engine cells, the rest clock-tree, hold and repair buffers and taps).
Without the stop the region is 110.8 um by 63.3 um at the freeze, and run ``freeze-1`` shows it 67.2% full after the ECO, 59.9% of it the engine's own cells.
Setup at SS in the flow's report went from +0.2 ps to +25.6 ps, with the same worst path (the sequencer state ``u_engine.state[380]`` to ``u_engine.state[10]``, 48 cells of logic).

Layout of the freeze
--------------------

Run ``freeze-1`` is ``make final`` at 48b1abc with 8 threads (3 minutes 19 seconds to GDS), read by ``signoff run --only slack,electrical,clocks``.
All three checks passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow report (eco stage)
     - Sign-off
   * - Setup, func, SS
     - +25.6 ps
     - +35.1 ps
   * - Hold, func, SS
     - +10.6 ps
     - +11.9 ps
   * - Hold, func, FF
     - +4.5 ps
     - +1.7 ps
   * - Setup, shift, SS
     - +926.4 ps
     - +927.6 ps
   * - Clock-pin slew at TT
     -
     - 46.8 ps
   * - Port registers from the mean arrival, core_clk
     - 33.9 ps (the flow counts more registers as port registers)
     - 13.6 ps of 481
   * - core_clk insertion delay, SS and FF
     - 261.0 ps and 150.9 ps
     - 258.3 ps and 149.9 ps

Worst paths in the sign-off reports:

.. code-block:: text

   setup func SS  u_engine.state[380] -> u_engine.state[10]         +35.1 ps
   hold  func FF  u_aligner.read_pos[4] -> checkpoint slot 4 payload[37] (scan input)   +1.7 ps
   hold  func FF  s_axi_araddr[5] -> u_cfg.read_addr[3]               +7.7 ps
   hold  func SS  rst_n -> u_sync_cfg.stage1                        +927.6 ps (max delay)

The ECO stage found every end met and changed nothing.
The thinnest hold margin at FF is a scan connection from the aligner into a checkpoint slot behind its clock gate, whose branch of the tree arrives 20 ps after the launching register's; the AXI inputs follow, whose 0 ns minimum input delay leaves only the tree's insertion delay to cover the registers' hold time.
This run did not check routing, DRC, LVS, IR drop or power; the clean-clone sign-off does.
