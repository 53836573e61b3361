# Port slacks of one mode and corner from the hand-off netlist and SPEF, under the source
# SDC or the view SDC (VIEW_SDC), in a session of its own
#
# Writes one line per port path end: kind, end, slack in ps. view_compare.py judges them.

source [file join [file dirname [info script]] .. flow common.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set sdc $::env(VIEW_SDC)
set views $build/views

read_lefs
set tag [dict get {ss SS ff FF} $corner]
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
read_verilog $views/$top.v
link_design $top

# The source SDC measures the tree only once it is told that the tree is built; the view
# must stand without that, and without the sign-off installation.
# The parasitics go in before the SDC, whose clock reference needs them, and again after it,
# because a load set after reading them is timed wrongly until they are read again.
read_spef $views/${top}_$corner.spef
if {[string match constraints/* $sdc]} {
    set ::clock_tree_built 1
}
read_constraints $sdc
if {![string match constraints/* $sdc] && [info commands at_mean_arrival] ne ""} {
    fail "view check: $sdc loaded the sign-off helper"
}
read_spef $views/${top}_$corner.spef

# Worst path to each end, from the inputs and to the outputs
# An end can stand in more than one path group, so the least slack is kept.
proc ends {kind delay args} {
    with_output_to_variable text [list report_checks {*}$args -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 2]
    set found {}
    foreach line [split $text "\n"] {
        if {![regexp {\((MET|VIOLATED)\)$} $line]} continue
        if {![regexp {^(\S+) \([^)]*\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $line -> end slack]} {
            fail "view check: cannot read '$line'"
        }
        if {![dict exists $found $end] || $slack < [dict get $found $end]} {
            dict set found $end $slack
        }
    }
    if {![dict size $found]} {
        fail "view check: no $kind path in $::mode at $::corner"
    }
    return [lmap {end slack} $found { list $kind $end $slack }]
}

set inputs [all_inputs -no_clocks]
set results [concat \
    [ends input_setup max -from $inputs] \
    [ends input_hold min -from $inputs] \
    [ends output_setup max -to [all_outputs]] \
    [ends output_hold min -to [all_outputs]]]
set channel [open $::env(VIEW_OUT).tmp w]
puts $channel [join [lmap result $results { join $result }] "\n"]
close $channel
file rename -force $::env(VIEW_OUT).tmp $::env(VIEW_OUT)
puts "view check: [llength $results] ends in $mode at $corner under $sdc"
