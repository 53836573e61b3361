# Fill and final connections of cabac_dec

source [file dirname [info script]]/common.tcl

set out $build/final
file mkdir $out
load_stage eco

# Fill
# Plain fillers only: decap cells placed after routing can break spacing to the wires.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
if {[catch {check_placement -verbose} message]} {
    fail "final: illegal placement after fill: $message"
}

# Supplies of every cell, fillers and taps too
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set block [ord::get_db_block]
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr loose
        }
    }
}
if {$loose} {
    fail "final: $loose supply pins are on no net"
}

# Gaps left in the rows
# The placement is legal, so the rows are full exactly when the cells cover their area.
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {wide([$box dx]) * [$box dy]}]
}
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cell_area [expr {wide([$master getWidth]) * [$master getHeight]}]
}
if {$cell_area < $row_area} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    fail "final: [format %.2f [expr {($row_area - $cell_area) / double($dbu * $dbu)}]] um2 of the rows are left empty"
}

save_stage final
