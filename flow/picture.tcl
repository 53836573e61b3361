# Picture of the placed layout for the README

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set picture [expr {[info exists ::env(FLOW_PICTURE)] ? $::env(FLOW_PICTURE) : "doc/cabac_dec_placed.png"}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open $build/tech/macro_lefs.txt]
foreach lef [split [string trim [read $channel]] "\n"] {
    read_lef $lef
}
close $channel
read_def $build/place/$top.def

# Cells and macros without the grid and rails, so that the floorplan stays readable
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend hidden -display_option [list Layers/$layer false]
}

set picture [file normalize $picture]
file delete $picture
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) / 900}]
save_image -resolution $resolution {*}$hidden $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
