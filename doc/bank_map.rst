Bin FIFO bank map
=================

The bin FIFO was four ``fakeram_256x128`` macros, one for each bank.
That shape was withdrawn from the memory release, so each bank is now a pair of ``fakeram_256x64`` macros that share address, chip enable and write enable, one holding the low half of the word and one the high half.
Capacity, interleave and latency are unchanged: 1,024 words of 128 bits (8,192 bin records), bank = word address mod 4, row = word address div 4, one macro read a cycle, and the same 4:1 bank mux in front of the read register.
Bank 0 thus holds words 0, 4, 8 and so on up to 1020, and bank 3 holds words 3, 7, 11 and so on up to 1023.

The table gives each new macro as it stands in the final layout.
The location is the lower left corner of the placed macro in um from the die origin, and the orientation is the DEF's (FN is mirrored about the vertical axis).

====  =========  =========================================  ===============  ===========
Bank  Bits       Macro instance                             Location (um)    Orientation
====  =========  =========================================  ===============  ===========
0     63 to 0    ``u_fifo.g_bank[0].u_ram_lo.u_macro``      1.080, 10.800    FN
0     127 to 64  ``u_fifo.g_bank[0].u_ram_hi.u_macro``      33.534, 10.800   N
1     63 to 0    ``u_fifo.g_bank[1].u_ram_lo.u_macro``      50.382, 10.800   FN
1     127 to 64  ``u_fifo.g_bank[1].u_ram_hi.u_macro``      82.836, 10.800   N
2     63 to 0    ``u_fifo.g_bank[2].u_ram_lo.u_macro``      99.630, 10.800   FN
2     127 to 64  ``u_fifo.g_bank[2].u_ram_hi.u_macro``      132.084, 10.800  N
3     63 to 0    ``u_fifo.g_bank[3].u_ram_lo.u_macro``      148.932, 10.800  FN
3     127 to 64  ``u_fifo.g_bank[3].u_ram_hi.u_macro``      181.440, 10.800  N
====  =========  =========================================  ===============  ===========

Each macro pin of the old bank maps to both new macros, except the data pins, which split by half:

=====================================  =====================================================
Old pin (256x128)                      New pins (two 256x64)
=====================================  =====================================================
``addr_in[7:0]``                       ``addr_in[7:0]`` of both
``ce_in``, ``we_in``, ``clk``          the same pin of both
``wd_in[63:0]``, ``rd_out[63:0]``      ``wd_in[63:0]``, ``rd_out[63:0]`` of ``u_ram_lo``
``wd_in[127:64]``, ``rd_out[127:64]``  ``wd_in[63:0]``, ``rd_out[63:0]`` of ``u_ram_hi``
=====================================  =====================================================

The old macro measured 16.72 um by 84.0 um and each new one 16.72 um by 42.0 um, so the pair takes the same area as the old macro.
The pairs stand in one row above the south strip, bank 0 at the west end.
The fakeram pins lie on one side of the macro, so the low half is mirrored and the two macros of a bank face a shared channel, which holds that bank's share of the read mux and the read register.
Only the muxed 128-bit word travels north to the debinarizer, as before, so the read keeps its three cycles: request, address at the macros, word in the read register, word in the debinarizer's input register.

The build's macro list is written by the technology set-up step from the kit's LEF and Liberty pairs without ``fakeram_256x128``, and a project check fails if that list, the synthesized netlist, the layout or any hand-off view names it.
``make views`` reads the final layout and fails if this table differs from it in any instance, bank, half, location or orientation.
