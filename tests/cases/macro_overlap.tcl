# deliberate fault: moves chroma bank 1 onto chroma bank 0 in the placed database
set database build/flow/results/asap7/glenboro_tex/base/3_place.odb
if {[info exists ::env(CASE_ODB)]} { set database $::env(CASE_ODB) }
read_db $database
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[regexp {u_chroma_bank_([01])[./]u_macro$} [$inst getName] -> bank]} { set chroma($bank) $inst }
}
$chroma(1) setPlacementStatus PLACED
$chroma(1) setLocation {*}[$chroma(0) getLocation]
$chroma(1) setPlacementStatus LOCKED
write_db $database
