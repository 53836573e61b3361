# Layout views of cabac_dec: pin order, LEF abstract, netlist and parasitics

source [file dirname [info script]]/common.tcl

set out $build/views
file mkdir $out

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

load_stage final
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { format %.3f [expr {$value / double($::dbu)}] }

# Pins by edge, west to east
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box yMax] >= [$die yMax]} {
        set edge north
    } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
    } else {
        fail "views: [$bterm getName] is on neither the north nor the south edge"
    }
    lappend pins [list $edge [expr {([$box xMin] + [$box xMax]) / 2}] $bterm [[$box getTechLayer] getName]]
}
set ordered {}
foreach edge {north south} {
    lappend ordered {*}[lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
}

set text "# edge position_um layer port\n"
foreach pin $ordered {
    lassign $pin edge x bterm layer
    append text "$edge [um $x] $layer [$bterm getName]\n"
}
write_file $out/${top}_pins.txt $text

# LEF abstract
# Pins in edge order, the M9 straps as supply pins, and the signal layers blocked over
# the whole block. The M8 straps are blocked as drawn, so that the chip's grid above
# can't run across them.
set width [um [$die dx]]
set height [um [$die dy]]
set lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n\n"
append lef "MACRO $top\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN $top 0 0 ;\n  SIZE $width BY $height ;\n"
foreach pin $ordered {
    set bterm [lindex $pin 2]
    append lef "  PIN [$bterm getName]\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;\n    PORT\n"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            append lef "      LAYER [[$box getTechLayer] getName] ;\n"
            append lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
        }
    }
    append lef "    END\n  END [$bterm getName]\n"
}
set straps {}
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        fail "views: the layout has no $net pin"
    }
    append lef "  PIN $net\n    DIRECTION INOUT ;\n    USE [$bterm getSigType] ;\n    PORT\n      LAYER $supply_pin_layer ;\n"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
                fail "views: $net has a pin shape on [[$box getTechLayer] getName]"
            }
            append lef "        RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;\n"
        }
    }
    append lef "    END\n  END $net\n"
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                lappend straps "     RECT [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] ;"
            }
        }
    }
}
append lef "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    append lef "    LAYER $layer ;\n     RECT 0 0 $width $height ;\n"
}
append lef "    LAYER M8 ;\n[join [lsort -unique $straps] "\n"]\n  END\nEND $top\n\nEND LIBRARY\n"
write_file $out/$top.lef $lef

# Netlist without the cells that carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$top.v.tmp
file rename -force $out/$top.v.tmp $out/$top.v

# Parasitics
# The kit has one set of extraction rules, so both corners get the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_ss.spef.tmp
file copy -force $out/${top}_ss.spef.tmp $out/${top}_ff.spef
file rename -force $out/${top}_ss.spef.tmp $out/${top}_ss.spef
