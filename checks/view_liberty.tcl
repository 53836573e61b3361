# Slacks of a few ports of each interface at one corner, either flat (VIEW_ROLE flat: the
# hand-off netlist and SPEF) or through the block's own Liberty model (VIEW_ROLE model)
#
# Both read the functional view SDC without the driving cell, with port delays counted from
# the clock ports, because that is how a top times the model. Around the model only the SRAM
# derates are left out, since it holds no SRAM. view_compare.py judges the two files.

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(VIEW_CORNER)
set role $::env(VIEW_ROLE)
set views $build/views
set model [expr {[info exists ::env(VIEW_MODEL)] ? $::env(VIEW_MODEL) : "$views/${top}_$corner.lib"}]
set out $::env(VIEW_OUT)

set ports {
    bs     {bs_data[0] bs_data[127] bs_valid}
    coef   {coef_data[0] coef_data[255] coef_valid coef_ready}
    axi_in {s_axi_awaddr[2] s_axi_wdata[0] s_axi_wvalid}
    axi_out {s_axi_rdata[0] s_axi_rdata[31] s_axi_bvalid}
}

# Constraints
set dropped {^set_driving_cell }
if {$role eq "model"} {
    append dropped {|^set sram_cells |^set_timing_derate .* \$sram_cells$}
}
set lines {}
foreach line [lines $views/${top}_func.sdc] {
    if {[regexp $dropped $line]} continue
    regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
    lappend lines $line
}
set sdc [file rootname $out].sdc
set channel [open $sdc w]
puts $channel [join $lines "\n"]
close $channel

if {$role eq "flat"} {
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
    read_constraints $sdc
    read_spef $views/${top}_$corner.spef
} else {
    # The model as one instance under a top with the block's own ports
    set declarations {}
    set names {}
    set channel [open $views/$top.v]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
            lappend declarations [string trim $line]
            lappend names $name
        } elseif {[llength $names] && [string trim $line] eq ""} {
            break
        }
    }
    close $channel
    set wrapper [file rootname $out].v
    set channel [open $wrapper w]
    puts $channel "module ${top}_top ([join $names {, }]);"
    puts $channel "  [join $declarations "\n  "]"
    puts $channel "  $top u_block ([join [lmap name $names { set _ ".$name\($name\)" }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_liberty $model
    read_verilog $wrapper
    link_design ${top}_top
    read_constraints $sdc
}

# Worst setup and hold slack of each port
proc slack {delay args} {
    with_output_to_variable text [list report_checks {*}$args -path_delay $delay -format end -digits 2]
    if {![regexp {(-?[0-9.]+)\s+\((?:MET|VIOLATED)\)} $text -> value]} {
        fail "view check: no path $args ($delay)"
    }
    return $value
}
set channel [open $out.tmp w]
foreach {interface names} $ports {
    foreach name $names {
        set port [get_ports $name]
        if {[get_property $port direction] eq "input"} {
            puts $channel "$interface $name setup [slack max -from $port]"
            puts $channel "$interface $name hold [slack min -from $port]"
        } else {
            puts $channel "$interface $name max [slack max -to $port]"
            puts $channel "$interface $name min [slack min -to $port]"
        }
    }
}
close $channel
file rename -force $out.tmp $out
