# deliberate fault: turns queue RAM 0 to R0, so its pins face away from its pair, in the placed database
set database build/flow/results/asap7/glenboro_tex/base/3_place.odb
if {[info exists ::env(CASE_ODB)]} { set database $::env(CASE_ODB) }
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_queue_ram_0[./]u_macro$} [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setLocation {*}$location
        $inst setPlacementStatus LOCKED
    }
}
write_db $database
