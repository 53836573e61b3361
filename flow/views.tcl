# Hand-off views of cabac_dec (FLOW_CORNER: layout, ss or ff)

source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
set out $build/views
file mkdir $out

# Layout views
if {$corner eq "layout"} {
    read_lefs
    read_db $build/final/$top.odb
    set block [ord::get_db_block]

    write_abstract_lef -bloat_occupied_layers $out/$top.lef.tmp
    file rename -force $out/$top.lef.tmp $out/$top.lef

    # Netlist without the cells that carry no logic
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out/$top.v

    foreach mode {func shift} {
        file copy -force constraints/${top}_$mode.sdc $out/${top}_$mode.sdc
    }

    # Pin order: north edge west to east, then south edge west to east
    set pins {}
    set die [$block getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] >= [$die yMax]} {
            set edge north
        } elseif {[$box yMin] <= [$die yMin]} {
            set edge south
        } else {
            fail "views: [$bterm getName] is on neither the north nor the south edge"
        }
        set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
        lappend pins [list $edge $x [$bterm getName] $layer]
    }
    set channel [open $out/${top}_pins.txt.tmp w]
    puts $channel "# edge position_um layer port"
    foreach edge {north south} {
        foreach pin [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]] {
            lassign $pin edge x name layer
            puts $channel [format "%s %.3f %s %s" $edge [expr {$x / double($dbu)}] $layer $name]
        }
    }
    close $channel
    file rename -force $out/${top}_pins.txt.tmp $out/${top}_pins.txt
    exit
}

# Timing view of one corner
# With several corners loaded every view would take the slow clock-to-output, so each
# corner is written in a session of its own.
set tag [dict get {ss SS ff FF} $corner]
define_corners $corner
foreach flavor {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
}
foreach lib [lines $build/tech/macro_libs.txt] {
    read_liberty $lib
}
read_db $build/final/$top.odb
read_rc

# The driving cell of the inputs would be counted into every arc of the model, which the
# top adds again with its own drivers, so the view is written from a copy without it.
set sdc $out/${top}_func_views.sdc
set channel [open $sdc w]
foreach line [split [string trimright [read [set source [open constraints/${top}_func.sdc]]][close $source]] "\n"] {
    if {![regexp {^\s*set_driving_cell\s} $line]} {
        puts $channel $line
    }
}
close $channel
set ::clock_tree_built 1
read_constraints $sdc

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/${top}_$corner.spef.tmp
file rename -force $out/${top}_$corner.spef.tmp $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

write_timing_model -corner $corner -library_name ${top}_$corner $out/${top}_$corner.lib.tmp
file rename -force $out/${top}_$corner.lib.tmp $out/${top}_$corner.lib
