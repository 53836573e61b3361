# Liberty model of cabac_dec at one corner (FLOW_CORNER: ss or ff)

source [file dirname [info script]]/common.tcl

set corner $::env(FLOW_CORNER)
set out $build/views

proc write_file {path text} {
    set channel [open $path.tmp w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.tmp $path
}

# One corner a session: with several loaded, the fast model would take the slow
# clock-to-output and hide hold misses at the top.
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
# top adds again with its own drivers, so the model is written from the functional view
# SDC without it.
set sdc $out/${top}_func_model.sdc
set lines [lmap line [lines $out/${top}_func.sdc] {
    expr {[regexp {^set_driving_cell } $line] ? [continue] : $line}
}]
write_file $sdc "[join $lines "\n"]\n"
read_constraints $sdc
read_spef $out/${top}_$corner.spef

write_timing_model -corner $corner -library_name ${top}_$corner $out/${top}_$corner.lib.tmp

# SRAM-based arcs
# The SRAM views are typical only and carry a 10% derate in place of the corner, so every
# port whose paths reach an SRAM pin is marked in the model as an estimate.
set sram_ports {}
set traced 0
foreach inst [get_cells -filter "ref_name =~ fakeram*"] {
    set macro [get_property $inst ref_name]
    # The clock pin is left out: the tree to it is in no arc of the model.
    set inputs [lmap pin [get_pins -of_objects $inst -filter "direction == input"] {
        expr {[file tail [get_full_name $pin]] eq "clk" ? [continue] : $pin}
    }]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set reached [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]]
    incr traced [llength $reached]
    foreach pin $reached {
        set name [get_full_name $pin]
        if {[string first / $name] < 0} {
            dict set sram_ports $name $macro
        }
    }
}
if {!$traced} {
    fail "views: no path found to or from an SRAM macro"
}

set note "SRAM views are typical only, with a 10% derate in place of this corner"
if {[dict size $sram_ports]} {
    set summary "Arcs of [dict size $sram_ports] pins pass through SRAM macros and are estimates: $note."
} else {
    set summary "No arc passes through an SRAM macro ($note)."
}
set channel [open $out/${top}_$corner.lib.tmp]
set model [read $channel]
close $channel
if {![regsub {comment\s*: "";} $model "comment : \"$summary\";" model]} {
    fail "views: the $corner model has no comment attribute"
}
dict for {port macro} $sram_ports {
    set header "pin(\"$port\") \{"
    set at [string first $header $model]
    if {$at < 0} {
        fail "views: pin $port not found in the $corner model"
    }
    set at [expr {$at + [string length $header]}]
    set model "[string range $model 0 $at-1]\n      /* estimate: path through $macro, $note */[string range $model $at end]"
}
write_file $out/${top}_$corner.lib $model
file delete $out/${top}_$corner.lib.tmp
puts "views: $traced path ends of SRAM pins traced. $summary"
