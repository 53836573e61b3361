# Timing and clock figures of a stage (FLOW_STAGE) in one mode (FLOW_MODE)

source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/clocks.tcl

set stage $::env(FLOW_STAGE)
set mode $::env(FLOW_MODE)
set out $build/$stage
load_stage $stage
set ::clock_tree_built 1
read_constraints constraints/${top}_$mode.sdc
set_routing_layers -signal $signal_layers -clock $signal_layers

# Routed stages are extracted; the tree stage is timed on placement estimates.
if {$stage eq "cts"} {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/$mode.spef.tmp
    read_spef $out/$mode.spef.tmp
    file delete $out/$mode.spef.tmp
}

set figures [open $out/figures_$mode.txt.tmp w]
proc figure {name value} {
    puts $::figures "$name $value"
    puts "figure: $name $value"
}

# Worst slack and the sum of the failing ends, per corner
proc slacks {delay corner} {
    with_output_to_variable text {
        report_checks -path_delay $delay -corner $corner -group_path_count 100000 -format end -digits 1
    }
    lmap {match value} [regexp -all -inline {(-?[0-9.]+) \((?:VIOLATED|MET)\)} $text] { set value }
}

foreach corner {ss ff} {
    foreach {delay kind} {max setup min hold} {
        set values [slacks $delay $corner]
        if {![llength $values]} {
            fail "report: no $kind check at $corner"
        }
        set total 0.0
        foreach value $values {
            if {$value < 0} {
                set total [expr {$total + $value}]
            }
        }
        figure ${kind}_wns_${corner}_ps [tcl::mathfunc::min {*}$values]
        figure ${kind}_tns_${corner}_ps [format %.1f $total]
    }
}
report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out/setup_$mode.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $out/hold_$mode.rpt
report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 >> $out/hold_$mode.rpt

# Clocks: latency and skew of the registers, and the port registers against the mean
set ports [port_registers]
foreach clock {core_clk cfg_clk} {
    foreach corner {ss ff} {
        set latencies [register_latencies $clock $corner]
        if {![dict size $latencies]} {
            fail "report: $clock has no propagated registers at $corner"
        }
        set values [dict values $latencies]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        figure ${clock}_latency_${corner}_ps [format %.1f $mean]
        figure ${clock}_skew_${corner}_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
        set worst 0.0
        set count 0
        foreach name $ports {
            if {![dict exists $latencies $name]} continue
            incr count
            set gap [expr {[dict get $latencies $name] - $mean}]
            if {abs($gap) > abs($worst)} {
                set worst $gap
            }
        }
        if {$count} {
            figure ${clock}_port_registers_${corner} $count
            figure ${clock}_port_offset_${corner}_ps [format %.1f $worst]
        }
    }
}
with_output_to_variable skew {report_clock_skew -digits 1}
set channel [open $out/clock_skew_$mode.rpt w]
puts $channel $skew
close $channel

# Engine region fill: every standard cell whose centre lies in the region, taps included
if {$mode eq "func"} {
    set block [ord::get_db_block]
    set region [$block findRegion engine]
    if {$region eq "NULL"} {
        fail "report: the layout has no engine region"
    }
    set box [lindex [$region getBoundaries] 0]
    set inside 0.0
    set engine_inside 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILL* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set bbox [$inst getBBox]
        set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
        set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
        if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} continue
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set inside [expr {$inside + $area}]
        if {[string match u_engine* [$inst getName]]} {
            set engine_inside [expr {$engine_inside + $area}]
        }
    }
    set box_area [expr {double([$box dx]) * [$box dy]}]
    figure engine_region_fill_pct [format %.1f [expr {100 * $inside / $box_area}]]
    figure engine_region_own_cells_pct [format %.1f [expr {100 * $engine_inside / $box_area}]]
}

close $figures
file rename -force $out/figures_$mode.txt.tmp $out/figures_$mode.txt
