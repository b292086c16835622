# deliberate fault: removes every XOR2 and XNOR2 cell, so the core is underused
set removed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^X(N)?OR2} [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "layout_report_utilization: removed $removed cells"
