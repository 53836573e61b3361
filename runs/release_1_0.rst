Release 1.0
===========

The release clone is a fresh clone of 8688756 with ``build/`` linked to an empty folder.
That commit holds RTL 996e1b1 on the outline of the freeze, the record ``runs/signoff.csv`` of ``signoff-10`` and the documents brought to that run.
In it, ``make signoff THREADS=14`` (run ``release-10-signoff``, 36 min 2 s, exit 0) rebuilt every stage, views included, and ran the sign-off command, the own checks and the unit benches; then ``signoff run signoff/cabac_dec.toml --release -j 14 --out build/signoff/release`` (run ``release-10``, 28 min 11 s, exit 0) judged the release bars.
The final DEF is byte for byte that of ``signoff-10``.

Verdicts
--------

``make signoff``: ``SIGNOFF PASS cabac_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (``record`` now compares the run with ``runs/signoff.csv``: 21 of 21 items passed).
The own checks (scan flush through the four chains, four-state reset on the final netlist and the RTL, SLVT share 10.92%) and the 28 unit runs passed.

Release run, every check's line (its report says ``"release": true``, nothing left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 34 s
    PASS  placement    4 of 4 items passed, 38 s
    PASS  structure    7 of 7 items passed, 44 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  grid         7 of 7 items passed, 70 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  crossings    3 of 3 items passed, 110 s
    PASS  equiv        6 of 6 items passed, 111 s
    PASS  macros       11 of 11 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  lvs          7 of 7 items passed, 277 s
    PASS  electrical   13 of 13 items passed, 333 s
    PASS  parasitics   3 of 3 items passed, 337 s
    PASS  corners      11 of 11 items passed, 338 s
    PASS  slack        36 of 36 items passed, 339 s
    PASS  gatesim      24 of 24 items passed, 616 s
    PASS  power        4 of 4 items passed, 680 s
    PASS  drc          3 of 3 items passed, 759 s
    PASS  ir           2 of 2 items passed, 874 s
    PASS  exceptions   3 of 3 items passed, 931 s
    PASS  clocks       16 of 16 items passed, 931 s
    PASS  constrained  19 of 19 items passed, 931 s
    PASS  sdc          21 of 21 items passed, 932 s
    PASS  routing      6 of 6 items passed, 981 s
    PASS  mutants      2 of 2 items passed, 996 s
    PASS  rtl          6 of 6 items passed, 1646 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS cabac_dec: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Views
-----

``make views`` in the release clone built every view from the final database, and every view check passed, with the same figures as in ``signoff-10``.

=================================  ==========
File (``build/flow/views``)        Size
=================================  ==========
``cabac_dec.gds``                  127.4 MB
``cabac_dec.lef``                  93.8 kB
``cabac_dec.v``                    11.5 MB
``cabac_dec_pins.txt``             17.3 kB
``cabac_dec_func.sdc``             4.8 kB
``cabac_dec_shift.sdc``            4.1 kB
``cabac_dec_ss.spef``              80.0 MB
``cabac_dec_ff.spef``              80.0 MB
``cabac_dec_ss.lib``               1.45 MB
``cabac_dec_ff.lib``               1.57 MB
=================================  ==========

The view SDC against the source SDC in the same session, worst slack in ps at every port path end (tolerance 3 ps):

.. code-block:: text

   mode   corner check          ends    source      view  worst diff
   func   ss     input_setup     539    156.21    156.37        0.49
   func   ss     output_setup    364    432.19    432.02       -0.49
   func   ff     input_hold      537      6.98      7.11        0.31
   func   ff     output_hold     364     38.58     38.28       -0.31
   shift  ss     input_hold      537     25.57     25.88        2.04
   shift  ss     output_hold     363     85.75     83.71       -2.04
   ok   sdc views within 3 ps

The view SDC against the sign-off run's own slack items of the same layout (``make signoff`` in the release clone, mode func):

