# Clock tree helpers shared by the tree and report stages

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that a net hangs from, through buffers and inverters but not clock gates
proc root_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} break
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Nets of a clock's tree whose buffer drives register clock pins directly
proc leaf_nets {clock} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
        set registers 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                incr registers
            }
        }
        if {$registers && [root_port $net] eq $clock} {
            lappend found $net
        }
    }
    return $found
}

# Mean latency of a clock's registers at one corner, from the constraints' own measure
proc mean_latency {clock corner} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} {
        fail "clocks: $clock has no propagated arrival at $corner"
    }
    set pins [dict get $sinks $corner]
    expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}

# The trees meet at the ports, and every path between them is a single core cycle, so the
# earlier tree is delayed at its root until both means agree within a buffer's delay.
proc balance_clocks {first second corner {step_cell BUFx4_ASAP7_75t_L} {least 8.0}} {
    for {set round 0} {$round < 12} {incr round} {
        estimate_parasitics -placement
        set gap [expr {[mean_latency $first $corner] - [mean_latency $second $corner]}]
        puts "clocks: $first minus $second at $corner: [format %.1f $gap] ps"
        if {abs($gap) < $least} {
            return $gap
        }
        set early [expr {$gap > 0 ? $second : $first}]
        set before [expr {abs($gap)}]
        set net [[[ord::get_db_block] findBTerm $early] getNet]
        insert_buffer -buffer_cell $step_cell -net [$net getName] \
            -buffer_name ${early}_balance_$round -net_name ${early}_balance_$round
        estimate_parasitics -placement
        set after [expr {abs([mean_latency $first $corner] - [mean_latency $second $corner])}]
        if {$after >= $before} {
            puts "clocks: a root buffer on $early no longer helps"
            return $gap
        }
    }
    return $gap
}

# Registers on port paths, found through at most six levels of logic from each port
proc port_registers {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK}} continue
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set seen [dict create [$net getName] 1]
        set frontier [list $net]
        for {set depth 0} {$depth < 6 && [llength $frontier]} {incr depth} {
            set next {}
            foreach net $frontier {
                set iterms [expr {$input ? [$net getITerms] : [list [driver_of $net]]}]
                foreach iterm $iterms {
                    if {$iterm eq "NULL"} continue
                    set inst [$iterm getInst]
                    set master [$inst getMaster]
                    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                    if {[$master isSequential]} {
                        dict set found [string map {\\ {}} [$inst getName]] 1
                        continue
                    }
                    foreach other [$inst getITerms] {
                        if {[$other getSigType] in {POWER GROUND}} continue
                        if {$input != [$other isOutputSignal]} continue
                        set far [$other getNet]
                        if {$far eq "NULL" || [dict exists $seen [$far getName]]} continue
                        dict set seen [$far getName] 1
                        lappend next $far
                    }
                }
            }
            set frontier $next
        }
    }
    dict keys $found
}

# Latency of each register of a clock at a corner, by instance name, and their mean
proc register_latencies {clock corner} {
    set sinks [::clock_arrival::sinks $clock]
    if {![dict exists $sinks $corner]} {
        return {}
    }
    set latencies {}
    dict for {pin time} [dict get $sinks $corner] {
        dict set latencies [string map {\\ {}} [get_full_name [$pin instance]]] $time
    }
    return $latencies
}
