Integration of cabac_dec
========================

``cabac_dec`` is the HEVC CABAC entropy decoder of one 8K decoder core, delivered as a flat hard macro on ASAP7 with an 800 MHz core clock.
The chip places two instances, one for each decoder core, each beside its core's stream and reconstruction channel.
That channel meets the block on its north edge: slice data comes in as 128-bit words, and the decoded syntax (64-bit words) and coefficient groups (256-bit words, one 4x4 group each) leave on the same edge.
The south edge carries the 32-bit AXI4-Lite register port, the two clocks, the reset and the scan ports.
Inside are nine SRAM macros (eight for the bin FIFO and one line buffer) and the standard cells, with signals on M1 to M7 and the supply grid on M8 and M9.

The block is not signed off, and the open items are listed at the end of this page.
Every figure below names the run that gave it.
Run ``freeze-1`` is the first layout of the RTL freeze at commit 48b1abc. Run ``signoff-7``, the whole sign-off from a clean clone, rebuilt the same layout (its final DEF is identical byte for byte) and gave the sign-off figures below, but its register-by-register RTL check did not finish, so it has no verdict.
Figures of ``signoff-4`` come from the last whole sign-off that gave a verdict, on the previous freeze (RTL 191e9e8, eight coefficient lanes, a slightly larger outline), and are marked where they are the only figure we have.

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
     - ``freeze-1``
   * - Core
     - 196.344 um by 131.220 um, from (1.08, 1.08) um
     - ``flow/outline.tcl``, floorplan report
     - ``freeze-1``
   * - Standard cell area at synthesis, SRAM macro area
     - 7,316.6 um2, 5,979.1 um2
     - floorplan report
     - ``freeze-1``
   * - Utilization at the floorplan, before and after the scan flops
     - 51.96%, 54.70%
     - floorplan report
     - ``freeze-1``
   * - Cells after placement
     - 58,423
     - placement figures
     - ``freeze-1``

Placement and keep-out
----------------------

