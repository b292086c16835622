# deliberate fault: moves res_valid to the west end of the north edge, ahead of the request interface
set block [ord::get_db_block]
set first [lindex [[lindex [[$block findBTerm req_valid] getBPins] 0] getBoxes] 0]
set second [lindex [[lindex [[$block findBTerm req_ready] getBPins] 0] getBoxes] 0]
set pitch [expr {[$second xMin] - [$first xMin]}]
set moved [$block findBTerm res_valid]
set box [lindex [[lindex [$moved getBPins] 0] getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
odb::dbBPin_destroy [lindex [$moved getBPins] 0]
set pin [odb::dbBPin_create $moved]
odb::dbBox_create $pin $layer [expr {[$first xMin] - $pitch}] [$box yMin] [expr {[$first xMin] - $pitch + $width}] [$box yMax]
$pin setPlacementStatus FIRM
puts "layout_report_pin_move: res_valid moved west of req_valid"
