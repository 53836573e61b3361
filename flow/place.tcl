# Detailed placement of cabac_dec, repaired at SS

source [file dirname [info script]]/common.tcl

load_stage global_place
read_constraints constraints/${top}_func.sdc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# A buffer at every switching port, so the pins see one known cell and the port
# registers' hold paths start with its delay
buffer_ports -inputs -outputs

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
