# Picture of the routed layout for the README

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set platform $::env(FLOW_HOME)/platforms/asap7
set picture [file normalize doc/layout.png]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set channel [open $build/tech/macro_lefs.txt]
foreach lef [split [string trim [read $channel]] "\n"] {
    read_lef $lef
}
close $channel
read_def $build/final/$top.def

# Signal routing over the cells; the top supply layers would hide it
set options {}
foreach layer {M8 M9 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}

file delete $picture
set die [[ord::get_db_block] getDieArea]
set resolution [expr {[$die dx] / double([[ord::get_db_tech] getDbUnitsPerMicron]) / 560}]
save_image -resolution $resolution {*}$options $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}
