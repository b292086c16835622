# deliberate fault: swaps logic cells to their SLVT twins until a third of the cells are SLVT
set block [ord::get_db_block]
set db [ord::get_db]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
foreach inst [$block getInsts] {
    if {$slvt > $cells / 3} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(AND|OR|NAND|NOR|XOR|XNOR|AO|OA|INV|MAJ).*_ASAP7_75t_[LR]$} $name]} continue
    set twin [$db findMaster [regsub {_[LR]$} $name _SL]]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr slvt
}
puts "layout_report_slvt_share: $slvt of $cells cells are SLVT"
