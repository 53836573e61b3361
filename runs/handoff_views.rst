Hand-off views of the final layout
==================================

``make views THREADS=4`` was run on the final database of the frozen design (RTL 48b1abc).
The stage stamps held the paths of the folder that the database was first built in, so make redid every stage from synthesis to GDS (4 minutes at 4 threads).
The rebuilt synthesis netlist, ECO database, final DEF and final netlist are byte for byte the ones built before.
The views and their checks then took about 13 minutes, most of it in the openroad sessions that resolve and check the SDC.

Views
-----

Everything below stands in ``build/flow/views``.

=================================  ==========  ====================================================
File                               Size        Content
=================================  ==========  ====================================================
``cabac_dec.gds``                  129.3 MB    the final merged GDS
``cabac_dec.lef``                  93.8 kB     abstract, pins in edge order
``cabac_dec.v``                    11.5 MB     netlist without fill, tap and decap cells
``cabac_dec_pins.txt``             17.3 kB     pin order, edge, position and layer
``cabac_dec_func.sdc``             4.9 kB      functional mode, reads without the sign-off helper
``cabac_dec_shift.sdc``            4.1 kB      scan shift mode, likewise
``cabac_dec_ss.spef``              85.5 MB     parasitics at SS
``cabac_dec_ff.spef``              85.5 MB     parasitics at FF (the kit has one rule set)
``cabac_dec_ss.lib``               1.48 MB     timing model at SS
``cabac_dec_ff.lib``               1.53 MB     timing model at FF
``cabac_dec_func_model.sdc``       4.8 kB      the SDC that both models were written from
=================================  ==========  ====================================================

The view SDC names the register clock pin nearest the mean clock arrival at both corners, and states that mean in ps:

.. code-block:: text

   # Port delays of core_clk count from its mean arrival at the registers, 261.1 ps at SS and
   # 150.9 ps at FF on the final layout. The clock pin below is the register nearest that mean.
   set core_edge [list -clock core_clk -reference_pin [get_pins {u_fifo.u_packer.partial[4][0]$_SDFFE_PP0P_/CLK}]]

No arc of either model passes through an SRAM: every data port is registered at the pin, and 2,022 path ends traced from the SRAM pins reach no port.
Each model says so in its ``comment`` attribute, and a port whose arcs did pass through an SRAM would get an ``estimate`` comment in its pin group.

Checks
------

Every check reads the hand-off files in fresh sessions.
The SDC check times the netlist and SPEF under the view SDC and under the source SDC, one session a mode, corner and SDC, and compares every port path end.
The Liberty check times a few ports of each interface flat and through the model in an sta session, with the port delays counted from the clock ports as a top would give them.

======================  ==========================================  ===========================================
Check                   Good views                                  Bad copy (``make view-faults``)
======================  ==========================================  ===========================================
SDC slack               within 2.12 ps at every end (limit 3 ps)    north input ``-max`` 500 to 510 ps: -8.51 ps
Liberty arcs            52 arcs, -10.17 to +0.08 ps (limits 12, 2)  FF model as the SS one: all 26 out, to 194 ps
LEF pin order           454 north pins in order, 572 as laid out    ``bs_data[0]`` and ``[1]`` swapped: fails
Withdrawn macro         macro list and 11 views clean               LEF copy naming ``fakeram_256x128``: fails
Bank map                8 macros match the document                 two orientations swapped: 2 differences
======================  ==========================================  ===========================================

The worst slack of the port paths, in ps:

=====  ======  =============  =============  ==============  ==============
Mode   Corner  Input setup    Input hold     Output setup    Output hold
=====  ======  =============  =============  ==============  ==============
func   SS      138.87         31.13          390.95          90.68
func   FF      386.91         7.36           528.27          44.57
shift  SS      927.84         28.01          5623.00         90.68
shift  FF      1066.81        6.88           5765.68         44.63
=====  ======  =============  =============  ==============  ==============

These are the view SDC's figures. The source SDC's differ by at most 2.12 ps (shift, SS, hold).

The Liberty arcs agree with flat timing within 0.6 ps, except three inputs whose model is pessimistic (slack in ps):

======  ===================  ========  ========  ======
Corner  Port and check       Flat      Model     Diff
======  ===================  ========  ========  ======
SS      coef_ready setup     545.26    535.09    -10.17
SS      s_axi_wvalid hold    -191.68   -196.03   -4.35
SS      bs_valid hold        -146.93   -151.21   -4.28
FF      coef_ready setup     623.61    616.35    -7.26
======  ===================  ========  ========  ======

The hold slacks are negative here because the comparison gives the ports no clock latency outside the block, which a top adds. They compare the two timings, and are no sign-off figure.

Findings on the way
-------------------

The first SDC comparison differed by up to 20.9 ps at FF.
Both sessions had read the SDC before the SPEF, so the source SDC picked its reference register on timing without wires.
The parasitics are now read before the SDC and again after it, because a load set after them is timed wrongly until they are read again.
The differences then fell to 2.12 ps, which is the distance of the view's one reference register from each corner's own mean.

The first Liberty comparison left the derates out around the model, on the belief that the model held them.
The outputs then read 18 to 21 ps apart at SS, while the inputs agreed.
A top applies the SDC's 5% derates to the model's delay arcs, so the check now does so too (only the SRAM derates, which name no cell there, are left out), and the outputs agree within 0.6 ps.
A model written by openroad's ``write_timing_model`` instead was 15 to 36 ps optimistic on the inputs, because its check arcs carry no derate, so the router's timer keeps that step.

Not checked
-----------

The views were not read by sign-off, which was not run.
The LEF was checked for its pins, supply pins and blocked layers, and was not read by a top-level placer or router.
The GDS is the flow's final GDS, copied, and was not streamed again for this run.
The SPEF of both corners comes from one extraction, because the kit has one set of extraction rules.
The LEF also blocks the M8 straps as drawn, so that a grid above can't cross them, which goes beyond the M1 to M7 that the abstract must block.
