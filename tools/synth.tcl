# Synthesis of cabac_dec
#
# gatesyn tools/synth.tcl TOP RTL_LIST MACRO_LIBS SDC OUT_DIR THREADS [SLVT] [LANES]

lassign $argv top rtl_list macro_lib_list sdc out threads use_slvt lanes

proc lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [lsearch -all -inline -not [split $text "\n"] {}]
}

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# Standard cells at SS, LVT first so that it sets the units and the flops
set groups {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
            SIMPLE_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
set flavors {LVT}
if {$use_slvt ne "" && $use_slvt} {
    lappend flavors SLVT
}
foreach flavor $flavors {
    foreach group $groups {
        read_liberty $nldm/asap7sc7p5t_[format $group $flavor]
    }
}

# SRAMs, only the shapes the design uses and only from the build's macro list
set used_macros {fakeram_256x64 fakeram7_128x64}
foreach name $used_macros {
    set lib [lsearch -inline [lines $macro_lib_list] */$name.lib]
    if {$lib eq ""} {
        error "synth: $name is not in $macro_lib_list"
    }
    read_liberty $lib
}

# Wires from the kit's layers
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Cells
# DFFHQx4 has no scan twin, so every flop must land on DFFHQN for the later swap to SDFH.
# Scan flops and clock gates come only from the scan script and the RTL's own wrapper.
# The sub-x1 drive strengths are the ones the platform bars for pin access.
set_dont_use {DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers stay as written, with their polarity, so that sign-off can pair them with the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Cells keep the path of the module they serve (u_engine._12_), so that the floorplan
# can find a unit's logic by name; optimisation still crosses the module borders.
set_keep_hierarchy -all -across

set_thread_count $threads
# Lane count other than the RTL's default, for the sizing table only
if {$lanes ne ""} {
    read_rtl -parameter LANES=$lanes
}
read_rtl -top $top {*}[lines $rtl_list]
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $out/stages
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_design_area > $out/area.txt
write_register_record -flat $out/registers.tsv
write_netlist -flat -paths $out/$top.v
