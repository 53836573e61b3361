# Global placement of cabac_dec, timing-driven, with the scan chains stitched after it

source [file dirname [info script]]/common.tcl

load_stage pdn
read_constraints constraints/${top}_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

global_placement -timing_driven -density $placement_density -pad_left 1 -pad_right 1

source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/spares.tcl

# Once the chains are stitched every endpoint must be timed, so an endpoint that the
# constraints miss stops the flow here.
with_output_to_variable unconstrained {check_setup -verbose -unconstrained_endpoints}
if {[regexp {(\d+) unconstrained endpoint} $unconstrained -> count] && $count > 0} {
    puts $unconstrained
    fail "global_place: $count unconstrained endpoints"
}

save_stage global_place
