Sign-off pass after the RTL changes
===================================

Run ``signoff-10`` is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in a fresh clone at 24274e7 (RTL 996e1b1, the freeze's outline), with ``build/`` linked to an empty folder, nothing else running and 64 GB of swap on the machine.
It built every stage from the committed files, ran the whole sign-off command, the project's own checks on the final netlist and the unit benches, and wrote ``runs/signoff.csv``.
The final DEF is byte for byte that of the layout built for ``rtl-probe-5`` from the same RTL (``runs/rtl_check_points.rst``).
The make command took 39 min 59 s and exited 0; the sign-off command's ``rtl`` check took 1,652 s and left no point to random runs.

Verdict
-------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  placement    4 of 4 items passed, 49 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  grid         7 of 7 items passed, 85 s
    PASS  bench        16 of 16 items passed, 126 s
    PASS  equiv        6 of 6 items passed, 129 s
    PASS  crossings    3 of 3 items passed, 132 s
    PASS  macros       11 of 11 items passed, 135 s
    PASS  coverage     3 of 3 items passed, 182 s
    PASS  lvs          7 of 7 items passed, 331 s
    PASS  electrical   13 of 13 items passed, 388 s
    PASS  parasitics   3 of 3 items passed, 389 s
    PASS  corners      11 of 11 items passed, 390 s
    PASS  slack        36 of 36 items passed, 391 s
    PASS  gatesim      24 of 24 items passed, 794 s
    PASS  drc          3 of 3 items passed, 856 s
    PASS  power        4 of 4 items passed, 924 s
    PASS  exceptions   3 of 3 items passed, 948 s
    PASS  constrained  19 of 19 items passed, 948 s
    PASS  clocks       16 of 16 items passed, 949 s
    PASS  sdc          21 of 21 items passed, 950 s
    PASS  routing      6 of 6 items passed, 964 s
    PASS  mutants      2 of 2 items passed, 1044 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  rtl          6 of 6 items passed, 1652 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cabac_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst paths
-----------

From the ``slack`` check's items (OCV and uncertainties of the limits; paths through the SRAMs are estimates, since their views are typical only).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack, start to end
     - Hold slack, start to end
   * - func, SS
     - +30.8 ps, ``u_engine.state[258]`` to ``u_engine.cur_state[2]``, 45 cells from the flop's output to the D pin (the context state of the next bin)
     - +17.0 ps, ``u_engine.u_checkpoints.g_slot[0].slot_payload[72]`` to ``g_slot[1].slot_payload[83]`` (scan input)
   * - func, TT
     - +307.5 ps, ``bs_valid`` to ``u_aligner.words_left[12]``
     - +9.6 ps, ``u_engine.u_contexts.state_q[98][3]`` to ``state_q[99][3]`` (scan input)
   * - func, FF
     - +386.6 ps, ``bs_valid`` to ``u_aligner.words_left[12]``
     - +4.3 ps, ``u_engine.u_contexts.state_q[94][3]`` to ``state_q[113][4]`` (scan input, the output wired straight to the next flop's SI, no cell between)
   * - shift, SS, TT, FF
     - +925.8, +1,016.4, +1,067.1 ps, ``rst_n`` to ``u_sync_cfg.stage1``
     - as in func

Outputs: setup +432.8 ps at SS (``syn_data[16]``), hold +39.3 ps at FF (``coef_data[214]``).
Before the RTL changes (``signoff-9``, RTL 48b1abc) the same check gave setup +35.1 ps (func, SS) and hold +1.7 ps (FF).

Other figures of the run
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Check
   * - Clock-pin slew at TT
     - 37.0 ps (at most 60), ``u_engine.cur_state[5]``, 0 of 9,889 pins over
     - clocks
   * - Port registers from the mean clock arrival
     - 12.0 ps of 62.5 (``core_clk``, 480 registers), 2.1 ps of 125 (``cfg_clk``, 90), at SS
     - clocks
   * - Clock skew
     - 78.3 ps
     - clocks
   * - Static IR drop
     - 0.396% VDD, 0.391% VSS (at most 3%), at the line buffer
     - ir
   * - Power on the workload, TT
     - 45.74 mW, of which 33.37 mW in the SRAM macros
     - power
   * - DRC, LVS, routing
     - 0 violations (98,852 markers in 14 rules that stock blocks break too, not judged), pass (no device extraction on asap7), 0 shorts and opens
     - drc, lvs, routing
   * - Coverage
     - 98.87% of lines, 98.05% of branches
     - coverage
   * - Mutants
     - 100% of all (30 of 30), 85% of control (17 of 20); survivors 104, 107, 110 (``doc/verification.rst``)
     - mutants
   * - Bin rate, FIFO read, replay
     - 1.120 bins a cycle, 3 cycles, 3 cycles
     - bench, goals
   * - Cells
     - 54,075 from synthesis (53,683 without buffers and ties), 65,955 standard cells after routing; 9,889 registers
     - size, placement
   * - Die
     - 198.504 by 133.380 um, 26,476.5 um2 (at most 26,938)
     - goals

Own checks
----------

``make own-checks OWN_STAGE=final`` and ``make unit`` in the same run, and ``make flow-check`` in the same clone afterwards:

::

    scan: chain 0 on core_clk: 3172 flops planned, 3172 traced, 6 inverters between them, scan_out true
    scan: chain 1 on core_clk: 3172 flops planned, 3172 traced, 26 inverters between them, scan_out true
    scan: chain 2 on core_clk: 3172 flops planned, 3172 traced, 56 inverters between them, scan_out true
    scan: chain 3 on cfg_clk: 371 flops planned, 371 traced, 0 inverters between them, scan_out inverted
    SCAN PASS
    xreset: 8 control outputs sampled 204 times from core cycle 7, 0 unknown
    XRESET PASS (final netlist and RTL)
    targets: 65955 standard cells, 7204 of them SLVT (10.92%), 353431 tap, fill and decap cells and 9 macros left out
    ok   targets: SLVT share 10.92% within 32%
    unit: 28 passed, 0 failed
    ok   utilization at the floorplan 52.11% of the core
    ok   macro list holds 14 shapes, no fakeram_256x128
    ok   north edge holds exactly the 454 data pins in order, west to east
    ok   every scan flop on a chain (0 left over)
    ok   targets: 0 failures

The view checks of ``make views`` in the same run passed (pin order of the LEF against the plan and the layout, the bank map, no ``fakeram_256x128`` in any view, the Liberty arcs within 2.12 ps of the view SDC's timing).
The SLVT share after routing is lower than at the freeze (11,595 of 65,845, 17.61%), because this synthesis chose fewer SLVT cells.

The routed layout is ``doc/layout.png`` and the placed one ``doc/cabac_dec_placed.png``, both drawn from this layout (``make layout-picture`` and ``make picture``).
