Integration of cabac_dec
========================

``cabac_dec`` is the HEVC CABAC entropy decoder of one 8K decoder core, delivered as a flat hard macro on ASAP7 with an 800 MHz core clock.
The chip places two instances, one for each decoder core, each beside its core's stream and reconstruction channel.
That channel meets the block on its north edge: slice data comes in as 128-bit words, and the decoded syntax (64-bit words) and coefficient groups (256-bit words, one 4x4 group each) leave on the same edge.
The south edge carries the 32-bit AXI4-Lite register port, the two clocks, the reset and the scan ports.
Inside are nine SRAM macros (eight for the bin FIFO and one line buffer) and the standard cells, with signals on M1 to M7 and the supply grid on M8 and M9.

The block is signed off: run ``signoff-10``, the whole sign-off from a clean clone at commit 24274e7 (RTL 996e1b1 on the outline of the RTL freeze at 48b1abc), gave ``SIGNOFF PASS`` (``runs/signoff_pass.rst``). The open items are listed at the end of this page.
Every figure below names the run that gave it.
Figures named ``signoff-10 layout`` come from the flow's own stage reports on the final layout of that run (the same DEF, byte for byte, as the one built for ``rtl-probe-5`` and the one of the release clone of Release 1.0), not from the sign-off command.
Figures of ``freeze-1`` come from the first layout of the freeze at 48b1abc, before the three RTL changes after it, and are marked where they are the only figure we have.

Outline
-------

The outline is a 1.5 to 1 rectangle with its long side north, sized at RTL freeze for 52% utilization of the frozen synthesis.
``make outline`` wrote the core size to ``flow/outline.tcl``, every later floorplan reads it from there, and the die adds a margin of 1.08 um on each side (``flow/config.tcl``).
The limits allow a later freeze only to shrink the die.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
     - Run
   * - Die
     - 198.504 um by 133.380 um (26,476.5 um2)
     - floorplan report
     - ``signoff-10``
   * - Core
     - 196.344 um by 131.220 um, from (1.08, 1.08) um
     - ``flow/outline.tcl``, floorplan report
     - ``signoff-10``
   * - Standard cell area at synthesis, SRAM macro area
     - 7,355.9 um2, 5,979.1 um2
     - floorplan report
     - ``signoff-10 layout``
   * - Utilization at the floorplan, before and after the scan flops
     - 52.11%, 54.91%
     - floorplan report
     - ``signoff-10 layout``
   * - Cells after placement, after routing
     - 58,413, 65,955
     - placement figures, sign-off
     - ``signoff-10 layout``, ``signoff-10``

Placement and keep-out
----------------------

