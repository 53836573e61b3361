First placement of the full RTL
===============================

The RTL at commit 4cc7c9d was synthesized, floorplanned, given its power grid and
scan chains, and placed at SS with repair. Nothing after placement was run: there is
no clock tree, so setup and hold below use ideal clocks, and the area carries no tree
buffers.

Synthesis and outline
---------------------

=====================================  ======================
Figure                                 Value
=====================================  ======================
Cells, registers                       51,168, 9,419
Cell area (macros by their Liberty)    12,871 um2
Standard cells                         7,024 um2
SLVT share                             13.3%
Estimated slack at 1,250 ps            -672 ps
Core (1.5:1)                           194.184 x 129.600 um
Die                                    196.344 x 131.760 um
Utilization at the floorplan           52.02%
FIFO channel width                     15.1 um
Scan chains (flops)                    3,016, 3,016, 3,014, 371
=====================================  ======================

The core holds 7,024 um2 of cells, 89 um2 of taps and 5,979 um2 of macros (by their
LEF) at 52%, which gives 25,130 um2 at 1.5:1, the 194 by 129 um that the plan
derived. The eight FIFO macros and four 15.1 um channels then fill the core's width
exactly.

Congestion at the engine region
-------------------------------

Run ``place-1`` placed the region around the engine's registers alone, because the
flat netlist named only registers after their module. The engine's logic stayed
outside, and its wires crossed the region's east edge:

.. code-block:: text

   Tightest area (60.4, 51.3) (62.7, 53.6) um: 147% of what detailed routing can fill; 25.3% of the die is above 100%.
   Total          4200730       1511106           35.97%             3 /  0 / 496

Synthesis now keeps each unit's path in the cell names (``u_engine._12_``) while it
still optimises across the module borders, with the same cells and area. The region
then holds all 26,520 engine cells and spans the west half of the block above the
macro row. Run ``place-2`` shows the result:

==========================  =========  =========
Figure                      place-1    place-2
==========================  =========  =========
Overflow (gcell edges)      496        0
Die above 100% of routing   25.3%      4.0%
WNS func, SS                -603 ps    -594 ps
TNS func, SS                -157.9 ns  -78.3 ns
Cells after repair          57,757     55,447
SLVT share                  19.6%      16.5%
Utilization after repair    57%        56%
==========================  =========  =========

Timing at placement
-------------------

The misses are in the RTL, and repair cannot close them. Worst endpoint of each pair of
units, functional mode, SS:

=======  =====================================================  =======================================================
Slack    From                                                   To
=======  =====================================================  =======================================================
-594 ps  ``u_aligner.read_pos[9]``                              ``u_engine.cur_state[4]`` (175 endpoints)
-545 ps  ``u_aligner.read_pos[9]``                              ``u_perf.perf_bins[30]`` (31)
-488 ps  ``u_aligner.read_pos[9]``                              ``u_aligner.read_pos[6]`` (16)
-288 ps  ``u_debin.position[1]``                                ``u_debin.u_group.remaining[0][15]`` (250)
-133 ps  ``bs_valid`` (port, 500 ps)                            ``u_aligner.bs_ready``
-120 ps  ``u_engine.state[256]``                                ``u_engine.state[259]`` (30)
-120 ps  ``u_debin.spec_replay``                                ``u_fifo.available_two`` (10)
-75 ps   ``u_cfg.params[132]`` (cfg_clk)                        ``u_engine.u_contexts.state_q[121][2]`` (191)
-30 ps   ``u_cfg.params[100]`` (cfg_clk)                        ``u_debin.divide_remainder[11]`` (15)
=======  =====================================================  =======================================================

The worst path runs 80 cells deep from the aligner's bit position through the window
shift, the bin decision and the sequencer back to the engine state. The ready inputs
meet (``coef_ready`` to ``u_coef_out.coef_data[8]`` +122 ps), as do all outputs.
Hold before the tree is +11.7 ps at SS and -9.2 ps at FF.

Synthesis gives up on a clock that one path misses by far and aims the whole design at
what is in reach, so the smaller misses above may not be real. Three trial syntheses
with false paths from the worst starts (trial constraints only, never committed) sort
them out by the synthesis estimate:

==================================================  ==============================================================  ========
False paths from                                    Worst remaining path                                            Estimate
==================================================  ==============================================================  ========
none                                                ``u_aligner.read_pos[9]`` to ``u_engine.cur_state[4]``          -672 ps
``u_aligner.read_pos*``                             ``u_aligner.history[0][0]`` to ``u_engine.cur_state[5]``        -490 ps
every ``u_aligner`` register                        ``u_engine.u_loop.range[1]`` to ``u_engine.cur_state[4]``       -178 ps
``u_aligner`` and ``u_engine.u_loop`` registers     ``u_engine.state[286]`` to ``u_engine.cur_state[1]``            +35 ps
==================================================  ==============================================================  ========

So two paths need the RTL changed. The engine takes its bits through the aligner's
window shift in the same cycle as the bin decision, which costs about 500 ps; the window
has to be registered ahead of the engine. And the sequencer's next state waits for the
bin decision from ``range``, which costs about 180 ps; it can be computed for both bin
values and chosen by the bin, as the plan already does for the context index. With both
out of the way the rest of the block, the debinarizer and ``bs_valid`` included, meets
the clock in the estimate.

Power grid
----------

At SS (0.63 V), with inputs toggling 0.2 times a cycle, the block draws 82 mW and the
static drop fed at the M9 straps is 4.7% on VDD and 5.0% on VSS. The drop is local:
a cluster of repair buffers beside the context table at (55, 105) um, while every
other 20 um tile stays within 0.6%. Sign-off judges the drop at the workload's activity
with the macros' added power, which this estimate does not model, so it is unchecked
against the 3% limit.

Not checked
-----------

Clock tree, hold repair, routing, DRC and parasitics were not run. The early sign-off
run on ``build/flow/place/cabac_dec.def`` gave SIGNOFF PARTIAL with lock, placement
(taps), exceptions, constrained and sdc passing in both modes. The equivalence check
proved the global placement netlist, with its scan chains, equal to the RTL.
