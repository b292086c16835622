# deliberate fault: widens the die by 10 um
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10 * [$block getDbUnitsPerMicron]}] [$die yMax]]
