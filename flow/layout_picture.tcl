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

# Spare-cell islands: the extent of each island's cells
set block [ord::get_db_block]
set islands {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> island]} continue
    set box [$inst getBBox]
    if {[dict exists $islands $island]} {
        lassign [dict get $islands $island] x0 y0 x1 y1
        dict set islands $island [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
            [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
        dict set islands $island [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

file delete $picture
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width 600
set area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
save_image -area $area -width $width {*}$options $picture
if {![file exists $picture]} {
    error "picture: $picture was not written"
}

# Island outlines drawn over the picture, which maps the die onto its full width
set scale [expr {$width / double([$die dx])}]
set height [expr {round([$die dy] * $scale)}]
set draw {}
dict for {island box} $islands {
    lassign $box x0 y0 x1 y1
    lappend draw [format "rectangle %d,%d %d,%d" [expr {round(($x0 - [$die xMin]) * $scale) - 2}] \
        [expr {round(([$die yMax] - $y1) * $scale) - 2}] [expr {round(($x1 - [$die xMin]) * $scale) + 2}] \
        [expr {round(([$die yMax] - $y0) * $scale) + 2}]]
}
exec convert $picture -fill none -stroke yellow -strokewidth 2 -draw [join $draw " "] $picture
puts "picture: [dict size $islands] spare islands outlined, $width x $height pixels expected"
