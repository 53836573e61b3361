Release 1.1
===========

Release 1.1 lays out the RTL of Release 1.0 (commit 996e1b1) again, with no change to the RTL, benches, cases or constraints.
Three things changed in the layout: the die is 1.5 to 1 instead of the core, ten islands of spare cells stand beside the units, and hold keeps a margin of 6 ps for the chip's flat timing.
The project's own scan check now also passes on the final layout.

Outline
-------

Release 1.0 put the ratio on the core (196.344 by 131.220 um) and added the 1.08 um margins after it, which left the die at 1.488 to 1.
``make outline`` now solves for the core that gives a 1.5 to 1 die at 52% of the synthesis of 996e1b1 (54,084 cells, 7,355.9 um2 of cells, 5,979.1 um2 of macros, taps estimated at 0.9%): the exact core height is 130.717 um, rounded to 242 row pairs (130.680 um), and the width from the ratio is 197.100 um, 1,825 site pairs exactly.
The die is 199.260 by 132.840 um (26,469.7 um2, ratio 1.5000), and ``flow/outline.tcl`` names RTL commit 996e1b1.
With the taps as placed the utilization is 52.12%.
The floorplan now stops on a die more than two sites off the ratio, and ``make flow-check`` prints the die's ratio:

::

    ok   die 199.260 x 132.840 um, ratio 1.5000, long side north
    ok   utilization at the floorplan 52.12% of the core

The north edge has 0.434 um for each of its 454 pins, nine M5 tracks with twenty steps of ten, and the bank channels are 15.76 um wide (at least 14).

Spare cells
-----------

``flow/spares.tcl`` runs in the global placement stage after the chains are stitched.
For each island it takes the unit's placed cells by instance name, places the island at their median (for a unit with two islands, the median of each half from west to east), takes the clock that most of the unit's registers trace back to, and picks SLVT where at least 5% of the unit's cells are SLVT.
The first layout put the context-table island 26 um (median) from its place, because the legalizer keeps every cell that is not in the engine's region out of it; islands inside the region now join it, and every island's cells lie within about 5 um of their place after legalization.
A tie net named like its tie cell stopped sign-off's netlist reader (``spare_aligner_tie_0``), so the nets are named ``spare_<island>_low_<n>``.

::

    island           x_um    y_um    clock     flavor  region  unit_cells
    engine_loop      91.63   115.09  core_clk  SL      engine  375
    engine_contexts  40.39   82.50   core_clk  L       engine  6879
    debin_lanes_0    155.93  102.31  core_clk  SL      -       972
    debin_lanes_1    167.24  102.56  core_clk  SL      -       972
    syntax_packer    141.91  103.79  core_clk  L       -       348
    coef_packer_0    141.88  124.91  core_clk  L       -       521
    coef_packer_1    174.77  124.07  core_clk  L       -       520
    register_port    72.36   17.82   cfg_clk   L       -       963
    fifo_control     148.77  59.78   core_clk  L       -       2606
    aligner          19.23   120.63  core_clk  L       -       5163

    spare_cells 790
    spare_area_um2 88.2
    spare_share_of_cell_area_pct 1.20
    utilization_with_spares_pct 52.46

In ``signoff-12`` the spare cells pass every check without an entry in the configuration: ``structure``, ``equiv`` and ``rtl`` took the extra cells, the 40 spare flops are on the clock trees, and the own scan check counts them apart from the chains (``40 spares excluded``).
Repair warns that the tie nets hold too many pins (RSZ-9918) and leaves them, because the tie cells are ``dont_touch``.

Hold closure
------------

The worst hold of Release 1.0 was +4.3 ps at FF, on scan links with no cell between two flops.
The flow now repairs hold to 12 ps at the tree and at global route, and the ECO on the extracted layout pads every end below ``hold_eco_margin`` and reports how many are left below the 6 ps target.
Setup repair keeps 10 ps to spare.

The first layout had the ECO at 9 ps.
Its sign-off (run ``signoff-11``, stopped in the ``rtl`` check, see below) read setup +50.8 ps at SS and hold +8.8 ps at FF, +12.2 ps at TT and +13.3 ps at SS.
A second layout with repair kept from rebuilding logic and the same ECO margin (run ``hold-eco-9``, ``--only slack,clocks``) read +6.4 ps at FF where the flow had +9.0 ps: the worst end was a data input of a FIFO macro (``u_fifo.g_bank[3].u_ram_hi.u_macro/wd_in[11]``, 50 ps of library hold time), where sign-off derates the typical-only SRAM view by 10% and the flow does not.
The ECO margin was raised to 11 ps for that 2.6 ps.

