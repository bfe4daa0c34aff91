# Die stretched east to 1.5 times its height, a bad input of the outline check

set block [ord::get_db_block]
set die [$block getDieArea]
set width [expr {round(1.5 * [$die dy])}]
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + $width}] [$die yMax]]
puts "Die stretched to [expr {$width / double([$block getDbUnitsPerMicron])}] um wide"
