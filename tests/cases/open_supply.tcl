# deliberate fault: takes one flop's VDD pin off the supply net in the placed database
set database build/flow/results/asap7/glenboro_tex/base/3_place.odb
if {[info exists ::env(CASE_ODB)]} { set database $::env(CASE_ODB) }
read_db $database
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        puts "disconnected [$inst getName]/VDD"
        break
    }
}
write_db $database