To see what the margin cost, the same layout was built once more with the settings of Release 1.0 (setup margin 0, hold margin 5 ps, the ECO only on misses), from commit 5c05098 with the tie-net fix (run ``hold-1.0-settings``, its power from ``signoff --only power``).

.. list-table:: The margin's cost on the 1.1 layout, flow stage reports after the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0 settings
     - Release 1.1 settings
   * - Setup at SS (flow, 5% OCV)
     - +18.4 ps
     - +41.2 ps
   * - Hold at FF, SS (flow)
     - +4.1 ps, +8.1 ps
     - +11.0 ps, +22.8 ps
   * - Hold buffers of the tree and global-route repairs
     - 92, 6,130
     - 85, 7,275
   * - Cells that the ECO added
     - none
     - 1,167 (27 ends under 11 ps)
   * - Standard cells after routing, area
     - 67,106, 9,253.5 um2
     - 69,739, 9,514.9 um2
   * - SLVT cells
     - 11,697 (17.4%)
     - 12,386 (17.8%)
   * - Power on the workload, typical corner (sign-off ``power``)
     - 45.61 mW
     - 45.72 mW

The margins cost 2,633 cells (+3.9%), 261.4 um2 (+2.8% of the cell area) and +0.11 mW of power.
The ECO's hold repair pads every end that its own view finds under the margin, so it added 1,167 cells for 27 ends, and rerouted 597 nets with no router violation.
At sign-off (run ``signoff-12``) hold is +10.4 ps at FF, +15.1 ps at TT and +21.6 ps at SS in both modes, and setup +50.7 ps at SS.
The worst setup path at SS runs within the engine's sequencer, from ``u_engine.state[380]`` to ``u_engine.state[266]`` (+50.7 ps), and the worst hold at FF is a scan link between two checkpoint slots, ``u_engine.u_checkpoints.g_slot[4].slot_payload[406]`` to ``g_slot[1].slot_payload[406]`` (+10.4 ps).

The RTL check and the layout's structure
----------------------------------------

The ``rtl`` check compares the final netlist with the RTL register by register, and what its proof leaves at its fixed conflict limit of 3,000 goes to random runs that take hours.
Release 1.0 passed it, but only just: ABC run outside the sign-off command on the input of that run's last proof step, with the check's own commands, leaves one CTU address point undecided at a limit of 2,000 conflicts.
The same RTL laid out again did not always pass.
Each probe below is ``signoff run signoff/cabac_dec.toml --only rtl`` with its own ``--out``; the undecided points were read from the rest of the check's last proof step, as in ``runs/rtl_check_points.rst``.

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Undecided after the proof
   * - ``signoff-11``
     - repair may rebuild logic, ECO at 9 ps
     - 1, ``u_engine/state[222]`` (sequencer state), stopped in the random runs
   * - ``rtl-probe-6``
     - repair keeps the logic of synthesis, ECO at 9 ps
     - 2, ``u_engine/state[378]`` and ``[380]`` (CTU address), stopped
   * - ``rtl-probe-7``
     - repair keeps the logic of synthesis, ECO at 11 ps
     - the same 2, stopped
   * - ``rtl-probe-8``
     - repair may rebuild logic, ECO at 11 ps (this release)
     - none: ``PASS  rtl  6 of 6 items passed, 1401 s``

ABC's SAT solver on the rest of ``rtl-probe-6``, outside the sign-off command, proved one of the two CTU address points at 20,000 conflicts and left the other, so those layouts are not near the limit.
With logic rebuilding allowed the points came and went with the ECO margin, which moves no logic but changes the netlist that the check reads.
Repair stays as in Release 1.0, and the release takes the layout that the check decides; a later layout of this RTL may need the same probe.

Scan check at the final stage
-----------------------------

``make flow-check CHECK_STAGE=final`` failed its chain-order items on Release 1.0 (3, 13 and 26 breaks, a cell before ``scan_out[2]``), because it walked back from each scan input only through cells named ``BUF`` or ``HB``.
On that layout, 2,674 links had only buffers on them and 43 had inverter pairs, where repair had hung the scan input behind a second inverter after one shared with functional loads.
The check now follows a link through any cell that the SS Liberty makes a buffer or an inverter, counts the inversions, and breaks it on an odd count, on any other cell and on a source that feeds two scan inputs.
On the Release 1.0 layout it then passed at global placement, placement and the final stage; on the 1.1 layout at the final stage:

