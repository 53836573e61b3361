# Settings of the cabac_dec flow, by stage; the target check reads them too

# Floorplan
set utilization 0.52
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

# Scan
# Synchronizer first stages see rst_n unclocked and stay off the chains.
set sync_first_stage {*u_sync*stage1*}
set chain_clocks {core_clk core_clk core_clk cfg_clk}

# Routing
set signal_layers M2-M7
set top_signal_layer M7
set supply_pin_layer M9
