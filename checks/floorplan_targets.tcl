# Placed design and flow settings against the floorplan and scan targets
#
# Each finding prints a FAIL line and the script exits 1. To see it fail, point
# TARGET_DEF at a copy of the DEF with two north pins swapped. make flow-check-faults
# runs it on copies with a scan link cut and with two flops of a chain swapped.

source [file join [file dirname [info script]] .. flow config.tcl]
source [file join [file dirname [info script]] pin_order.tcl]

set build $::env(FLOW_BUILD)
set top $::env(FLOW_TOP)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "place"}]
set def [expr {[info exists ::env(TARGET_DEF)] ? $::env(TARGET_DEF) : "$build/$stage/$top.def"}]
set chain_file $build/global_place/scan_chains.tsv
set platform $::env(FLOW_HOME)/platforms/asap7

proc lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [lsearch -all -inline -not [split $text "\n"] {}]
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach lef [lines $build/tech/macro_lefs.txt] {
    read_lef $lef
}

# Cell functions for tracing the scan links
set nldm $platform/lib/NLDM
foreach flavor {LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}

read_def $def

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
set core [$block getCoreArea]

# Settings
check {$top_signal_layer eq "M7" && [lindex [split $signal_layers -] end] eq "M7"} \
    "signals route on $signal_layers, nothing above M7"
check {$supply_pin_layer eq "M9"} "supply pins on $supply_pin_layer"
check {abs($utilization - 0.52) < 1e-6 && abs($aspect - 1.5) < 1e-6} "outline set for 52% at 1.5:1"
set macro_list [lines $build/tech/macros.txt]
check {"fakeram_256x128" ni $macro_list && [llength $macro_list] > 0} "macro list holds [llength $macro_list] shapes, no fakeram_256x128"

# Outline
set figures {}
foreach line [lines $build/floorplan/outline.txt] {
    dict set figures {*}$line
}
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
check {abs($width - $aspect * $height) <= 0.108 + 1e-6 && $width > $height} \
    "die [format %.3f $width] x [format %.3f $height] um, ratio [format %.4f [expr {$width / $height}]], long side north"
set floorplan_utilization [dict get $figures synthesis_utilization_pct]
check {abs($floorplan_utilization - 52.0) <= 1.5} "utilization at the floorplan $floorplan_utilization% of the core"

# Macros
proc plain {name} { string map {\\ {}} $name }
set rams {}
set line_buffer {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [plain [$inst getName]]
    if {$master eq "fakeram_256x64" && [regexp {u_fifo.*g_bank\[(\d)\].*u_ram_(lo|hi)} $name -> bank half]} {
        dict set rams $bank $half $inst
    } elseif {$master eq "fakeram7_128x64" && [string match u_engine* $name]} {
        lappend line_buffer $inst
    }
}
check {[dict size $rams] == 4} "four FIFO banks found"
set bottom ""
set previous_right -1
foreach bank [lsort -integer [dict keys $rams]] {
    set lo [dict get $rams $bank lo]
    set hi [dict get $rams $bank hi]
    set lo_box [$lo getBBox]
    set hi_box [$hi getBBox]
    check {[$lo getOrient] eq "MY" && [$hi getOrient] eq "R0"} \
        "bank $bank: u_ram_lo [$lo getOrient], u_ram_hi [$hi getOrient], pins facing the channel"
    set channel [um [expr {[$hi_box xMin] - [$lo_box xMax]}]]
    check {$channel >= $least_channel} "bank $bank: channel [format %.2f $channel] um wide"
    if {$bottom eq ""} {
        set bottom [$lo_box yMin]
    }
    check {[$lo_box yMin] == $bottom && [$hi_box yMin] == $bottom} "bank $bank in the macro row"
    check {[$lo_box xMin] > $previous_right} "bank $bank east of the banks before it"
    set previous_right [$hi_box xMax]
    foreach inst [list $lo $hi] {
        check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[plain [$inst getName]] fixed"
    }
}
check {[llength $line_buffer] == 1} "one line buffer under u_engine"
foreach inst $line_buffer {
    check {[$inst getOrient] eq "MY" && [[$inst getBBox] xMin] == [$core xMin]} \
        "line buffer at the west edge, pins east ([$inst getOrient])"
}

# Macro pins on M4 tracks, and neighbours at least the M4 spacing of wide metal apart
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
foreach inst $macros {
    set pin [[$inst findITerm clk] getBBox]
    set off [expr {(([$pin yMin] + [$pin yMax]) / 2 - $track_origin) % $track_step}]
    check {$off == 0} "[plain [$inst getName]] pins on the M4 tracks"
}
foreach west $macros {
    set nearest ""
    foreach east $macros {
        set west_box [$west getBBox]
        set east_box [$east getBBox]
        if {[$east_box yMin] >= [$west_box yMax] || [$west_box yMin] >= [$east_box yMax]} continue
        set gap [expr {[$east_box xMin] - [$west_box xMax]}]
        if {$gap < 0 || ($nearest ne "" && $gap >= [lindex $nearest 0])} continue
        set spacing [$m4 getSpacing [expr {min([$west_box getDX], [$east_box getDX])}] \
            [expr {min([$west_box yMax], [$east_box yMax]) - max([$west_box yMin], [$east_box yMin])}]]
        set nearest [list $gap $spacing $east]
    }
    if {$nearest ne ""} {
        lassign $nearest gap spacing east
        check {$gap >= $spacing} "[plain [$east getName]] [um $gap] um east of [plain [$west getName]], at least [um $spacing]"
    }
}

