# Scan flops in place of the plain ones, with scan_en on every SE pin

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left_out {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} continue
    set master_name [$master getName]
    if {[string match ICG* $master_name] || [string match SDFH* $master_name]} continue
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive flavor]} {
        fail "scan: [$inst getName] is a $master_name, which has no scan twin"
    }
    if {[string match $sync_first_stage [$inst getName]]} {
        lappend left_out [$inst getName]
        continue
    }
    # SDFH stores and drives QN exactly as DFFHQN does, so D and QN keep their nets. It has
    # two pins more, which the database can't swap in place, so the flop is made anew.
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
if {!$swapped} {
    fail "scan: no flop was swapped"
}
if {![llength $left_out]} {
    fail "scan: no synchronizer first stage matches $sync_first_stage"
}
puts "scan: $swapped flops swapped to SDFH, [llength $left_out] synchronizer first stages left out: $left_out"