::

    ok   chain 2 ends on scan_out[2]
    ok   chain 2: 3172 flops linked in order (0 breaks)
    ok   every scan flop on a chain (0 left over, 40 spares excluded)
    ok   targets: 0 failures

``make flow-check-faults CHECK_STAGE=final`` runs it on two bad copies of the final DEF, and both are caught:

::

    caught scan_cut: FAIL chain 1: 3172 flops linked in order (1 breaks)
    caught scan_swap: FAIL chain 2: 3172 flops linked in order (2 breaks)

Sign-off of the layout
----------------------

Run ``signoff-12`` is ``make signoff SIGNOFF_ARGS=--record THREADS=14`` in the working tree at 3d727d9 (flow, constraints and RTL as committed; only documents differed), on the layout that ``rtl-probe-8`` had read.
It built the views, whose checks passed (``ok   sdc views within 3 ps``, ``ok   liberty views within 2:12 ps``, ``ok   pins: 0 failures``, bank map 0 differences), ran the sign-off command (36 minutes for the whole target), then the own checks (scan flush through 3,172, 3,172, 3,172 and 371 flops with the 40 spare flops counted apart, four-state reset, SLVT share 17.76% within 32%) and the 28 unit runs, all passing.
``runs/signoff.csv`` is its record.

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 42 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  placement    4 of 4 items passed, 56 s
    PASS  grid         7 of 7 items passed, 87 s
    PASS  design       14 of 14 items passed, 91 s
    PASS  bench        16 of 16 items passed, 119 s
    PASS  crossings    3 of 3 items passed, 130 s
    PASS  equiv        6 of 6 items passed, 130 s
    PASS  macros       11 of 11 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 184 s
    PASS  lvs          7 of 7 items passed, 285 s
    PASS  electrical   13 of 13 items passed, 325 s
    PASS  parasitics   3 of 3 items passed, 326 s
    PASS  corners      11 of 11 items passed, 327 s
    PASS  slack        36 of 36 items passed, 327 s
    PASS  power        4 of 4 items passed, 583 s
    PASS  gatesim      24 of 24 items passed, 650 s
    PASS  drc          3 of 3 items passed, 784 s
    PASS  ir           2 of 2 items passed, 832 s
    PASS  routing      6 of 6 items passed, 836 s
    PASS  clocks       16 of 16 items passed, 857 s
    PASS  exceptions   3 of 3 items passed, 857 s
    PASS  constrained  19 of 19 items passed, 857 s
    PASS  sdc          21 of 21 items passed, 858 s
    PASS  mutants      2 of 2 items passed, 983 s
    PASS  rtl          6 of 6 items passed, 1519 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cabac_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The goals hold: ``hold_slack_ns`` 0.010423 (at least 0.006), ``setup_slack_func_SS_ns`` 0.050718 (at least 0.0308), die ratio offset 0 um (within 0.108), die area 26,470 um2 (at most 26,938).
The mutant check left survivors 104, 107 and 110, as in Release 1.0 (``doc/verification.rst``).

From Release 1.0 to 1.1
-----------------------

.. list-table:: Release 1.0 (run ``signoff-10``) against Release 1.1 (run ``signoff-12``)
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Die
     - 198.504 x 133.380 um, 26,476.5 um2
     - 199.260 x 132.840 um, 26,469.7 um2
   * - Core
     - 196.344 x 131.220 um
     - 197.100 x 130.680 um
   * - Die ratio
     - 1.488
     - 1.500
   * - Utilization at the floorplan, with spares, after routing
     - 52.11%, none, 59.19%
     - 52.12%, 52.46%, 60.50%
   * - Cells from synthesis, after placement, after routing
     - 54,075, 58,413, 65,955
     - 54,075, 58,913, 69,739
   * - Spare cells
     - none
     - 790 in ten islands, 88.2 um2
   * - Setup, func, SS / TT / FF
     - +30.8 / +307.5 / +386.6 ps
     - +50.7 / +333.9 / +403.1 ps
   * - Setup, shift, SS / TT / FF
     - +925.8 / +1,016.4 / +1,067.1 ps
     - +917.9 / +1,010.3 / +1,063.0 ps
   * - Hold, both modes, SS / TT / FF
     - +17.0 / +9.6 / +4.3 ps
     - +21.6 / +15.1 / +10.4 ps
   * - Clock skew, clock-pin slew at TT
     - 78.3 ps, 37.0 ps
     - 56.8 ps, 44.1 ps
   * - Port registers from the mean at SS, core_clk / cfg_clk
     - 12.0 / 2.1 ps
     - 13.2 / 2.6 ps
   * - Static IR drop, VDD / VSS
     - 0.396% / 0.391%
     - 0.395% / 0.390%
   * - Power on the workload, of it SRAM
     - 45.74 mW, 33.37 mW
     - 45.72 mW, 33.37 mW
   * - SLVT share
     - 10.92%
     - 17.76%
   * - DRC violations, stock markers not judged
     - 0, 98,852
     - 0, 98,278
   * - ``make signoff`` run time
     - 39 min 59 s (fresh clone, flow included)
     - 36 min (flow already built)

