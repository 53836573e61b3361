# Global and detailed routing of cabac_dec

source [file dirname [info script]]/common.tcl

set out $build/route
file mkdir $out
load_stage cts
set ::clock_tree_built 1
read_constraints constraints/${top}_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $::env(FLOW_THREADS)

# The overflow total of a global route's log, or an error where it has none
proc overflow_of {log} {
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $log -> overflow]} {
        fail "route: no overflow total in the global route's report"
    }
    return $overflow
}

# Global route
# An overflow here only grows in detailed routing, so the stage stops on any.
with_output_to_variable log {
    catch {global_route -congestion_report_file $out/congestion.rpt -verbose} failure
}
puts $log
set overflow [overflow_of $log]
if {$overflow > 0} {
    fail "route: global route leaves an overflow of $overflow (see $out/congestion.rpt)"
}
puts "route: global route without overflow"

# Repair on the global routes
estimate_parasitics -global_routing
report_wns -digits 1
report_wns -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_repair_margin
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "route: illegal placement after repair: $message"
}
with_output_to_variable log {
    catch {global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt -verbose} failure
}
puts $log
if {[regexp {(\d+) gcell edges short of tracks} $log -> short] && $short > 0} {
    fail "route: repair left $short gcell edges short of tracks"
}
estimate_parasitics -global_routing
report_wns -digits 1
report_wns -min -digits 1

# Antennas
# The kit's technology file has no antenna rules, so a violation here means the rules
# were added; the kit has no diode either, so they are cured with bridges alone.
set antennas [check_antennas -report_file $out/antenna_global.rpt]
puts "route: $antennas antenna violations on the global routes"
if {$antennas > 0} {
    repair_antennas {} -jumper_only
}

# Detailed route
detailed_route -output_drc $out/drc.rpt -verbose 1
set markers 0
if {[file exists $out/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [set channel [open $out/drc.rpt]]][close $channel]]
}
set antennas [check_antennas -report_file $out/antenna.rpt]
set channel [open $out/figures.txt.tmp w]
puts $channel "global_route_overflow $overflow"
puts $channel "router_violations $markers"
puts $channel "antenna_violations $antennas"
close $channel
file rename -force $out/figures.txt.tmp $out/figures.txt
puts "route: $markers router violations, $antennas antenna violations"

save_stage route
