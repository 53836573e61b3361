Release 1.0, release clone
==========================

The release clone is a fresh clone of 55b68be with ``build/`` linked to an empty folder.
That commit holds the frozen RTL (48b1abc), the stand-alone views and their checks, the integration notes and the survivor table of ``signoff-7``.
``make final views THREADS=8`` rebuilt the layout in the clone (run ``release-flow``, 8 minutes 47 seconds with the views), and its final DEF is identical byte for byte to that of ``signoff-7`` and ``freeze-1``.

Views
-----

Every view was built and every view check passed on this database, with the same figures as ``runs/handoff_views.rst``:

.. code-block:: text

   View SDC against the source SDC, worst slack in ps; tolerance 3.0 ps at every end
   func   ss     input_setup     539    137.38    138.87        1.50
   func   ff     input_hold      537      7.56      7.36        1.39
   shift  ss     input_hold      537     30.12     28.01       -2.12
   Liberty model against flat timing, slack in ps; the model may be 2.0 ps optimistic and 12.0 ps pessimistic
   ss     coef      coef_ready       setup     545.26    535.09  -10.17
   ok   bank map: 8 macros in the layout, 0 differences
   view checks passed

=================================  ==========
File (``build/flow/views``)        Size
=================================  ==========
``cabac_dec.gds``                  129.3 MB
``cabac_dec.lef``                  93.8 kB
``cabac_dec.v``                    11.5 MB
``cabac_dec_pins.txt``             17.3 kB
``cabac_dec_func.sdc``             4.9 kB
``cabac_dec_shift.sdc``            4.1 kB
``cabac_dec_ss.spef``              85.5 MB
``cabac_dec_ff.spef``              85.5 MB
``cabac_dec_ss.lib``               1.48 MB
``cabac_dec_ff.lib``               1.53 MB
=================================  ==========

The view SDCs were compared with the source SDCs in the same session, not with the sign-off run's own timing.
The sign-off run resolves the reference arrival per corner: its effective constraints in ``signoff-7`` name ``u_aligner.pin_word[0]`` at SS and ``u_fifo.buffer_data[131]`` at FF, where the view names ``u_fifo.u_packer.partial[4][0]`` at both, each the register nearest that corner's mean arrival.
The comparison's 3 ps tolerance covers that choice, and the worst difference was 2.12 ps.

Own checks
----------

``make own-checks OWN_STAGE=final`` passed on the final netlist:

.. code-block:: text

   scan: chain 0 on core_clk: 3115 flops planned, 3115 traced, 6 inverters between them, scan_out inverted
   scan: chain 1 on core_clk: 3115 flops planned, 3115 traced, 44 inverters between them, scan_out inverted
   scan: chain 2 on core_clk: 3114 flops planned, 3114 traced, 14 inverters between them, scan_out true
   scan: chain 3 on cfg_clk: 371 flops planned, 371 traced, 2 inverters between them, scan_out inverted
   SCAN PASS
   xreset: 8 control outputs sampled 204 times from core cycle 7, 0 unknown   (netlist and RTL)
   targets: 65845 standard cells, 11595 of them SLVT (17.61%)
   own checks passed on the final stage

``make flow-check CHECK_STAGE=final`` passed the outline (51.96% at the floorplan, 1.496:1), the macro list (14 shapes, no ``fakeram_256x128``), the bank placement and orientation, the pin sides and order and the routing layers.
It failed four items that the check judges only on the placed design: at the final stage the hold repair has put buffers and inverters into chains 1 and 2 (21 and 6 breaks in the flop-to-flop order) and an inverter before ``scan_out[3]``.
The scan flush above shifts through those chains correctly, and CI runs the same check on the placed design, where it passes.

``make equivalence CHECK_STAGE=final`` proved the final netlist equal to the RTL with the registers free, in 7 minutes 34 seconds:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): ... with registers free (not paired one to one), ...

Release run
-----------

The release bars compare a run's figures with the record that a finished whole run writes to ``runs/signoff.csv``, and the two cannot be written in one run:

.. code-block:: text

   signoff run signoff/cabac_dec.toml -j 12 --release --record --out build/signoff/release
   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record still holds the figures of ``signoff-4`` on the old freeze, and the run that was to replace them, ``signoff-7``, gave no verdict because its RTL check did not finish.
The release run was therefore not made, the release bars were not judged, and no release tag was set.
A release needs a whole sign-off with ``--record`` that finishes, followed by ``signoff run --release`` in the same clone.

CI rehearsal
------------

Run ``ci-rehearsal`` is ``.ci/run`` in a fresh clone at 55b68be, with an empty ``HOME`` and ``CI_THREADS=6``, while the RTL check of ``signoff-7`` was still running on one core.
It passed in 16 minutes 51 seconds:

.. code-block:: text

   === flow passed in 56 s
   === flow-check passed in 8 s
   === equivalence passed in 473 s
   === early passed in 398 s
   === function passed in 1003 s      (lock, design, bench, coverage, mutants, beside the flow)
   ci: 7 passed, 0 failed
