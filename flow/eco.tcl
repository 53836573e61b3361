# Timing ECO of the routed cabac_dec, on extracted parasitics

source [file dirname [info script]]/common.tcl

set out $build/eco
file mkdir $out
load_stage route
set ::clock_tree_built 1
read_constraints constraints/${top}_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set_thread_count $::env(FLOW_THREADS)

proc extract {} {
    global out platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $out/extracted.spef
    read_spef $out/extracted.spef
}

# Ends below a slack limit, by their pins, with the slack of each
proc failing_ends {delay {limit 0}} {
    with_output_to_variable text {
        report_checks -path_delay $delay -slack_max $limit -group_path_count 100000 -format end -digits 1
    }
    set ends {}
    foreach {match pin slack} [regexp -all -inline -line {^(\S+) .*\s(-?[0-9.]+) \((?:VIOLATED|MET)\)$} $text] {
        if {$slack < $limit} {
            dict set ends $pin $slack
        }
    }
    return $ends
}

# Master, place and nets of every instance, to find what the repair touched
proc snapshot {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
                lappend nets [[$iterm getNet] getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
    }
    return $state
}

extract
set setup_before [failing_ends max]
set hold_before [failing_ends min $hold_eco_margin]
puts "eco: [dict size $setup_before] setup ends miss and [dict size $hold_before] hold ends lie under $hold_eco_margin ps before the ECO"
if {![dict size $setup_before] && ![dict size $hold_before]} {
    puts "eco: nothing to repair"
    file delete $out/extracted.spef
    save_stage eco
    exit
}

# Repair
# Setup is repaired only on clocks that miss by less than a tenth of their period: a
# larger miss is the logic's, and repairing it here would rebuild most of the layout.
# Hold is repaired up to hold_eco_margin, which pads only the ends below it.
set before [snapshot]
global_route -start_incremental
if {[dict size $setup_before]} {
    repair_timing -setup -setup_margin 0 -within_reach
}
if {[dict size [failing_ends min $hold_eco_margin]]} {
    repair_timing -hold -hold_margin $hold_eco_margin
}

# What hold repair leaves under the target (RSZ-0064) gets one buffer in front of each pin.
set index 0
dict for {pin slack} [failing_ends min $hold_target] {
    if {[string first / $pin] < 0} continue
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
        -buffer_name eco_hold_$index -net_name eco_hold_$index
    incr index
}
puts "eco: $index hold ends took a buffer of their own"

# Only new and changed cells move: the rest are locked around the legalization.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    lassign [dict get $before $name] master location
    if {$master eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
    fail "eco: illegal placement after repair: $message"
}

# Nets whose pins changed or moved lose their wires and are routed again.
set touched {}
set after [snapshot]
dict for {name state} $after {
    if {![dict exists $before $name] || [lrange [dict get $before $name] 0 1] ne [lrange $state 0 1]} {
        foreach net [lindex $state 2] {
            dict set touched $net 1
        }
    }
}
dict for {name state} $before {
    if {![dict exists $after $name]} {
        foreach net [lindex $state 2] {
            dict set touched $net 1
        }
    }
}
set destroyed 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
    }
}
puts "eco: [dict size $touched] nets touched, $destroyed routed ones to route again"
global_route -end_incremental -congestion_report_file $out/congestion.rpt

# Detailed route of the touched nets
detailed_route -output_drc $out/drc.rpt -verbose 1
set markers 0
if {[file exists $out/drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [set channel [open $out/drc.rpt]]][close $channel]]
}

extract
set channel [open $out/figures.txt.tmp w]
puts $channel "setup_ends_before [dict size $setup_before]"
puts $channel "hold_ends_before [dict size $hold_before]"
puts $channel "setup_ends_after [dict size [failing_ends max]]"
puts $channel "hold_ends_after [dict size [failing_ends min]]"
puts $channel "hold_ends_under_target_after [dict size [failing_ends min $hold_target]]"
puts $channel "nets_rerouted $destroyed"
puts $channel "router_violations $markers"
close $channel
file rename -force $out/figures.txt.tmp $out/figures.txt
file delete $out/extracted.spef

save_stage eco
