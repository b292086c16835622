# deliberate fault: moves one cell against the pin edge of luma bank 2 in the placed database
set database build/flow/results/asap7/glenboro_tex/base/3_place.odb
if {[info exists ::env(CASE_ODB)]} { set database $::env(CASE_ODB) }
read_db $database
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {u_luma_bank_2[./]u_macro$} [$inst getName]]} { set macro $inst }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
        set box [$macro getBBox]
        $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth]}] [expr {[$box yMin] + 10 * [$block getDbUnitsPerMicron]}]
        puts "moved [$inst getName]"
        break
    }
}
write_db $database