.. list-table::
   :header-rows: 1

   * - Path
     - Sign-off (ps)
     - View SDC (ps)
     - Difference (ps)
   * - Register to output, setup, SS (``syn_data[16]``)
     - 432.84
     - 432.02
     - -0.82
   * - Register to output, hold, SS (``coef_data[214]``)
     - 84.81
     - 82.79
     - -2.02
   * - Register to output, setup, FF
     - 547.48
     - 547.10
     - -0.38
   * - Register to output, hold, FF
     - 39.26
     - 38.28
     - -0.98
   * - Input to register, setup, FF (``bs_valid``, the worst setup end at FF)
     - 386.55
     - 384.38
     - -2.17

Sign-off's items give only the worst end of each kind, so input paths are compared where an input is that worst end.
The view is the more pessimistic in every row.

The Liberty models against flat timing of the block (the model may be 2 ps optimistic and 12 ps pessimistic): every arc within +0.03 ps and -9.31 ps; the largest differences are the ready inputs and the AXI valid input, where the model's setup and hold are a few ps pessimistic:

.. code-block:: text

   corner interface port             check       flat     model    diff
   ss     bs        bs_data[0]       setup     797.19    797.15   -0.04
   ss     bs        bs_valid         hold     -177.52   -181.85   -4.33
   ss     coef      coef_data[0]     max       223.91    223.55   -0.36
   ss     coef      coef_ready       setup     582.25    572.94   -9.31
   ss     axi_in    s_axi_wvalid     hold     -171.75   -176.64   -4.89
   ss     axi_out   s_axi_rdata[0]   max       918.42    918.33   -0.09
   ff     coef      coef_ready       setup     644.40    638.50   -5.90
   ff     axi_in    s_axi_wvalid     setup    1324.19   1323.90   -0.29
   ok   liberty views within 2:12 ps

No arc of the view Liberty passes through an SRAM, so none is marked as an SRAM estimate beyond the file's comment.
The LEF's pins passed the same order check as the DEF (``north edge holds exactly the 454 data pins in order, west to east``), the macro list and every view name no ``fakeram_256x128``, and ``doc/bank_map.rst`` matches the layout (8 macros, 0 differences).

``make view-faults`` in the release clone then saw each view check fail once on a bad copy of its input (2 min 59 s):

.. code-block:: text

   caught sdc_port_delay: FAIL func ss: u_aligner.pin_word[33]$_DFFE_PP_/D has 256.07 ps under the view and 265.91 ps under the source
   caught liberty_corner: ss     bs        bs_data[0]       setup     797.19    771.53  -25.66  FAIL
   caught lef_pin_order: FAIL north edge holds exactly the 454 data pins in order, west to east (position 0 holds bs_data[1], not bs_data[0])
   caught withdrawn_macro: FAIL build/flow/view_checks/faults/withdrawn.lef: names fakeram_256x128 1 times, first on line 4679
   caught bank_map: FAIL u_fifo.g_bank[3].u_ram_hi.u_macro: the document gives ('3', '127 to 64', '180.684, 10.800', 'FN'), the layout ('3', '127 to 64', '180.684, 10.800', 'N')

Listed miss
-----------

``make flow-check CHECK_STAGE=final`` (in the clone of ``signoff-10``) fails four chain-order items, as at the freeze: at the final stage the hold repair has put buffers and inverters into the chains (3, 13 and 26 breaks in the flop-to-flop order of chains 0 to 2, and a cell before ``scan_out[2]``).
The check is written for the placed design, where CI runs it and it passes, and the scan flush through every chain of the final netlist passes.

Earlier release clone
---------------------

A release clone at 55b68be built the views of the freeze's layout (RTL 48b1abc) and passed their checks, but no release run was made there: the release bars compare with the record of a finished whole run, and no whole run of that RTL finished (``runs/rtl_check_points.rst``).

CI rehearsal
------------

``.ci/run`` in a fresh clone at 5c25438 (the release record) with an empty HOME and ``CI_THREADS=14``, nothing else running: ``ci: 7 passed, 0 failed`` in 10 min 50 s (the function step 646 s; bin rate 1.12, FIFO read 3, replay 3).