The SLVT share rose from 10.9% to 17.8%. The build with the settings of Release 1.0 on the new outline already had 17.4%, so most of the rise comes with the new layout and 0.4 points with the setup margin; why the new layout takes more SLVT was not examined.
Power is within 0.02 mW of Release 1.0, and 0.11 mW above the build with the settings of Release 1.0.


Release
-------

Release 1.1 is commit 7d3574a.
The release clone is a fresh clone of that commit, with ``build/`` linked to an empty folder and the lock beside it, so that ``lock`` compares the locked folders.
In it, ``make signoff SIGNOFF_ARGS=--record THREADS=14`` (run ``signoff-13``, 63 min 15 s, exit 0) rebuilt every stage from synthesis, views included, and ran the sign-off command, the own checks and the unit benches.
Then ``signoff run signoff/cabac_dec.toml --release -j 14 --out build/signoff/release`` (run ``release-11``, 42 min 3 s, exit 0) judged the release bars in the same clone.
The final DEF is byte for byte that of ``signoff-12`` (MD5 8318d036932ef868ed37cc7c459eb024), so the figures of this record and of the README stand for the release.
``--record`` wrote the same 20 figures to ``runs/signoff.csv``, and the clone had no change to any file after either run (``git status`` empty).

``make signoff`` (``signoff-13``):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 81 s
    PASS  structure    7 of 7 items passed, 96 s
    PASS  placement    4 of 4 items passed, 105 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  grid         7 of 7 items passed, 162 s
    PASS  bench        16 of 16 items passed, 204 s
    PASS  macros       11 of 11 items passed, 230 s
    PASS  crossings    3 of 3 items passed, 240 s
    PASS  equiv        6 of 6 items passed, 252 s
    PASS  coverage     3 of 3 items passed, 265 s
    PASS  lvs          7 of 7 items passed, 562 s
    PASS  electrical   13 of 13 items passed, 606 s
    PASS  parasitics   3 of 3 items passed, 609 s
    PASS  slack        36 of 36 items passed, 612 s
    PASS  corners      11 of 11 items passed, 612 s
    PASS  gatesim      24 of 24 items passed, 1278 s
    PASS  drc          3 of 3 items passed, 1388 s
    PASS  power        4 of 4 items passed, 1390 s
    PASS  exceptions   3 of 3 items passed, 1608 s
    PASS  clocks       16 of 16 items passed, 1609 s
    PASS  constrained  19 of 19 items passed, 1610 s
    PASS  sdc          21 of 21 items passed, 1612 s
    PASS  ir           2 of 2 items passed, 1660 s
    PASS  mutants      2 of 2 items passed, 1683 s
    PASS  routing      6 of 6 items passed, 1781 s
    PASS  rtl          6 of 6 items passed, 2630 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cabac_dec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks passed: the scan flush through 3,172, 3,172, 3,172 and 371 flops (40 spare flops off the chains), the four-state reset on the final netlist and the RTL, and the SLVT share (17.76% within 32%).
The unit benches gave ``unit: 28 passed, 0 failed``.
The ``rtl`` check took 2,630 s here, against 1,519 s in ``signoff-12`` on the same netlist; the other checks also ended later on this machine (``lvs`` at 562 s against 285 s).

