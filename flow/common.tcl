# Shared by the layout stages: kit views, strict constraint reading and checkpoints

source [file dirname [info script]]/config.tcl

set top $::env(FLOW_TOP)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

proc lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [lsearch -all -inline -not [split $text "\n"] {}]
}

proc read_lefs {} {
    global platform build
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    foreach lef [lines $build/tech/macro_lefs.txt] {
        read_lef $lef
    }
}

# SS for setup and repair, FF for hold; the SRAM views have one corner and serve both
proc read_libs {} {
    global nldm build
    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach flavor {LVT SLVT} {
            read_liberty -corner $corner $nldm/asap7sc7p5t_AO_${flavor}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_INVBUF_${flavor}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_OA_${flavor}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_SIMPLE_${flavor}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $nldm/asap7sc7p5t_SEQ_${flavor}_${tag}_nldm_220123.lib
        }
        foreach lib [lines $build/tech/macro_libs.txt] {
            read_liberty -corner $corner $lib
        }
    }
}

# The platform gives M8 and M9 no resistance, which stops the power grid analysis;
# the values are the extraction rules' own.
proc read_rc {} {
    global platform
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# A query in the SDC that matches nothing, or a pattern in it that matches nothing, stops
# the stage, so that a constraint can't silently drop out when the RTL renames a port or
# an instance. OpenSTA itself only warns.
proc strict_query {query args} {
    set found [::loose_$query {*}$args]
    if {"-quiet" in $args} {
        return $found
    }
    if {![llength $found]} {
        error "constraints: $query $args matches nothing"
    }
    if {"-of_objects" in $args} {
        return $found
    }
    set flags {}
    set patterns {}
    for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word eq "-filter"} {
            lappend flags $word [lindex $args [incr index]]
        } elseif {[string match -* $word]} {
            lappend flags $word
        } else {
            lappend patterns {*}$word
        }
    }
    foreach pattern $patterns {
        if {![llength [::loose_$query -quiet {*}$flags $pattern]]} {
            error "constraints: $query $pattern matches nothing"
        }
    }
    return $found
}

proc read_constraints {sdc} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        interp alias {} ::$query {} strict_query $query
    }
    set failed [catch {read_sdc $sdc} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}

proc load_stage {stage} {
    global build top
    read_libs
    read_db $build/$stage/$top.odb
    read_rc
}

# The .odb carries a stage to the next; the DEF and netlist serve openroad, sign-off and the equivalence check
proc save_stage {stage} {
    global build top
    file mkdir $build/$stage
    write_db $build/$stage/$top.odb.tmp
    write_def $build/$stage/$top.def.tmp
    write_verilog $build/$stage/$top.v.tmp
    foreach suffix {v def odb} {
        file rename -force $build/$stage/$top.$suffix.tmp $build/$stage/$top.$suffix
    }
}

proc fail {message} {
    puts "ERROR: $message"
    exit 1
}