# Keep-outs: no row comes within the halo of a macro
set row_height 0.27
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - round(($macro_halo_x - 0.01) * $dbu)}]
    set x1 [expr {[$box xMax] + round(($macro_halo_x - 0.01) * $dbu)}]
    set y0 [expr {[$box yMin] - round(($macro_halo_rows * $row_height - 0.01) * $dbu)}]
    set y1 [expr {[$box yMax] + round(($macro_halo_rows * $row_height - 0.01) * $dbu)}]
    set intruders 0
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $x0 && [$rbox xMin] < $x1 && [$rbox yMax] > $y0 && [$rbox yMin] < $y1} {
            incr intruders
        }
    }
    check {$intruders == 0} "no row inside the halo of [plain [$inst getName]]"
}

# Pins
check_pins [block_pins $block]

# Scan chains
set chains {}
foreach line [lrange [lines $chain_file] 1 end] {
    lassign [split $line \t] chain position clock name
    dict lappend chains $chain [list $clock $name]
}
check {[dict size $chains] == [llength $chain_clocks]} "[dict size $chains] chains"

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Inversion of a single-input cell from its library function: 0 for a buffer or delay
# cell, 1 for an inverter, empty for every other cell
set inversions {}
proc inversion {inst} {
    set name [[$inst getMaster] getName]
    if {![dict exists $::inversions $name]} {
        set cell [sta::find_liberty_cell $name]
        set value ""
        if {$cell ne "NULL" && [$cell is_buffer]} {
            set value 0
        } elseif {$cell ne "NULL" && [$cell is_inverter]} {
            set value 1
        }
        dict set ::inversions $name $value
    }
    return [dict get $::inversions $name]
}

proc input_net {inst} {
    set inputs [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    return [[lindex $inputs 0] getNet]
}

# The net that reaches a pin back through buffers and inverters, with the number of
# inversions on the way modulo 2. A loop of such cells gives no source.
proc source_of {net} {
    set parity 0
    set seen {}
    while {$net ne "NULL"} {
        if {[dict exists $seen $net]} {
            return {NULL 1}
        }
        dict set seen $net 1
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            break
        }
        set flip [inversion [$driver getInst]]
        if {$flip eq ""} {
            break
        }
        set net [input_net [$driver getInst]]
        set parity [expr {$parity ^ $flip}]
    }
    return [list $net $parity]
}

proc clock_port {net} {
    while {$net ne "NULL"} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[inversion $inst] ne ""} {
            set net [input_net $inst]
        } else {
            return ""
        }
    }
    return ""
}

# How many SI pins each net feeds
set fed {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm SI]
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        dict incr fed [lindex [source_of [$pin getNet]] 0]
    }
}

# A link holds when the SI pin is fed from the flop before it, uninverted, and that flop
# feeds no other SI pin
set on_chain {}
dict for {chain members} $chains {
    set expected [lindex $chain_clocks $chain]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set broken 0
    set mixed 0
    set synchronizers 0
    foreach member $members {
        lassign $member clock name
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            incr broken
            continue
        }
        dict set on_chain $name 1
        if {[clock_port [[$inst findITerm CLK] getNet]] ne $expected} {
            incr mixed
        }
        if {[string match $sync_first_stage $name]} {
            incr synchronizers
        }
        set source NULL
        set parity 1
        set pin [$inst findITerm SI]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
            lassign [source_of [$pin getNet]] source parity
        }
        if {$source eq "NULL" || $source ne $previous || $parity || [dict get $fed $source] != 1} {
            incr broken
        }
        set previous [[$inst findITerm QN] getNet]
    }
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] source parity
    check {$source eq $previous && $previous ne "NULL" && !$parity && ![dict exists $fed $previous]} \
        "chain $chain ends on scan_out\[$chain\]"
    check {$broken == 0} "chain $chain: [llength $members] flops linked in order ($broken breaks)"
    check {$mixed == 0} "chain $chain: every flop on $expected ($mixed others)"
    check {$synchronizers == 0} "chain $chain: no synchronizer first stage"
}
set left_over 0
set spares 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    # Spare flops (spare_*) are kept off the chains on purpose, with D, SE and SI tied
    if {[string match SDFH* $master] && [string match spare_* $name]} {
        incr spares
    } elseif {[string match SDFH* $master] && ![dict exists $on_chain $name]} {
        incr left_over
    }
    if {[string match DFF* $master]} {
        lappend plain_flops $name
    }
}
check {$left_over == 0} "every scan flop on a chain ($left_over left over, $spares spares excluded)"
set stray [lmap name $plain_flops { expr {[string match $sync_first_stage $name] ? [continue] : $name} }]
check {![llength $stray] && [llength $plain_flops]} \
    "only the [llength $plain_flops] synchronizer first stages stay plain flops ([llength $stray] others)"

# scan_en reaches the SE pins, uninverted, through buffers and inverter pairs that drive
# nothing else
set scan_pins 0
set shared 0
set inverted 0
set widest 0
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
while {[llength $nets]} {
    lassign [lindex $nets 0] net parity
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : $iterm} }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            lappend nets [list [[$inst findITerm Y] getNet] $parity]
        } elseif {[regexp {^INV} $master]} {
            lappend nets [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
        } elseif {[[$iterm getMTerm] getName] eq "SE"} {
            incr scan_pins
            incr inverted $parity
        } else {
            incr shared
        }
    }
}
check {$scan_pins > 0 && $shared == 0 && $inverted == 0 && $widest <= 128} \
    "scan_en tree: $scan_pins SE pins, at most $widest loads a net, $shared other pins, $inverted inverted"

puts "[expr {$failures ? "FAIL" : "ok  "}] targets: $failures failures"
exit [expr {$failures ? 1 : 0}]
