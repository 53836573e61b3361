# Floorplan of cabac_dec

source [file dirname [info script]]/common.tcl

read_lefs
read_libs
read_verilog $build/synth/$top.v
link_design $top
read_constraints constraints/${top}_func.sdc

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

proc area_of {insts} {
    set total 0.0
    foreach inst $insts {
        set master [$inst getMaster]
        set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    return $total
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# Instances of a master whose name holds each of the pieces, in order. The database keeps
# the netlist's escapes (g_bank\\[0\\]), so names are compared without them.
proc find_insts {master args} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        set name [string map {\\ {}} [$inst getName]]
        set at 0
        foreach piece $args {
            set at [string first $piece $name $at]
            if {$at < 0} break
            incr at [string length $piece]
        }
        if {$at >= 0} {
            lappend found $inst
        }
    }
    return $found
}

# Outline
# The core holds cells, taps and macros at 52% from the first synthesis, 1.5 wide to 1 high.
# Taps add about one cell in 120 on ASAP7 at a 25 um step.
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set cell_area [area_of $cells]
set macro_area [area_of $macros]
set tap_share 0.009

set frozen [file join [file dirname [info script]] outline.tcl]
if {[file exists $frozen]} {
    # The outline was fixed at RTL freeze.
    source $frozen
} else {
    set core_area [expr {($cell_area * (1 + $tap_share) + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_area * $aspect)}]
    set core_height [expr {$core_width / $aspect}]
}

# Macro row: four banks, each two macros with their pins facing a shared channel, no gap between banks
set ram_master [[ord::get_db] findMaster fakeram_256x64]
set ram_width [um [$ram_master getWidth]]
set ram_height [um [$ram_master getHeight]]
# Banks stand back to back, with the M4 spacing of wide metal between the macros'
# obstructions; closer, the router leaves a marker there that no route can mend.
set m4 [$tech findLayer M4]
set back_gap [um [$m4 getSpacing [dbu $ram_width] [dbu $ram_height]]]
set least_width [expr {4 * (2 * $ram_width + $least_channel) + 3 * $back_gap}]
if {$core_width < $least_width} {
    puts "floorplan: core widened from [format %.2f $core_width] to [format %.2f $least_width] um to fit the macro row"
    set core_width $least_width
    set core_height [expr {$core_width / $aspect}]
}
set core_width [expr {ceil($core_width / $site_width / 2) * 2 * $site_width}]
set core_height [expr {ceil($core_height / $row_height / 2) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

# FIFO macros
# The south strip below them holds the register port; its height is a multiple of the row pitch.
set south_strip [expr {40 * $row_height}]
set bank_pitch [expr {$core_width / 4}]
set ram_bottom [expr {$core_bottom + $south_strip}]
set ram_top [expr {$ram_bottom + $ram_height}]

# Macro corners on the site grid of the core, so that the rows cut cleanly around them
proc snap_x {value} { expr {$::core_left + round(($value - $::core_left) / $::site_width) * $::site_width} }
proc snap_y {value} { expr {$::core_bottom + round(($value - $::core_bottom) / $::row_height) * $::row_height} }

# The SRAM pins are M4 stubs on the macro's edge, which the router reaches only from an
# M4 track, so each macro goes down by whole rows until its clock pin lies on one.
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
proc onto_m4_tracks {inst} {
    global track_origin track_step site
    set pin [[$inst findITerm clk] getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    for {set rows 0} {$rows < 16} {incr rows} {
        if {($centre - $rows * [$site getHeight] - $track_origin) % $track_step == 0} {
            lassign [$inst getLocation] x y
            set status [$inst getPlacementStatus]
            $inst setPlacementStatus PLACED
            $inst setLocation $x [expr {$y - $rows * [$site getHeight]}]
            $inst setPlacementStatus $status
            return
        }
    }
    fail "floorplan: no row puts the pins of [$inst getName] on the M4 tracks"
}

set channel [expr {$bank_pitch - 2 * $ram_width - $back_gap}]
for {set bank 0} {$bank < 4} {incr bank} {
    set lo [find_insts fakeram_256x64 u_fifo "g_bank\[$bank\]" u_ram_lo]
    set hi [find_insts fakeram_256x64 u_fifo "g_bank\[$bank\]" u_ram_hi]
    if {[llength $lo] != 1 || [llength $hi] != 1} {
        fail "floorplan: bank $bank needs one u_ram_lo and one u_ram_hi macro, found [llength $lo] and [llength $hi]"
    }
    set left [snap_x [expr {$core_left + $bank * $bank_pitch}]]
    set right [expr {$core_left + ($bank + 1) * $bank_pitch - ($bank < 3 ? $back_gap : 0)}]
    set hi_left [expr {$core_left + floor(($right - $ram_width - $core_left) / $site_width) * $site_width}]
    # The low half is mirrored so that its pins, on the macro's west edge, face east into the channel.
    place_macro -macro_name [[lindex $lo 0] getName] -orientation MY -exact -location [list $left [snap_y $ram_bottom]]
    place_macro -macro_name [[lindex $hi 0] getName] -orientation R0 -exact -location [list $hi_left [snap_y $ram_bottom]]
    onto_m4_tracks [lindex $lo 0]
    onto_m4_tracks [lindex $hi 0]
}

# Line buffer at the west edge, pins east towards the engine
set north_strip [expr {48 * $row_height}]
set engine_bottom [expr {$ram_top + 8 * $row_height}]
set engine_top [expr {$core_top - $north_strip}]
set line_buffer [find_insts fakeram7_128x64 u_engine]
if {[llength $line_buffer] != 1} {
    fail "floorplan: expected one fakeram7_128x64 under u_engine, found [llength $line_buffer]"
}
set line_master [[lindex $line_buffer 0] getMaster]
set line_height [um [$line_master getHeight]]
set line_width [um [$line_master getWidth]]
set line_bottom [expr {($engine_bottom + $engine_top - $line_height) / 2}]
place_macro -macro_name [[lindex $line_buffer 0] getName] -orientation MY -exact \
    -location [list $core_left [snap_y $line_bottom]]
onto_m4_tracks [lindex $line_buffer 0]

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# A macro that is unplaced, leaves the core, overlaps another or is off the site grid stops the flow.
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isPlaced]} {
        fail "floorplan: macro $name is not placed"
    }
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        fail "floorplan: macro $name leaves the core"
    }
    if {([$box xMin] - [$core_box xMin]) % [$site getWidth] || ([$box yMin] - [$core_box yMin]) % [$site getHeight]} {
        fail "floorplan: macro $name is off the site grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fail "floorplan: macro $name overlaps [$other getName]"
        }
    }
}

