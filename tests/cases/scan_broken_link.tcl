# deliberate fault: one chain skips a flop, as if the stitch had joined an SI to the wrong QN
set database build/flow/results/asap7/glenboro_tex/base/3_place.odb
if {[info exists ::env(CASE_ODB)]} { set database $::env(CASE_ODB) }
read_db $database
set block [ord::get_db_block]
set names {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend names [$inst getName] }
}
foreach name [lsort $names] {
    set inst [$block findInst $name]
    foreach iterm [[[$inst findITerm SI] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match SDFH* [[$driver getMaster] getName]]} {
            set skipped $driver
        }
    }
    if {[info exists skipped]} break
}
set iterm [$inst findITerm SI]
odb::dbITerm_disconnect $iterm
odb::dbITerm_connect $iterm [[$skipped findITerm SI] getNet]
puts "[$inst getName] SI now joins the SI of [$skipped getName]"
write_db $database
