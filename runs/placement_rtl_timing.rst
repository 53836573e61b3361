Placement after the RTL's timing changes
========================================

Two later RTL commits were placed from clean checkouts, with the flow as committed
after the engine region went back to 60% density. As before, nothing after placement
ran, so slack uses ideal clocks.

==============================  ====================  ====================
Figure                          3a444e7               aaf0dc9
==============================  ====================  ====================
Cells, registers (synthesis)    49,824, 9,432         55,232, 9,482
Standard cell area (synthesis)  6,868 um2             7,371 um2
Estimated slack (synthesis)     +38 ps                -571 ps
Core                            192.996 x 129.060 um  196.776 x 131.220 um
Utilization at the floorplan    51.93%                52.05%
WNS func, SS                    +65.7 ps              -510.4 ps
TNS func, SS                    0                     -43.1 ns
Hold, SS and FF (no tree)       +11.6, -9.6 ps        +11.8, -9.4 ps
Shift mode, worst setup         +1,218 ps             +1,205 ps
Cells after repair              52,545                60,240
SLVT share                      16.9%                 25.8%
Utilization after repair        56%                   57%
Static drop estimate, VDD, VSS  2.4%, 2.3%            3.5%, 3.9%
Overflow                        0                     0
==============================  ====================  ====================

Commit 3a444e7 registered the aligner's window ahead of the engine and moved the
counters a cycle later, and the block met the clock at placement with 66 ps to spare.
Commit aaf0dc9 sends CU, TU and group records out with the next regular bin, and the
sequencer misses again:

=========  ==================================  ==================================  =========
Slack      From                                To                                  Endpoints
=========  ==================================  ==================================  =========
-510 ps    ``u_engine.state[379]``             ``u_engine.cur_state[0]``           18
-185 ps    ``u_aligner.bit_window[31]``        ``u_engine.state[379]``             224
-159 ps    ``u_debin.position[2]``             ``u_debin.u_group.remaining[1]``    158
-142 ps    ``u_engine.u_checkpoints.oldest``   ``u_perf.perf_bins[31]``            5
-140 ps    ``u_engine.state[61]``              ``u_aligner.read_pos[12]``          21
=========  ==================================  ==================================  =========

Repair spends SLVT on the miss (25.8% of the cells, against a limit of 32%), and the
drop estimate rises with the repair buffers it adds around the engine. As in the first
placement, synthesis aims the whole block at the worst path, so the smaller misses may
go once the sequencer's path is mended.

Engine region
-------------

A region at 50% density, allowed to 55% of the width, had seemed to lower the drop
estimate from 4.7% to 3.1%, but the RTL had changed between the two runs. On the same
RTL (3a444e7) the two regions gave:

===============================  =================  =================
Figure                           60%, west half     50%, to 55%
===============================  =================  =================
WNS func, SS                     +65.7 ps           +58.0 ps
SLVT share                       16.9%              19.4%
Static drop estimate, VDD, VSS   2.4%, 2.3%         2.2%, 2.4%
Die above 100% of routing        3.2%               3.0%
===============================  =================  =================

The flow keeps the 60% region.

Checks
------

On a clean checkout of aaf0dc9 the target check passed, the early sign-off run on the
placed DEF gave SIGNOFF PARTIAL with placement, exceptions, constrained and sdc passing
(lock was not applicable outside the project folder), and the equivalence check
proved the global placement netlist, with its chains, equal to the RTL. It took 16
minutes on a loaded machine, against under 5 for the first RTL, so its 30-minute budget
is worth watching in CI. A copy of that netlist with the inverter before ``coef_valid``
turned into a buffer ended NOT-EQUIVALENT (exit 1) in under 4 minutes. Clock tree,
routing and parasitics were not run.
