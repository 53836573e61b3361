Power grid density
==================

The placement of RTL 3c55edf (52,418 cells and 9,639 registers from synthesis, core
195.372 by 130.680 um at 51.88%) gave a static drop estimate over the 3% limit. The
estimate is made at SS (0.63 V) with every input toggling 0.2 times a cycle and the
grid fed at its M9 straps; sign-off judges it again at the workload's activity.

.. code-block:: text

   figure: ir_drop_VDD_pct 4.07
   figure: ir_drop_VSS_pct 4.39

The drop gathers around the repair buffers beside the engine. To see which layer
limits it, the same placement was given each grid anew and analysed:

==========================  ======  ======
Grid (strap pitch, um)      VDD     VSS
==========================  ======  ======
M5 2.7, M7 10.8 (before)    4.07%   4.39%
M6 at 2.7                   3.51%   4.06%
M7 at 5.4                   3.41%   3.74%
M5 0.216 um wide            3.27%   3.71%
M5 at 1.35                  2.79%   3.00%
M5 at 1.35 and M7 at 5.4    2.16%   2.47%
==========================  ======  ======

The feed from the rails into M5 is most of the drop. The flow now lays M5 straps every
1.35 um and M7 straps every 5.4 um. Placed anew (``place-6``):

=================================  ==========  ==========
Figure                             place-5     place-6
=================================  ==========  ==========
Static drop estimate, VDD, VSS     4.1, 4.4%   2.2, 2.1%
WNS func, SS                       -232 ps     -224 ps
Overflow                           0           0
M5 and M7 signal usage             not kept    12%, 16%
SLVT share                         14.7%       18.5%
=================================  ==========  ==========

The floorplan then moved each SRAM down onto the M4 tracks and apart by the
wide-metal spacing. From a clean checkout of that flow (``place-7``) the drop estimate
is 2.4% on VDD and 2.6% on VSS, with no overflow; the target check passed, the
equivalence check proved the global placement netlist, and the early sign-off run on
the placed DEF gave SIGNOFF PARTIAL with every judged check passing.

Setup still misses, by the RTL's own paths (``u_engine.params_q[99]`` to
``u_engine.cur_state[1]``, then ``u_aligner.bit_window[31]`` into the engine state at
-181 ps). The grid's DRC and the drop at sign-off's own corner and activity are not
checked yet.
