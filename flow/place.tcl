# Placement of cabac_dec: timing-driven global placement, scan stitch, detailed
# placement and repair at SS

source [file dirname [info script]]/common.tcl

load_stage pdn
read_constraints constraints/${top}_func.sdc

set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DHL* DLL*}
set_routing_layers -signal $signal_layers -clock $signal_layers

# Global placement
global_placement -timing_driven -density 0.6 -pad_left 1 -pad_right 1

source [file dirname [info script]]/scan_stitch.tcl

# Every endpoint must be timed before the placer trusts the constraints.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {(\d+) unconstrained endpoint} $unconstrained -> count] && $count > 0} {
    puts $unconstrained
    fail "place: $count unconstrained endpoints"
}


# Repair and legalization
estimate_parasitics -placement
repair_design
detailed_placement
if {[catch {check_placement -verbose} message]} {
    fail "place: illegal placement: $message"
}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
if {[catch {check_placement -verbose} message]} {
    fail "place: illegal placement after repair: $message"
}

save_stage place
