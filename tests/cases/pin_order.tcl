# deliberate fault: swaps the places of req_data[0] and req_data[1] in the placed database
set database build/flow/results/asap7/glenboro_tex/base/3_place.odb
if {[info exists ::env(CASE_ODB)]} { set database $::env(CASE_ODB) }
read_db $database
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {req_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {req_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set layer [$first_box getTechLayer]
set first_rect [list [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]
odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
set pin [odb::dbBPin_create [$block findBTerm {req_data[0]}]]
odb::dbBox_create $pin $layer {*}$second_rect
$pin setPlacementStatus FIRM
set pin [odb::dbBPin_create [$block findBTerm {req_data[1]}]]
odb::dbBox_create $pin $layer {*}$first_rect
$pin setPlacementStatus FIRM
write_db $database
