# Placement figures of one mode (FLOW_MODE)

source [file dirname [info script]]/common.tcl

set mode $::env(FLOW_MODE)
load_stage place
read_constraints constraints/${top}_$mode.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers
estimate_parasitics -placement

set figures [open $build/place/figures_$mode.txt w]
proc figure {name value} {
    puts $::figures "$name $value"
    puts "figure: $name $value"
}

proc worst_slack {delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -corner $corner -digits 1}
    set slacks [lmap {match value} [regexp -all -inline {(-?[0-9.]+)\s+slack} $text] { set value }]
    if {![llength $slacks]} {
        fail "report: no $delay path at $corner"
    }
    return [tcl::mathfunc::min {*}$slacks]
}

foreach corner {ss ff} {
    figure setup_slack_${corner}_ps [worst_slack max $corner]
    figure hold_slack_${corner}_ps [worst_slack min $corner]
}
with_output_to_variable tns {report_tns -max -digits 1}
regexp {(-?[0-9.]+)\s*$} [string trim $tns] -> tns
figure setup_tns_ps $tns
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $build/place/setup_${mode}_ends.rpt
report_checks -path_delay max -corner ss -group_path_count 3 -fields {slew cap fanout} > $build/place/setup_${mode}.rpt
report_checks -path_delay min -corner ff -group_path_count 3 > $build/place/hold_${mode}.rpt

if {$mode eq "func"} {
    set block [ord::get_db_block]
    set total 0
    set slvt 0
    set flops 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
        incr total
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        if {[string match SDFH* [$master getName]] || [string match DFF* [$master getName]]} {
            incr flops
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    figure cells $total
    figure flops $flops
    figure slvt_pct [format %.1f [expr {100.0 * $slvt / $total}]]
    figure cell_area_um2 [format %.1f [expr {$area / $dbu / $dbu}]]
    with_output_to_variable utilization {report_design_area}
    regexp {(\d+)% utilization} $utilization -> percent
    figure utilization_pct $percent

    # Static drop on each rail at SS, fed at the M9 straps, with inputs toggling at 0.2 a
    # cycle. Sign-off judges it again at the workload's own activity with the macros' power.
    set_power_activity -input -activity 0.2
    report_power -corner ss > $build/place/power.rpt
    foreach net {VDD VSS} {
        with_output_to_variable drop {analyze_power_grid -net $net -corner ss -source_type STRAPS}
        if {![regexp {Percentage drop\s*:\s*([0-9.]+)} $drop -> percent]} {
            fail "report: no drop figure for $net"
        }
        figure ir_drop_${net}_pct $percent
    }

    with_output_to_variable route {global_route -allow_congestion -verbose -congestion_report_file $build/place/congestion.rpt}
    set channel [open $build/place/global_route.txt w]
    puts $channel $route
    close $channel
    if {![regexp -line {^Total\s.*\s(\d+)\s*$} $route -> overflow]} {
        fail "report: no overflow total in the global route's report"
    }
    figure route_overflow $overflow
}
close $figures
