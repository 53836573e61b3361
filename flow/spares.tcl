# Spare-cell islands beside the units, placed from the units' globally placed cells

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row [[lindex [$block getRows] 0] getSite]
set row_height [$row getHeight]

proc plain {name} { string map {\\ {}} $name }

proc unit_cells {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        if {[string match $pattern [plain [$inst getName]]]} {
            lappend found $inst
        }
    }
    return $found
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

# The clock port behind a register, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return ""
}

# Islands
# Each unit gets one island, or one in each half of its cells from west to east. The
# flavour is SLVT where synthesis gave the unit a share of SLVT cells at least
# spare_slvt_share, because its paths then run close to the clock.
set islands {}
foreach {name pattern count} $spare_islands {
    set cells [unit_cells $pattern]
    if {[llength $cells] < 50} {
        fail "spares: unit $pattern of island $name has [llength $cells] cells"
    }
    set fast 0
    set clocks {}
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        if {[string match *_SL $master]} {
            incr fast
        }
        if {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            dict incr clocks [clock_root $inst]
        }
    }
    set clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $clocks] 0]
    if {$clock ni {core_clk cfg_clk}} {
        fail "spares: the registers of $pattern have no clock port ($clocks)"
    }
    set flavor [expr {$fast >= $spare_slvt_share * [llength $cells] ? "SL" : "L"}]
    set sorted [lsort -integer -index 0 [lmap inst $cells { centre $inst }]]
    set part [expr {int(ceil([llength $sorted] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set members [lrange $sorted [expr {$index * $part}] [expr {($index + 1) * $part - 1}]]
        set x [median [lmap point $members { lindex $point 0 }]]
        set y [median [lmap point $members { lindex $point 1 }]]
        set island [expr {$count > 1 ? "${name}_$index" : $name}]
        lappend islands [list $island $x $y $clock $flavor [llength $members]]
    }
}

# A placement region takes in the islands whose place lies inside it, since the
# legalizer keeps every other cell out of a region.
proc region_at {x y} {
    foreach region [[ord::get_db_block] getRegions] {
        foreach box [$region getBoundaries] {
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                return $region
            }
        }
    }
    return NULL
}

# Cells
# Gates are dont_touch so that repair leaves them alone. Flops stay free, since the tree
# builder must reach their clock pins, and are off the chains. All inputs share one tie
# cell per spare_tie_fanout cells; outputs stay open.
set report [open $build/global_place/spares.txt w]
puts $report "island\tx_um\ty_um\tclock\tflavor\tregion\tunit_cells\tcells\tarea_um2"
set total_cells 0
set total_area 0.0
foreach island $islands {
    lassign $island name x y clock flavor unit_size
    set tie_master [[ord::get_db] findMaster TIELOx1_ASAP7_75t_$flavor]
    set clock_net [[$block findBTerm $clock] getNet]
    set width [expr {round($spare_island_width * $dbu)}]
    set left [expr {$x - $width / 2}]
    set at_x $left
    set at_y [expr {$y - 2 * $row_height}]
    set made 0
    set area 0.0
    set tie_net NULL
    set region [region_at $x $y]
    foreach {cell count} $spare_mix {
        set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$flavor]
        if {$master eq "NULL"} {
            fail "spares: no master ${cell}_ASAP7_75t_$flavor"
        }
        for {set index 0} {$index < $count} {incr index} {
            if {$made % $spare_tie_fanout == 0} {
                set tie_index [expr {$made / $spare_tie_fanout}]
                set tie [odb::dbInst_create $block $tie_master spare_${name}_tie_$tie_index]
                set tie_net [odb::dbNet_create $block spare_${name}_low_$tie_index]
                [$tie findITerm L] connect $tie_net
                $tie setLocation $at_x $at_y
                $tie setPlacementStatus PLACED
                $tie setDoNotTouch 1
                if {$region ne "NULL"} {
                    $region addInst $tie
                }
                set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight] / double($dbu * $dbu)}]
                set at_x [expr {$at_x + [$tie_master getWidth]}]
            }
            set inst [odb::dbInst_create $block $master spare_${name}_[string tolower $cell]_$index]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {[$mterm getName] eq "CLK"} {
                    $iterm connect $clock_net
                } else {
                    $iterm connect $tie_net
                }
            }
            if {![$master isSequential]} {
                $inst setDoNotTouch 1
            }
            if {$region ne "NULL"} {
                $region addInst $inst
            }
            $inst setLocation $at_x $at_y
            $inst setPlacementStatus PLACED
            set at_x [expr {$at_x + [$master getWidth]}]
            if {$at_x > $left + $width} {
                set at_x $left
                incr at_y $row_height
            }
            set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
            incr made
        }
    }
    set ties [expr {int(ceil($made / double($spare_tie_fanout)))}]
    puts $report [format "%s\t%.2f\t%.2f\t%s\t%s\t%s\t%d\t%d\t%.2f" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
        $clock $flavor [expr {$region eq "NULL" ? "-" : [$region getName]}] $unit_size [expr {$made + $ties}] $area]
    incr total_cells [expr {$made + $ties}]
    set total_area [expr {$total_area + $area}]
}
close $report

# Utilization at the floorplan, and with the spares
set figures {}
foreach line [lines $build/floorplan/outline.txt] {
    dict set figures {*}$line
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set before [dict get $figures synthesis_utilization_pct]
set channel [open $build/global_place/spare_figures.txt w]
puts $channel "spare_islands [llength $islands]"
puts $channel "spare_cells $total_cells"
puts $channel "spare_area_um2 [format %.1f $total_area]"
puts $channel "spare_share_of_cell_area_pct [format %.2f [expr {100 * $total_area / [dict get $figures cell_area_um2]}]]"
puts $channel "synthesis_utilization_pct $before"
puts $channel "utilization_with_spares_pct [format %.2f [expr {$before + 100 * $total_area / $core_area}]]"
close $channel
puts "spares: [llength $islands] islands, $total_cells cells, [format %.1f $total_area] um2"
