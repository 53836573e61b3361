# Scan chains stitched by location after global placement

set band_height 10.8

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a flop's clock pin, through clock gates and buffers
proc clock_port {net} {
    global clock_of_net
    set start $net
    if {[info exists clock_of_net($start)]} {
        return $clock_of_net($start)
    }
    set port ""
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set port [[lindex $bterms 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match CKINV* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set clock_of_net($start) $port
    return $port
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni {core_clk cfg_clk}} {
        fail "scan: [$inst getName] is clocked from '$port', no clock port"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $port [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $inst]
}

# Areas
# The core_clk flops are cut into as many vertical slices as they have chains. Each
# chain then runs in bands from the top of its slice down, so that it ends near the
# scan pins on the south edge.
set chains {}
foreach clock [lsort -unique $chain_clocks] {
    set members [lsort -real -index 0 [dict get $flops $clock]]
    set count [llength [lsearch -all $chain_clocks $clock]]
    set size [expr {int(ceil([llength $members] / double($count)))}]
    set indexes [lsearch -all $chain_clocks $clock]
    for {set part 0} {$part < $count} {incr part} {
        set slice [lrange $members [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
        # Bands from the top down, alternately east and west
        set ordered {}
        set bands {}
        foreach flop $slice {
            dict lappend bands [expr {int([lindex $flop 1] / $band_height)}] $flop
        }
        set direction increasing
        foreach band [lsort -integer -decreasing [dict keys $bands]] {
            lappend ordered {*}[lsort -real -index 0 -$direction [dict get $bands $band]]
            set direction [expr {$direction eq "increasing" ? "decreasing" : "increasing"}]
        }
        dict set chains [lindex $indexes $part] [lmap flop $ordered { lindex $flop 2 }]
    }
}

# Stitch
file mkdir $build/global_place
set report [open $build/global_place/scan_chains.tsv w]
puts $report "chain\tposition\tclock\tinstance"
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
    set members [dict get $chains $chain]
    if {![llength $members]} {
        fail "scan: chain $chain has no flops"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [output_net $scan_in "scan_in\[$chain\]"]
    set position 0
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "scan_chain${chain}_$position"]
        puts $report "$chain\t$position\t[lindex $chain_clocks $chain]\t[$inst getName]"
        incr position
    }

    # The RTL ties scan_out low through an output buffer; the buffer now takes the chain's end.
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [driver_of $scan_out]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        fail "scan: scan_out\[$chain\] is not driven by a buffer that the chain can take"
    }
    set tie [[[$driver getInst] findITerm A] getNet]
    [[$driver getInst] findITerm A] connect $previous
    if {[llength [$tie getITerms]] == 1} {
        set tie_inst [[lindex [$tie getITerms] 0] getInst]
        odb::dbInst_destroy $tie_inst
        odb::dbNet_destroy $tie
    }
    puts "scan: chain $chain on [lindex $chain_clocks $chain], [llength $members] flops"
}
close $report