Both instances are placed unrotated (R0), with the data edge facing north to the channel.
A mirror about the vertical axis would reverse the pin order that the channel expects, and a quarter turn would lay the M9 supply straps across the kit's vertical M9 direction.
The block's pins lie on the kit's M5 tracks (0.012 um plus a multiple of 0.048 um from the die's west edge), so an x origin on a multiple of 0.048 um keeps them on the chip's tracks when the chip uses the kit's track pattern.

The LEF abstract obstructs M1 to M9 over the whole die except a 1.08 um strip along the west and east edges, with openings only at the pins.
Chip signals must therefore not cross the block on any routing layer up to M9, and the Pad layer above it is left open.
We checked this by writing the abstract the way the views step does, from the final DEF of ``freeze-1``, outside the flow.
The views of ``signoff-10`` were built by ``make views`` in its clone and passed their checks, among them the LEF's pins against the pin plan and the layout and its obstruction of M1 to M7 (``runs/signoff_pass.rst``).

Apart from the pins, the block's cells, taps and supply shapes stay more than 1 um inside the die edge.
No placement halo or north routing channel for the chip has been derived or checked, and the chip team sets both.
Note that the chip's router has to reach every north pin on M5 at the pitch given below.

Pins
----

Every signal pin is an M5 shape at the die edge, 0.024 um wide and 0.084 um deep.
On the north edge each bus runs LSB first from west to east, and its valid and ready pins follow its MSB.
The AXI pins are in alphabetical order of their port names, each bus LSB first.
Positions are pin centres measured from the die's west edge.

.. list-table:: Pins of run ``signoff-10``, read from its pin-order file
   :header-rows: 1

   * - Pins, west to east
     - Edge
     - Count
     - From, to (um)
     - Pitch (um)
   * - ``bs_data[0]`` to ``[127]``, ``bs_valid``, ``bs_ready``
     - north
     - 130
     - 1.308, 57.084
     - 0.432
   * - ``syn_data[0]`` to ``[63]``, ``syn_valid``, ``syn_ready``
     - north
     - 66
     - 57.516, 85.644
     - 0.432
   * - ``coef_data[0]`` to ``[255]``, ``coef_valid``, ``coef_ready``
     - north
     - 258
     - 86.076, 197.196
     - 0.432
   * - ``s_axi_araddr`` to ``s_axi_wvalid``
     - south
     - 106
     - 1.452, 79.260
     - 0.720 to 0.768
   * - ``core_clk``, ``cfg_clk``, ``rst_n``
     - south
     - 3
     - 92.700, 99.276, 105.804
     -
   * - ``scan_en``, ``scan_in[0]`` to ``[3]``, ``scan_out[0]`` to ``[3]``
     - south
     - 9
     - 160.332, 195.228
     - 4.32 to 4.37

The north pitch is nine M5 tracks, with four steps of ten where the even spread rounds up.
``make views`` writes the pin order to ``build/flow/views/cabac_dec_pins.txt``, one line a pin with its edge, position in um, layer and port, the north edge first and each edge from west to east (for example ``north 1.308 M5 bs_data[0]``).
That file, not this table, is the reference for the chip's channel.

Supply and IR drop
------------------

The block's supply pins are its M9 straps, which run north to south over the whole core height.
Below them the grid has M8 straps, a mesh on M5 to M7 and the kit's rails on M1 and M2.

.. list-table:: Supply straps of run ``freeze-1`` (``signoff-10`` has the same 17 and 18 straps on M9 from the same grid script and outline)
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Pitch (um)
     - First strap, x (um)
     - Span, y (um)
   * - ``VDD``
     - 17
     - 1.6
     - 10.8
     - 13.680 to 15.280
     - 1.071 to 132.309
   * - ``VSS``
     - 18
     - 1.6
     - 10.8
     - 11.080 to 12.680
     - 1.071 to 132.309

Sign-off feeds each net at all of its straps, so the chip's grid must land on every one of them.
The static drop of the block and that of the chip's grid above the straps add, and the requirement holds their sum to 3% of the supply on each rail.
The chip may therefore use 3% less the block's own drop.
The block's figure at sign-off is taken at the workload's power at the typical corner, with 1.5 mW added for each FIFO macro and 0.8 mW for the line buffer.
The placement estimate below is made at SS (0.63 V) with every input toggling 0.2 times a cycle rather than at the workload's activity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Block's drop
     - Left for the chip
     - Run
   * - Static drop at sign-off, VDD and VSS
     - 0.40%, 0.39%
     - 2.60%, 2.61%
     - ``signoff-10``
   * - Static drop estimate after placement, VDD and VSS
     - 1.77%, 1.84%
     - 1.23%, 1.16%
     - ``freeze-1``

The chip should plan with the sign-off row.

Clocks
------

``core_clk`` (1.25 ns) and ``cfg_clk`` (2.5 ns) must come from one source, with every rising edge of ``cfg_clk`` on a rising edge of ``core_clk``.
The block times every path between them as a single 1.25 ns cycle, so the two clock ports must stay within 50 ps of each other at every corner.
The block's constraints add those 50 ps to the uncertainty of every path between the clocks, and the chip must meet the bound, because block timing cannot see it.
There is no asynchronous clock.

The table gives the insertion delay from each clock port to the block's registers (the mean over all register clock pins) and its spread (latest less earliest), as the flow's stage report measures them on the extracted layout after the ECO.
Clock gates and SRAM clock pins are not counted as registers there.
The port budgets count from the mean, so the last rows give how far the registers on port paths lie from it.

.. list-table:: Clock figures of the ``signoff-10 layout``, after the ECO
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` insertion delay
     - 260.5
     - 149.8
   * - ``core_clk`` spread
     - 78.4
     - 50.0
   * - ``cfg_clk`` insertion delay
     - 259.4
     - 151.1
   * - ``cfg_clk`` spread
     - 4.1
     - 4.2
   * - ``core_clk`` port registers (4,065), largest offset from the mean
     - 56.6
     - 29.1
   * - ``cfg_clk`` port registers (267), largest offset from the mean
     - -2.4
     - -2.1

The stage report counts every register within six cells of a port (``flow/clocks.tcl``); sign-off's ``clocks`` check counts 480 ``core_clk`` and 90 ``cfg_clk`` port registers and found them within 12.0 ps and 2.1 ps of the mean at SS (run ``signoff-10``, limits 62.5 ps and 125 ps), with a clock skew of 78.3 ps and a clock-pin slew of 37.0 ps at TT.

Reset and the first access
--------------------------

``rst_n`` is active low and asynchronous at the pin.
It enters each clock domain through a two-flop synchronizer and then acts as a synchronous reset, so the chip may drive it from any domain.
Both clocks must run for at least 8 ``core_clk`` cycles while ``rst_n`` is low.
While a domain is in reset its outputs are quiet: ``bs_ready``, ``syn_valid`` and ``coef_valid`` are low for the core domain, and the AXI ready and valid outputs for the configuration domain.
The first access on every port is accepted in the first cycle in which its domain is out of reset, which is the third rising edge of that domain's clock after ``rst_n`` rises.

A write of ``CTRL.CORE_RESET`` resets the core domain alone and aborts the running substream, as the next section describes.
The register file, the AXI port and the performance counters keep their state through it.

North channel rules
-------------------

These are the rules that the chip's channel must follow, and the interface page gives them in full.

* A transfer happens at a rising edge with valid and ready both high. Valid never waits for ready, and data and valid hold until the transfer.
* A substream is the slice data of one slice segment with its emulation prevention bytes already removed. The block decodes every byte, so a ``0x03`` after two zero bytes is taken as data, and the channel must not pass NAL unit bytes unchanged.
* The block takes exactly ``ceil(SUBSTREAM_BYTES / 16)`` words after each start and never a word of the next substream before that substream's start.
* Each coded 4x4 group leaves as a group header on ``syn_data`` and a coefficient word on ``coef_data``. ``coef_valid`` rises for a group only after its header has transferred, at the earliest in the second cycle after it, so while ``syn_ready`` is low the coefficient port waits too. The consumer pairs headers and coefficient words in order.
* After a core reset the first syntax word is an abort word (type ``0x9``). The consumer drops every group header that has no coefficient word yet, and no coefficient word of the aborted substream follows. A pin reset sends no abort word.
* After a core reset ``bs_ready`` stays low until the next start, so the host must flush the stream channel first. A word left on ``bs_data`` would otherwise be taken as the first word of the next substream.

Port budgets
------------

Every port budget counts from the mean clock arrival at the block's registers, not from the clock port.
The constraints reference each port delay to the register whose latency stays nearest that mean at every corner, so the clock figures above carry over directly.
The budgets assume that the block's registers and the neighbour's are clocked together, so the chip's tree has to reach the block's clock ports earlier than the neighbour's registers by the block's insertion delay.
Inputs are driven by ``BUFx4_ASAP7_75t_L`` and every output sees 5 fF.
Minimum delays are 0 ps on every port, so the hold checks assume that data launched at an edge does not reach the far side before that edge's mean arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Functional mode
     - Shift mode
   * - ``bs_data``, ``bs_valid``, ``syn_ready``, ``coef_ready`` (inputs)
     - ``core_clk``
     - arrive 500 ps after the edge
     - 4 ns
   * - ``bs_ready``, ``syn_data``, ``syn_valid``, ``coef_data``, ``coef_valid`` (outputs)
     - ``core_clk``
     - valid 550 ps before the next edge
     - 4 ns
   * - ``s_axi_*``, inputs and outputs
     - ``cfg_clk``
     - 1.1 ns
     - 4 ns
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``core_clk``
     - 40% of the period (500 ps)
     - 4 ns
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``cfg_clk``
     - 40% of the period (1 ns)
     - 4 ns
   * - ``rst_n``
     - none
     - 1.25 ns from the pin to the synchronizers, no hold check
     - same

Data and valid inputs go straight into registers at the pins, and every data, valid and ready output comes from a register.
A ready input drives the load enables of its output register and skid buffer in the cycle it is seen.

.. list-table:: Timing of the ``signoff-10 layout`` after the ECO, flow stage report with 5% OCV
   :header-rows: 1

   * - Mode
     - Setup, worst slack at SS
     - Hold, worst slack at SS and FF
   * - ``func``
     - +18.8 ps
     - +16.4 ps, +3.6 ps
   * - ``shift``
     - +924.7 ps
     - +16.4 ps, +3.6 ps

Sign-off's ``slack`` check on the same layout (run ``signoff-10``) gave setup +30.8 ps (func, SS), +307.5 ps (TT) and +386.6 ps (FF), and hold +17.0 ps (SS), +9.6 ps (TT) and +4.3 ps (FF) in both modes.

Scan
----

In shift mode both clock ports carry one 100 MHz tester clock and ``scan_en`` is 1.
``scan_en`` also opens every clock gate through its test enable, so gated registers shift too.
In functional mode ``scan_en`` must be held at 0, as the constraints assume.
Chains never mix clock domains, and each scan output is driven by a buffer at the chain's end.

.. list-table:: Scan chains of run ``signoff-10``
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Scan flops
   * - 0
     - ``core_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 3,172
   * - 1
     - ``core_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 3,172
   * - 2
     - ``core_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 3,172
   * - 3
     - ``cfg_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 371

The lengths are those that the project's scan check traced through the final netlist of ``signoff-10`` against the stitching list of global placement, and ``make flow-check`` found every scan flop on a chain: 9,887 scan flops on the four chains.
Left off the chains are the two synchronizer first stages (``u_sync_core.stage1`` and ``u_sync_cfg.stage1``), which sample ``rst_n`` unclocked, the 14 clock gates and the nine SRAM macros, which have neither scan nor a built-in self-test.
Only shift is constrained. No capture or at-speed mode is timed, and the project writes no test patterns.
The project's scan flush simulation shifted a pattern through all four chains of the final netlist in ``signoff-10`` (``make own-checks``) and passed.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of one instance on the testbench workload, typical corner
     - 45.74 mW, of which 33.37 mW is in the SRAM macros (their Liberty power with the stated macro power added)
     - ``signoff-10``
   * - Same, previous freeze with eight lanes
     - 45.6 mW
     - ``signoff-4``

The workload is the testbench's sustained run on a high-rate 8K slice.
The figure rests on the typical-only SRAM models and on the Liberty power of the cells, so it is an estimate.

Views and estimates
-------------------

``make views`` writes the hand-off views from the final database into ``build/flow/views/``, and ``make final`` writes the GDS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``cabac_dec.gds``
     - The nine SRAM cells are empty, because the kit provides only their abstracts.
   * - Abstract
     - ``cabac_dec.lef``
     - Obstructs M1 to M9, see Placement and keep-out.
   * - Timing
     - ``cabac_dec_ss.lib``, ``cabac_dec_ff.lib``
     - Models of the routed block on its extracted parasitics, one corner each, without the input driving cell. An estimate.
   * - Netlist, parasitics
     - ``cabac_dec.v``, ``cabac_dec_ss.spef``, ``cabac_dec_ff.spef``
     - The netlist leaves out fill, tap and decap cells.
   * - Constraints
     - ``cabac_dec_func.sdc``, ``cabac_dec_shift.sdc``
     - They stand alone: each names the register clock pin nearest the mean clock arrival as the reference of its port delays, with the mean in a comment, and reads in a plain OpenROAD session.
   * - Pin order
     - ``cabac_dec_pins.txt``
     - See Pins.

The following figures and views are estimates:

* The SRAM Liberty models have one typical corner (0.7 V, 25 C). The block's timing at SS and FF uses them with a 10% derate in place of the 5% OCV, so every path through a macro, and the block's own Liberty views, rest on that model.
* Power, and the IR drop that follows from it, use the same typical SRAM models with the stated macro power added.
* The ``freeze-1`` and ``signoff-10 layout`` figures come from the flow's own stage reports, not from a sign-off run.

Open items
----------

* ``signoff/pending`` is empty. The RTL check, which gave no verdict in ``signoff-7`` to ``signoff-9``, proves every point since the RTL changes after the freeze (``runs/rtl_check_points.rst``).
* Three mutants survive sign-off's mutant check (104, 107, 110); ``doc/verification.rst`` gives what is known of each.
* The context table holds 186 entries, of which the parsed syntax uses 154. The other 32 are loaded at initialization and never read, and whether to parse their elements or shrink the table is still open (specification, Open questions).
* Tiles, wavefronts and PCM are not parsed, so the host must not start such a substream.
* The plan's path from the FIFO packer around the banks to the debinarizer is not built. The rate budget puts its gain at about 0.01 bins a cycle.
* Release 1.0 was made from 8688756: ``make signoff`` and the release run both gave ``SIGNOFF PASS`` (``runs/release_1_0.rst``).
* The chip's halo and north routing channel have not been derived, and the 50 ps between the clock ports is for the chip to meet and check.
