# Settings of the cabac_dec flow, by stage; the target check reads them too

# Floorplan
set utilization 0.52
# Die width to height
set aspect 1.5
set core_margin 1.08
set tap_distance 25
set macro_halo_x 1.08
set macro_halo_rows 2
set least_channel 14.0
# The engine region holds its synthesized cells at 0.6, which leaves it about 75% full
# after scan, the clock tree and repair (derived in the specification's floorplan section).
set engine_density 0.6

# Placement
# Repair may not pick the cells that the platform bars for pin access, nor flops
# without a scan twin, scan flops or clock gates of its own.
set dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
set placement_density 0.6

# Timing repair, in ps
# Hold at sign-off must keep hold_target at every corner, for the chip's flat timing
# (derived in the specification's timing section). Repair before routing aims higher,
# for the wires still to come, and the ECO on the extracted layout at hold_eco_margin.
set setup_margin 10
set hold_target 6
set hold_repair_margin 12
set hold_eco_margin 11

# Spares, made after global placement
# Islands: name, the unit's instances, islands across the unit from west to east
set spare_islands {
    engine_loop     u_engine.u_loop.*     1
    engine_contexts u_engine.u_contexts.* 1
    debin_lanes     u_debin.u_group.*     2
    syntax_packer   u_syn_out.*           1
    coef_packer     u_coef_out.*          2
    register_port   u_cfg.*               1
    fifo_control    u_fifo.*              1
    aligner         u_aligner.*           1
}
# Each island's mix, derived in the specification's spare-cell section
set spare_mix {
    SDFHx1 4 XOR2x2 16 NAND2x1 10 NOR2x1 10 AOI21x1 4 OAI21x1 4 AO22x1 4 INVx2 12 BUFx2 4 BUFx4 2
}
set spare_tie_fanout 8
set spare_island_width 8.0
set spare_slvt_share 0.05

# Scan
# Synchronizer first stages see rst_n unclocked and stay off the chains.
set sync_first_stage {*u_sync*stage1*}
set chain_clocks {core_clk core_clk core_clk cfg_clk}

# Routing
set signal_layers M2-M7
set top_signal_layer M7
set supply_pin_layer M9
