# deliberate fault: hold buffers pass 8% of the cell area, as after a hold repair at too wide a margin
# Ordinary buffers are renamed to repair_timing's hold names, and then hold
# buffers are upsized to BUFx6f until the share is 8.2%.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} { set hold_area [expr {$hold_area + $area}] }
}
set renamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || [regexp {^(hold|clk)} [$inst getName]]} continue
    $inst rename "hold[expr {900000 + $renamed}]"
    set hold_area [expr {$hold_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr renamed
}
set bigger [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set upsized 0
foreach inst [$block getInsts] {
    if {$hold_area > 0.082 * $cell_area} break
    set master [$inst getMaster]
    if {![regexp {^hold\d+$} [$inst getName]] || [$master getName] ne "BUFx2_ASAP7_75t_R"} continue
    set growth [expr {(double([$bigger getWidth]) - [$master getWidth]) * [$master getHeight] / $units / $units}]
    $inst swapMaster $bigger
    set hold_area [expr {$hold_area + $growth}]
    set cell_area [expr {$cell_area + $growth}]
    incr upsized
}
puts "layout_report_hold_area: $renamed buffers renamed, $upsized hold buffers upsized"