Release run (``release-11``), every check's line; its report says ``"release": true``:

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 1 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 66 s
    PASS  structure    7 of 7 items passed, 84 s
    PASS  placement    4 of 4 items passed, 85 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  bench        16 of 16 items passed, 173 s
    PASS  equiv        6 of 6 items passed, 192 s
    PASS  coverage     3 of 3 items passed, 270 s
    PASS  crossings    3 of 3 items passed, 355 s
    PASS  grid         7 of 7 items passed, 412 s
    PASS  electrical   13 of 13 items passed, 446 s
    PASS  parasitics   3 of 3 items passed, 452 s
    PASS  slack        36 of 36 items passed, 458 s
    PASS  corners      11 of 11 items passed, 458 s
    PASS  lvs          7 of 7 items passed, 495 s
    PASS  macros       11 of 11 items passed, 944 s
    PASS  gatesim      24 of 24 items passed, 1003 s
    PASS  power        4 of 4 items passed, 1094 s
    PASS  drc          3 of 3 items passed, 1303 s
    PASS  ir           2 of 2 items passed, 1401 s
    PASS  exceptions   3 of 3 items passed, 1464 s
    PASS  constrained  19 of 19 items passed, 1464 s
    PASS  clocks       16 of 16 items passed, 1464 s
    PASS  sdc          21 of 21 items passed, 1466 s
    PASS  mutants      2 of 2 items passed, 1513 s
    PASS  routing      6 of 6 items passed, 1652 s
    PASS  rtl          6 of 6 items passed, 2461 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        8 of 8 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS cabac_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views of the release
~~~~~~~~~~~~~~~~~~~~

``make views``, part of ``make signoff`` in the release clone, built every view from the final database, and every view check passed:

::

    ok   sdc views within 3 ps
    ok   liberty views within 2:12 ps
    ok   north edge holds exactly the 454 data pins in order, west to east
    ok   572 pins where the layout has them, 572 in the layout (0 differ: )
    ok   pins: 0 failures
    ok   bank map: 8 macros in the layout, 0 differences

=================================  ==========
File (``build/flow/views``)        Size
=================================  ==========
``cabac_dec.gds``                  128.0 MB
``cabac_dec.lef``                  93.8 kB
``cabac_dec.v``                    11.8 MB
``cabac_dec_pins.txt``             17.3 kB
``cabac_dec_func.sdc``             4.9 kB
``cabac_dec_shift.sdc``            4.1 kB
``cabac_dec_ss.spef``              82.5 MB
``cabac_dec_ff.spef``              82.5 MB
``cabac_dec_ss.lib``               1.45 MB
``cabac_dec_ff.lib``               1.57 MB
=================================  ==========

The check of the withdrawn macro passed on the macro list and on every view.
In the whole build, ``fakeram_256x128`` appears only in the technology stage's input stamp, which hashes every SRAM view of the kit, the withdrawn one included, because that stage reads the kit's list to leave the shape out.

``make view-faults`` in the release clone then saw each view check fail once on a bad copy of its input (279 s, exit 0):

.. code-block:: text

   caught sdc_port_delay: FAIL func ss: u_aligner.words_left[8]$_SDFFE_PP0P_/D has 255.42 ps under the view and 265.73 ps under the source
   caught liberty_corner: ss     bs        bs_data[0]       hold     -152.62   -103.12   49.50  FAIL
   caught lef_pin_order: FAIL north edge holds exactly the 454 data pins in order, west to east (position 0 holds bs_data[1], not bs_data[0])
   caught withdrawn_macro: FAIL build/flow/view_checks/faults/withdrawn.lef: names fakeram_256x128 1 times, first on line 4680
   caught bank_map: FAIL u_fifo.g_bank[3].u_ram_hi.u_macro: the document gives ('3', '127 to 64', '181.440, 10.800', 'FN'), the layout ('3', '127 to 64', '181.440, 10.800', 'N')

The scan check at the final stage of the release clone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make flow-check CHECK_STAGE=final`` passed (``ok   targets: 0 failures``; die ratio 1.5000, four chains of 3,172, 3,172, 3,172 and 371 flops with 0 breaks, 40 spares excluded), and ``make flow-check-faults CHECK_STAGE=final`` caught both bad copies (``caught scan_cut``: 1 break in chain 1, ``caught scan_swap``: 2 breaks in chain 2).

CI rehearsal
~~~~~~~~~~~~

``.ci/run`` in a fresh clone at acf9b8d (the release record) with an empty HOME and ``CI_THREADS=14``, nothing else running: ``ci: 7 passed, 0 failed`` in 16 min 0 s, exit 0.
The steps: model self-test 2 s, technology set-up 0 s, flow to global placement 71 s, target check 18 s, equivalence 451 s, early sign-off 339 s, and the function step (``lock``, ``design``, ``bench``, ``coverage``, ``mutants``) 951 s, with bin rate 1.12, FIFO read 3 cycles, replay 3 cycles and the three mutant survivors 104, 107 and 110.
The CI clone has no lock beside it, so ``lock`` had nothing to compare there (N/A); the release clone compared it (``PASS  lock  3 of 3``).