# Rows, taps and keep-outs
# Rows stop a halo short of each macro, which keeps cells off the macro pins. The channels
# stay open: a partial blockage there kept the global placer out of them altogether, and
# the bank muxes belong next to the pins.
set halo_x $macro_halo_x
set halo_y [expr {$macro_halo_rows * $row_height}]
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo_x -halo_width_y $halo_y

# Pins
# North, west to east: bitstream in, syntax out, coefficient out, each LSB first with valid and ready after it.
proc bus {name width} {
    set bits {}
    for {set i 0} {$i < $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}
set north [concat [bus bs_data 128] bs_valid bs_ready [bus syn_data 64] syn_valid syn_ready \
                  [bus coef_data 256] coef_valid coef_ready]
set axi {}
foreach bterm [$block getBTerms] {
    if {[string match s_axi_* [$bterm getName]]} {
        lappend axi [$bterm getName]
    }
}
set axi [lsort -dictionary $axi]
set south_middle {core_clk cfg_clk rst_n}
set scan [concat scan_en [bus scan_in 4] [bus scan_out 4]]

# Pins sit on M5 tracks, evenly spread; every port must be placed exactly once.
set track_pitch 0.048
set track_offset 0.012
proc place_row {names edge from to} {
    global die_height track_pitch track_offset
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set y [expr {$edge eq "north" ? $die_height : 0}]
    set index 0
    foreach name $names {
        set x [expr {$from + ($index + 0.5) * $step}]
        set x [expr {$track_offset + round(($x - $track_offset) / $track_pitch) * $track_pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] -force_to_die_boundary
        incr index
    }
}
place_row $north north $core_left $core_right
place_row $axi south $core_left [expr {$core_left + 0.4 * $core_width}]
place_row $south_middle south [expr {$core_left + 0.45 * $core_width}] [expr {$core_left + 0.55 * $core_width}]
place_row $scan south [expr {$core_left + 0.8 * $core_width}] $core_right
set placed [concat $north $axi $south_middle $scan]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $placed} {
        fail "floorplan: port [$bterm getName] has no place on the outline"
    }
}

# Scan flops
source [file dirname [info script]]/scan_swap.tcl

# Engine region
# The range and offset loop and its context table stay together west of centre,
# between the line buffer and the middle of the block, under the aligner.
set engine_cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
    if {[string match u_engine* [$inst getName]]} {
        lappend engine_cells $inst
    }
}
set engine_area [area_of $engine_cells]
set region_left [expr {$core_left + $line_width + 2 * $halo_x}]
set region_height [expr {$engine_top - $engine_bottom}]
set region_width [expr {$engine_area / $engine_density / $region_height}]
set region_width [expr {min(max($region_width, 20.0), $core_left + 0.5 * $core_width - $region_left)}]
set region [odb::dbRegion_create $block engine]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [dbu $region_left] [dbu $engine_bottom] \
    [dbu [expr {$region_left + $region_width}]] [dbu $engine_top]
foreach inst $engine_cells {
    $region addInst $inst
}

# Figures
set tap_area [area_of [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getType] eq "CORE_WELLTAP" ? $inst : [continue]}
}]]
set placed_area [expr {[area_of [$block getInsts]]}]
set core_area [expr {$core_width * $core_height}]
set outline [open $build/floorplan/outline.txt w]
puts $outline "cell_area_um2 [format %.1f $cell_area]"
puts $outline "macro_area_um2 [format %.1f $macro_area]"
puts $outline "tap_area_um2 [format %.1f $tap_area]"
puts $outline "core_width_um [format %.3f $core_width]"
puts $outline "core_height_um [format %.3f $core_height]"
puts $outline "die_width_um [format %.3f $die_width]"
puts $outline "die_height_um [format %.3f $die_height]"
puts $outline "channel_um [format %.3f $channel]"
puts $outline "engine_region_um [format {%.2f %.2f %.2f %.2f} $region_left $engine_bottom [expr {$region_left + $region_width}] $engine_top]"
puts $outline "synthesis_utilization_pct [format %.2f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]"
puts $outline "scan_utilization_pct [format %.2f [expr {100 * $placed_area / $core_area}]]"
close $outline
puts [join [lines $build/floorplan/outline.txt] "\n"]

save_stage floorplan