Both instances are placed unrotated (R0), with the data edge facing north to the channel.
A mirror about the vertical axis would reverse the pin order that the channel expects, and a quarter turn would lay the M9 supply straps across the kit's vertical M9 direction.
The block's pins lie on the kit's M5 tracks (0.012 um plus a multiple of 0.048 um from the die's west edge), so an x origin on a multiple of 0.048 um keeps them on the chip's tracks when the chip uses the kit's track pattern.

The LEF abstract obstructs M1 to M9 over the whole die except a 1.08 um strip along the west and east edges, with openings only at the pins.
Chip signals must therefore not cross the block on any routing layer up to M9, and the Pad layer above it is left open.
We checked this by writing the abstract the way the views step does, from the final DEF of ``freeze-1``, outside the flow.
The views themselves were built by ``make views`` in the release clone at 55b68be, on the same final DEF, and passed their checks (``runs/handoff_views.rst``).

Apart from the pins, the block's cells, taps and supply shapes stay more than 1 um inside the die edge.
No placement halo or north routing channel for the chip has been derived or checked, and the chip team sets both.
Note that the chip's router has to reach every north pin on M5 at the pitch given below.

Pins
----

Every signal pin is an M5 shape at the die edge, 0.024 um wide and 0.084 um deep.
On the north edge each bus runs LSB first from west to east, and its valid and ready pins follow its MSB.
The AXI pins are in alphabetical order of their port names, each bus LSB first.
Positions are pin centres measured from the die's west edge.

.. list-table:: Pins of run ``freeze-1``, read from its final DEF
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
``make views`` writes the pin order to ``build/views/cabac_dec_pins.txt``, one line a pin with its edge, position in um, layer and port, the north edge first and each edge from west to east (for example ``north 1.308 M5 bs_data[0]``).
That file, not this table, is the reference for the chip's channel.

Supply and IR drop
------------------

The block's supply pins are its M9 straps, which run north to south over the whole core height.
Below them the grid has M8 straps, a mesh on M5 to M7 and the kit's rails on M1 and M2.

.. list-table:: Supply straps of run ``freeze-1``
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
     - ``signoff-7``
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

.. list-table:: Clock figures of run ``freeze-1``, after the ECO
   :header-rows: 1

   * - Figure
     - SS (ps)
     - FF (ps)
   * - ``core_clk`` insertion delay
     - 261.0
     - 150.9
   * - ``core_clk`` spread
     - 48.2
     - 36.7
   * - ``cfg_clk`` insertion delay
     - 267.7
     - 155.4
   * - ``cfg_clk`` spread
     - 8.4
     - 5.2
   * - ``core_clk`` port registers (2,137), largest offset from the mean
     - 33.9
     - 20.0
   * - ``cfg_clk`` port registers (208), largest offset from the mean
     - -5.0
     - 2.8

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

.. list-table:: Timing of run ``freeze-1`` after the ECO, flow stage report with 5% OCV
   :header-rows: 1

   * - Mode
     - Setup, worst slack at SS
     - Hold, worst slack at SS and FF
   * - ``func``
     - +25.6 ps
     - +10.6 ps, +4.5 ps
   * - ``shift``
     - +926.4 ps
     - +10.6 ps, +4.5 ps

Scan
----

In shift mode both clock ports carry one 100 MHz tester clock and ``scan_en`` is 1.
``scan_en`` also opens every clock gate through its test enable, so gated registers shift too.
In functional mode ``scan_en`` must be held at 0, as the constraints assume.
Chains never mix clock domains, and each scan output is driven by a buffer at the chain's end.

.. list-table:: Scan chains of run ``freeze-1``
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Scan flops
   * - 0
     - ``core_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 3,115
   * - 1
     - ``core_clk``
     - ``scan_in[1]``, ``scan_out[1]``
     - 3,115
   * - 2
     - ``core_clk``
     - ``scan_in[2]``, ``scan_out[2]``
     - 3,114
   * - 3
     - ``cfg_clk``
     - ``scan_in[3]``, ``scan_out[3]``
     - 371

The lengths were counted on the final DEF of ``freeze-1`` with a short OpenROAD script outside the flow, which follows each ``scan_in`` through buffers to a scan input and on from that flop's output until it reaches ``scan_out``.
All 9,715 scan flops of the layout lie on the four chains, and the counts agree with the stitching list of global placement.
Left off the chains are the two synchronizer first stages (``u_sync_core.stage1`` and ``u_sync_cfg.stage1``), which sample ``rst_n`` unclocked, the 14 clock gates and the nine SRAM macros, which have neither scan nor a built-in self-test.
Only shift is constrained. No capture or at-speed mode is timed, and the project writes no test patterns.
The project's scan flush simulation shifted a pattern through all four chains of the final netlist in the release clone (``make own-checks``, same final DEF) and passed.

Power
-----

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Power of one instance on the testbench workload, typical corner
     - 45.4 mW, of which 33.4 mW is in the SRAM macros (their Liberty power with the stated macro power added)
     - ``signoff-7`` (summed from its power check's table of instances; the run wrote no report)
   * - Same, previous freeze with eight lanes
     - 45.6 mW
     - ``signoff-4``

The workload is the testbench's sustained run on a high-rate 8K slice.
The figure rests on the typical-only SRAM models and on the Liberty power of the cells, so it is an estimate.

Views and estimates
-------------------

``make views`` writes the hand-off views from the final database into ``build/views/``, and ``make final`` writes the GDS.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``build/final/cabac_dec.gds``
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
     - They source the sign-off command's ``sdc.tcl`` for the mean clock arrival, which the chip's timer needs beside them.
   * - Pin order
     - ``cabac_dec_pins.txt``
     - See Pins.

The following figures and views are estimates:

* The SRAM Liberty models have one typical corner (0.7 V, 25 C). The block's timing at SS and FF uses them with a 10% derate in place of the 5% OCV, so every path through a macro, and the block's own Liberty views, rest on that model.
* Power, and the IR drop that follows from it, use the same typical SRAM models with the stated macro power added.
* The ``freeze-1`` figures come from the flow's own stage reports, not from a sign-off run.

Open items
----------

* The block is not signed off. In ``signoff-7``, ``signoff-8`` and ``signoff-9`` every check that finished passed, but the RTL check gave no verdict: it ran for more than three and a half hours in each run without finishing, and its proof leaves 13 of 9,827 points to random runs that take longer than that (``runs/signoff_freeze_clean.rst``, ``runs/signoff_rtl_retry.rst``, ``runs/rtl_check_points.rst``).
* ``signoff/pending`` holds the RTL check, whose reason starts with ``tool:`` because the check cannot finish on this machine. Before the freeze it found 2 of 9,719 registers different, which came from its reader's numbering of a one-bit unpacked array and were mended at 48b1abc (``runs/rtl_check_names.rst``). The equivalence proof of the final netlist, with the registers free, stands in for it.
* The context table holds 186 entries, of which the parsed syntax uses 154. The other 32 are loaded at initialization and never read, and whether to parse their elements or shrink the table is still open (specification, Open questions).
* Tiles, wavefronts and PCM are not parsed, so the host must not start such a substream.
* The plan's path from the FIFO packer around the banks to the debinarizer is not built. The rate budget puts its gain at about 0.01 bins a cycle.
* No release run has been made, because the release bars need the record of a whole run that finished.
* The chip's halo and north routing channel have not been derived, and the 50 ps between the clock ports is for the chip to meet and check.
