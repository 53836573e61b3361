# Pin sides and order of cabac_dec, from a DEF or from the LEF abstract
#
# Sourced by floorplan_targets.tcl for the placed DEF. Run alone with PIN_VIEW set to a
# DEF or a LEF, and PIN_LAYOUT to the pin file of the final layout to hold the LEF's pins
# to it too. Each finding prints a FAIL line and the script exits 1. To see it fail,
# give it a copy of the LEF with two north pins swapped (make view-faults).

set failures 0

proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} {
        puts "ok   $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc bus {name width} {
    set names {}
    for {set index 0} {$index < $width} {incr index} {
        lappend names "$name\[$index\]"
    }
    return $names
}

proc north_order {} {
    concat [bus bs_data 128] bs_valid bs_ready [bus syn_data 64] syn_valid syn_ready \
        [bus coef_data 256] coef_valid coef_ready
}

# Signal pins of a placed block: {name edge x_um layer}
proc block_pins {block} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die [$block getDieArea]
    set found {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend found [list [$bterm getName] none 0 none]
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        lappend found [list [$bterm getName] [edge_of $box [$die yMin] [$die yMax]] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
    }
    return $found
}

# Signal pins of a LEF macro, in the same form
proc master_pins {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set found {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set pins [$mterm getMPins]
        if {![llength $pins]} {
            lappend found [list [$mterm getName] none 0 none]
            continue
        }
        set box [lindex [[lindex $pins 0] getGeometry] 0]
        lappend found [list [$mterm getName] [edge_of $box 0 [$master getHeight]] \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [[$box getTechLayer] getName]]
    }
    return $found
}

proc edge_of {box bottom top} {
    if {[$box yMax] >= $top} {
        return north
    } elseif {[$box yMin] <= $bottom} {
        return south
    }
    return other
}

# Sides, north order and layers against the pin plan
proc check_pins {pins} {
    set north {}
    foreach pin $pins {
        lassign $pin name edge x layer
        if {$edge eq "north"} {
            lappend north [list $x $name]
        }
    }
    set north_names [lmap pin [lsort -real -index 0 $north] { lindex $pin 1 }]
    set expected [north_order]
    set first ""
    for {set index 0} {$index < [llength $expected]} {incr index} {
        if {[lindex $north_names $index] ne [lindex $expected $index]} {
            set first " (position $index holds [lindex $north_names $index], not [lindex $expected $index])"
            break
        }
    }
    check {$north_names eq $expected} \
        "north edge holds exactly the [llength $expected] data pins in order, west to east$first"

    set wrong_layers [lmap pin $pins { expr {[lindex $pin 3] in {M3 M5 M7} ? [continue] : [lindex $pin 0]} }]
    check {![llength $wrong_layers]} "pins on vertical layers up to M7 ([llength $wrong_layers] others)"

    set axi_east 0
    set middle_west 1e12
    set middle_east 0
    set scan_west 1e12
    foreach pin $pins {
        lassign $pin name edge x
        if {[string match s_axi_* $name]} {
            check {$edge eq "south"} "$name on the south edge"
            set axi_east [expr {max($axi_east, $x)}]
        } elseif {$name in {core_clk cfg_clk rst_n}} {
            check {$edge eq "south"} "$name on the south edge"
            set middle_west [expr {min($middle_west, $x)}]
            set middle_east [expr {max($middle_east, $x)}]
        } elseif {[string match scan_* $name]} {
            check {$edge eq "south"} "$name on the south edge"
            set scan_west [expr {min($scan_west, $x)}]
        }
    }
    check {$axi_east < $middle_west && $middle_east < $scan_west} \
        "south edge: register port west, clocks and reset in the middle, scan east"
}

# Pins of the view against the pin file of the layout: same edge, place and layer
proc check_against_layout {pins path} {
    set channel [open $path]
    set layout {}
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string match #* $line]} continue
        lassign $line edge x layer name
        dict set layout $name [list $edge $x $layer]
    }
    close $channel
    set moved {}
    foreach pin $pins {
        lassign $pin name edge x layer
        if {![dict exists $layout $name]} {
            lappend moved $name
            continue
        }
        lassign [dict get $layout $name] layout_edge layout_x layout_layer
        if {$edge ne $layout_edge || abs($x - $layout_x) > 0.001 || $layer ne $layout_layer} {
            lappend moved $name
        }
    }
    check {[dict size $layout] == [llength $pins] && ![llength $moved]} \
        "[llength $pins] pins where the layout has them, [dict size $layout] in the layout ([llength $moved] differ: [lrange $moved 0 4])"
}

if {![info exists ::env(PIN_VIEW)]} {
    return
}

# Stand-alone run on a DEF or a LEF
set view $::env(PIN_VIEW)
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
if {[string match *.def $view]} {
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set channel [open $::env(FLOW_BUILD)/tech/macro_lefs.txt]
    foreach lef [split [string trim [read $channel]] "\n"] {
        read_lef $lef
    }
    close $channel
    read_def $view
    set pins [block_pins [ord::get_db_block]]
} else {
    read_lef $view
    set master [[ord::get_db] findMaster $::env(FLOW_TOP)]
    if {$master eq "NULL"} {
        puts "FAIL $view holds no macro $::env(FLOW_TOP)"
        exit 1
    }
    set pins [master_pins $master]

    # Supply pins on the M9 straps, and the signal layers blocked over the whole block
    foreach net {VDD VSS} {
        set mterm [$master findMTerm $net]
        set layers {}
        if {$mterm ne "NULL"} {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
        check {[llength $layers] && [lsort -unique $layers] eq "M9"} "$net pin: [llength $layers] shapes on [lsort -unique $layers]"
    }
    set covered {}
    foreach box [$master getObstructions] {
        if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
            lappend covered [[$box getTechLayer] getName]
        }
    }
    check {[lsort -unique $covered] eq {M1 M2 M3 M4 M5 M6 M7}} "whole block blocked on [lsort -unique $covered]"
}
puts "pins: [llength $pins] signal pins in $view"
check_pins $pins
if {[info exists ::env(PIN_LAYOUT)]} {
    check_against_layout $pins $::env(PIN_LAYOUT)
}
puts "[expr {$failures ? "FAIL" : "ok  "}] pins: $failures failures"
exit [expr {$failures ? 1 : 0}]
